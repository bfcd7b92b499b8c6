"""Figures of whole sign-off runs as runs/signoff.csv (name, figure, value).

usage: python3 scripts/signoff_figures.py REPORT.json [REPORT.json ...] > runs/signoff.csv

Each report is the report.json of one `signoff run`. A figure that a report
lacks is an error, so that a run that did not reach a check is not recorded
as if it had.
"""

import csv
import json
import sys

# the main figures that sign-off's check 'record' compares with this file;
# a level without delay limits or a slice-time bench has none of the last two
FIGURES = [
    "bench_lanes",
    "bench_slice_ns",
    "cell_area_um2",
    "core_area_um2",
    "die_area_um2",
    "excepted_endpoints",
    "exceptions",
    "hold_slack_ns",
    "period_ns",
    "power_mw",
    "setup_slack_ns",
    "synth_cells",
    "timed_endpoints",
    "wire_length_um",
]
OPTIONAL = ["max_delays_ns", "slice_time_ns"]


def main(paths):
    if not paths:
        sys.exit(__doc__)
    rows = []
    for path in paths:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        missing = [name for name in FIGURES if name not in figures]
        if missing:
            sys.exit(f"{path}: no figure {', '.join(missing)} (verdict {report.get('verdict')})")
        for name in FIGURES + [name for name in OPTIONAL if name in figures]:
            rows.append((report["name"], name, figures[name]))
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(("name", "figure", "value"))
    for row in sorted(rows):
        writer.writerow(row)


if __name__ == "__main__":
    main(sys.argv[1:])
