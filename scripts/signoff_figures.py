"""Figures of whole sign-off runs as runs/signoff.csv (name, figure, value).

usage: python3 scripts/signoff_figures.py REPORT.json [REPORT.json ...] > runs/signoff.csv

Each report is the report.json of one `signoff run`. A figure that a report
lacks is an error, so that a run that did not reach a check is not recorded
as if it had.
"""

import csv
import json
import sys

FIGURES = [
    "bench_lanes",
    "bench_slice_ns",
    "lines_percent",
    "branches_percent",
    "mutants_percent",
    "control_mutants_percent",
    "synth_cells",
    "logic_cells",
    "placed_cells",
    "cell_area_um2",
    "core_area_um2",
    "die_area_um2",
    "period_ns",
    "setup_slack_ns",
    "hold_slack_ns",
    "clock_latency_ns",
    "clock_slew_ps",
    "timed_endpoints",
    "exceptions",
    "excepted_endpoints",
    "wire_length_um",
    "router_violations",
    "drc_violations",
    "power_mw",
    "ir_drop_pct",
    "ir_drop_mv",
]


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
        for name in FIGURES:
            rows.append((report["name"], name, figures[name]))
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(("name", "figure", "value"))
    for row in sorted(rows):
        writer.writerow(row)


if __name__ == "__main__":
    main(sys.argv[1:])
