#!/bin/bash
# The ECO's held route, as one command for the routed-database ECO stage
# (flow/flow.mk) and revision B1's layout (eco/b1.mk):
#   1. flow/eco_hold.py writes a DEF of DIR/5_3_eco_placed.odb in which every
#      kept net is special wiring, with the changed nets' guides; with
#      ECO_HOLD_NEAR above 0 (um, off by default), the kept nets whose guides
#      lie that near the changed nets' stay regular with their wires; with
#      ECO_LANDINGS=1 every M1 pin of a changed net is reached through a V1
#      landing, BEFORE_DB's own via or a new one inside the pin, so that M1
#      stays as it was (flow/eco_landing.py);
#   2. flow/eco_route_held.tcl routes the changed nets
#      (DIR/reports/5_3_eco_nets.txt), and any near ones, on it;
#   3. flow/eco_splice.py copies the changed nets' wires, and those of any
#      near nets that the router changed, into the placed database as
#      DIR/5_3_eco.odb;
#   4. flow/eco_check.tcl runs the router's checker afresh on windows around
#      the changed nets, on DIR/5_3_eco.odb and on BEFORE_DB, and checks
#      each marker that the ECO adds again in a box centred on it.
# With ECO_TRIM=1 the nets that only lose pins keep their trimmed wire
# (flow/eco_trim.py) and only the others are routed; with
# ECO_CORNER_REPAIR=1 the corner spacings and minimum areas of the routed
# nets at the confirmed markers are mended once (flow/eco_corner_repair.py)
# and checked again, before any repair round.
# The router judges a changed net against held wiring as fixed shapes, and
# its own passes left corner spacings unmarked that the checker finds
# afresh, between a changed net and a held one (run X6h2) and between two
# changed nets (B1's engine, run W1 in runs/eco_stage.rst). So while the
# check finds markers that the ECO added, a repair round takes the wires
# of every signal net in those markers off DIR/5_3_eco.odb
# (flow/eco_unroute.py), routes those nets alone on everything else held,
# copies them back and checks again, with the windows of every net routed
# so far; up to ECO_REPAIR_ROUNDS rounds (4). With ECO_NEW_LANDINGS, a
# kept landing in such a marker gives way from the next round on. The
# command fails when the route fails or markers remain, and then leaves
# DIR/5_3_eco.odb removed;
# with ECO_ACCEPT_MARKERS=1 it writes DIR/5_3_eco.odb with the markers that
# remain, records them and passes, so that the layout can be carried on to
# its views and sign-off, whose routing check then fails on them.
# Its environment is the level's (NUM_CORES, FLOW_DIR, BUILD_DIR, EXTRA_LEFS,
# MAX_ROUTING_LAYER, ...); TAG names the level in its lines.
#
# Usage: eco_held_route.sh DIR BEFORE_DB
set -u
dir=$1
before=$2
rounds=${ECO_REPAIR_ROUNDS:-4}
tag=${TAG:-eco}
timer=${ECO_TIME:-}
reports=$dir/reports
python=(openroad -python -no_init -exit -threads "$NUM_CORES")
openroad=(openroad -no_init -exit -threads "$NUM_CORES")
export PYTHONPATH=$FLOW_DIR

session() {
  local name=$1
  shift
  local log=$dir/logs/$name.log
  echo "$tag: $name ($log)"
  local start
  start=$(date +%s)
  # shellcheck disable=SC2086
  if $timer "$@" >"$log" 2>&1; then
    echo "$tag: $name took $(($(date +%s) - start)) s" | tee -a "$log"
  else
    tail -n 30 "$log"
    echo "$tag: $name failed"
    return 1
  fi
}

check() {
  local checked=$1 round=$2
  session "5_3_eco_check_after$round" env ECO_CHECK_MODE=after ECO_CHECK_DB="$dir/5_3_eco.odb" \
      ECO_CHECK_NETS="$checked" ECO_CHECK_REPORT=5_3_eco.rpt "${openroad[@]}" "$FLOW_DIR/eco_check.tcl" &&
    session "5_3_eco_check_before$round" env ECO_CHECK_MODE=before ECO_CHECK_DB="$before" \
      ECO_CHECK_NETS="$checked" ECO_CHECK_REPORT=5_3_eco.rpt "${openroad[@]}" "$FLOW_DIR/eco_check.tcl" &&
    session "5_3_eco_check_confirm$round" env ECO_CHECK_MODE=confirm ECO_CHECK_DB="$dir/5_3_eco.odb" \
      ECO_CHECK_NETS="$checked" ECO_CHECK_REPORT=5_3_eco.rpt "${openroad[@]}" "$FLOW_DIR/eco_check.tcl"
}

mkdir -p "$dir/logs" "$reports"
keepout=$reports/5_3_eco_keepout.txt
rm -f "$keepout"
rm -f "$dir/5_3_eco.odb" "$dir/5_3_eco_repair.odb" "$reports"/5_3_eco_repair_nets_*.txt "$reports/5_3_eco_checked_nets.txt" \
  "$reports"/5_3_eco_near_*.txt "$reports"/5_3_eco_route_nets*.txt "$reports"/5_3_eco_landings*.txt \
  "$dir/5_3_eco_trimmed.odb" "$reports/5_3_eco_routed_nets.txt" "$reports/5_3_eco_trimmed_nets.txt" \
  "$reports/5_3_eco_landing_blockers.txt" "$reports/5_3_eco_untrimmed_nets.txt" "$dir/5_3_eco_corner.odb" \
  "$reports/5_3_eco_movable_nets.txt" "$reports/5_3_eco_corner_markers.txt" "$reports/5_3_eco_corner_repair.rpt"
# one route: $1 the database whose listed nets have no wires, $2 those
# nets, $3 the round's suffix. The kept nets near them stay regular
# (eco_hold.py NEAR), the router routes both lists, and the copy back takes
# the listed nets and the near nets whose wires the router changed.
route() {
  local placed=$1 nets=$2 suffix=$3
  local near=$reports/5_3_eco_near_nets$suffix.txt
  local landings=() lefs=()
  if [ "${ECO_LANDINGS:-0}" = 1 ]; then
    landings=("$before" "$reports/5_3_eco_landings$suffix.txt")
    lefs=("EXTRA_LEFS=${EXTRA_LEFS:+$EXTRA_LEFS }$reports/5_3_eco_landings$suffix.lef")
  fi
  session "5_3_eco_hold$suffix" env ECO_KEEPOUT="$keepout" "${python[@]}" "$FLOW_DIR/eco_hold.py" "$placed" "$nets" \
      "$dir/5_3_eco_held.def" "$dir/5_3_eco_held.guide" "$near" "${landings[@]}" &&
    sort -u "$nets" "$near" -o "$reports/5_3_eco_route_nets$suffix.txt" &&
    session "5_3_eco_route$suffix" env ECO_ROUTE_NETS="$reports/5_3_eco_route_nets$suffix.txt" "${lefs[@]}" \
      "${openroad[@]}" "$FLOW_DIR/eco_route_held.tcl" &&
    session "5_3_eco_splice$suffix" "${python[@]}" "$FLOW_DIR/eco_splice.py" "$placed" "$dir/5_3_eco_held.odb" \
      "$nets" "$dir/5_3_eco.odb" "$near" "$reports/5_3_eco_near_altered$suffix.txt" "${landings[@]:1}"
}

# with ECO_TRIM=1, a net that only loses pins keeps A0's wire without the
# branches to them (flow/eco_trim.py), and only the other nets are routed.
# A trimmed net is held like a kept one, so the router cannot move it. One
# whose wire leaves a new landing no room, or that a router's marker on
# the routed nets names, is routed in full in the next attempt. With
# ECO_FULL_NETS naming a file, the list of such nets is kept there and read
# at the start, so that the make recipe's later attempts route them in full
# too (its caller empties it); otherwise the list starts empty.
placed=$dir/5_3_eco_placed.odb
nets=$reports/5_3_eco_nets.txt
: >"$reports/5_3_eco_trimmed_nets.txt"
if [ "${ECO_TRIM:-0}" = 1 ]; then
  untrimmed=${ECO_FULL_NETS:-$reports/5_3_eco_untrimmed_nets.txt}
  [ -n "${ECO_FULL_NETS:-}" ] || : >"$untrimmed"
  touch "$untrimmed"
  for attempt in 1 2 3; do
    rm -f "$reports/5_3_eco_marker_nets.txt"
    session 5_3_eco_trim "${python[@]}" "$FLOW_DIR/eco_trim.py" "$before" "$dir/5_3_eco_placed.odb" "$nets" \
      "$dir/5_3_eco_trimmed.odb" "$reports/5_3_eco_routed_nets.txt" "$reports/5_3_eco_trimmed_nets.txt" "$untrimmed" ||
      { rm -f "$dir/5_3_eco.odb"; exit 1; }
    route "$dir/5_3_eco_trimmed.odb" "$reports/5_3_eco_routed_nets.txt" "" && break
    landing=$(grep -Fxf "$reports/5_3_eco_trimmed_nets.txt" "$reports/5_3_eco_landing_blockers.txt" 2>/dev/null)
    marked=$(grep -Fxf "$reports/5_3_eco_trimmed_nets.txt" "$reports/5_3_eco_marker_nets.txt" 2>/dev/null)
    if [ -z "$landing$marked" ] || [ "$attempt" = 3 ]; then
      rm -f "$dir/5_3_eco.odb"
      exit 1
    fi
    [ -z "$landing" ] || echo "$tag: 5_3_eco: trimmed nets in the way of new landings, routed in full next: $(tr '\n' ' ' <<<"$landing")"
    [ -z "$marked" ] || echo "$tag: 5_3_eco: trimmed nets in the router's markers, routed in full next: $(tr '\n' ' ' <<<"$marked")"
    printf '%s\n%s\n' "$landing" "$marked" | sed '/^$/d' >>"$untrimmed"
    echo "untrimmed_next $(sort -u "$untrimmed" | tr '\n' ' ')" >>"$reports/5_3_eco.rpt"
  done
  placed=$dir/5_3_eco_trimmed.odb
  nets=$reports/5_3_eco_routed_nets.txt
else
  route "$placed" "$nets" "" || { rm -f "$dir/5_3_eco.odb"; exit 1; }
fi

sort -u "$nets" "$reports/5_3_eco_trimmed_nets.txt" "$reports/5_3_eco_near_altered.txt" -o "$reports/5_3_eco_checked_nets.txt"
sort -u "$nets" "$reports/5_3_eco_near_altered.txt" "$reports/5_3_eco_trimmed_nets.txt" -o "$reports/5_3_eco_movable_nets.txt"
round=0
corner=0
while true; do
  suffix=$([ "$round" = 0 ] && echo "" || echo "_r$round")
  if check "$reports/5_3_eco_checked_nets.txt" "$suffix"; then
    echo "repair_rounds $round" >>"$reports/5_3_eco.rpt"
    echo "$tag: 5_3_eco: the checker finds no marker that the ECO added after $round repair rounds"
    exit 0
  fi
  nets=$reports/5_3_eco_check/marker_all_nets.txt
  if [ ! -s "$nets" ]; then
    echo "$tag: 5_3_eco: the check failed without markers' nets to repair"
    rm -f "$dir/5_3_eco.odb"
    exit 1
  fi
  # with ECO_CORNER_REPAIR=1, the routed nets' corner spacings and minimum
  # areas at the confirmed markers are mended once
  # (flow/eco_corner_repair.py), and the check runs again on the same
  # windows
  if [ "${ECO_CORNER_REPAIR:-0}" = 1 ] && [ "$corner" = 0 ]; then
    corner=1
    cp "$reports/5_3_eco_check/new_markers.txt" "$reports/5_3_eco_corner_markers.txt"
    session "5_3_eco_corner_repair$suffix" "${python[@]}" "$FLOW_DIR/eco_corner_repair.py" "$dir/5_3_eco.odb" \
      "$reports/5_3_eco_corner_markers.txt" "$reports/5_3_eco_movable_nets.txt" "$dir/5_3_eco_corner.odb" \
      "$reports/5_3_eco_corner_repair.rpt" && mv "$dir/5_3_eco_corner.odb" "$dir/5_3_eco.odb" ||
      { rm -f "$dir/5_3_eco.odb"; exit 1; }
    if check "$reports/5_3_eco_checked_nets.txt" "${suffix}_corner"; then
      echo "corner_repair_check 0 markers left; repair_rounds $round" >>"$reports/5_3_eco.rpt"
      echo "$tag: 5_3_eco: the checker finds no marker that the ECO added after the corner repair"
      exit 0
    fi
    left=$(grep -c . "$reports/5_3_eco_check/new_markers.txt")
    echo "corner_repair_check FAIL: $left markers left after the corner repair" >>"$reports/5_3_eco.rpt"
    echo "$tag: 5_3_eco: $left markers left after the corner repair"
    if [ ! -s "$nets" ]; then
      rm -f "$dir/5_3_eco.odb"
      exit 1
    fi
  fi
  if [ "$round" -ge "$rounds" ]; then
    left=$(grep -c . "$reports/5_3_eco_check/new_markers.txt")
    if [ "${ECO_ACCEPT_MARKERS:-0}" = 1 ]; then
      echo "repair_rounds $round, $left markers left and kept (ECO_ACCEPT_MARKERS 1): 5_3_eco.odb is written with them, for sign-off's routing check to judge" >>"$reports/5_3_eco.rpt"
      echo "$tag: 5_3_eco: $left markers left after $round repair rounds, kept in 5_3_eco.odb by ECO_ACCEPT_MARKERS=1"
      exit 0
    fi
    echo "repair_rounds $round, $left markers left (ECO_REPAIR_ROUNDS $rounds)" >>"$reports/5_3_eco.rpt"
    echo "$tag: 5_3_eco: markers left after $round repair rounds"
    rm -f "$dir/5_3_eco.odb"
    exit 1
  fi
  round=$((round + 1))
  # with ECO_NEW_LANDINGS naming a file, each kept landing that a confirmed
  # marker on its own net touches is listed there (flow/eco_landing.py
  # marked) and gives way in this round's plan of landings, since a route
  # of the marker's nets leaves A0's via and stack where they are
  if [ "${ECO_LANDINGS:-0}" = 1 ] && [ -n "${ECO_NEW_LANDINGS:-}" ]; then
    listed=$(cat "$ECO_NEW_LANDINGS" 2>/dev/null | wc -l)
    session "5_3_eco_marked_r$round" "${python[@]}" "$FLOW_DIR/eco_landing.py" marked "$dir/5_3_eco.odb" \
        "$ECO_NEW_LANDINGS" "$reports"/5_3_eco_landings*.txt -- "$reports/5_3_eco_check/new_markers.txt" ||
      { rm -f "$dir/5_3_eco.odb"; exit 1; }
    added=$(tail -n +$((listed + 1)) "$ECO_NEW_LANDINGS" | paste -sd ';' -)
    if [ -n "$added" ]; then
      echo "repair_round $round landings in markers of their own nets, given way: $added" >>"$reports/5_3_eco.rpt"
      echo "$tag: 5_3_eco: kept landings in markers of their own nets give way in repair round $round: $added"
    fi
  fi
  # with ECO_REPAIR_KEEPOUT=1, each confirmed marker's box, widened by
  # 0.02 um along the track, is kept free of new wires in every later
  # round, so that the new line end moves off the held one's corner
  if [ "${ECO_REPAIR_KEEPOUT:-0}" = 1 ]; then
    sed -n 's/.*bbox = (\([-0-9.]*\), \([-0-9.]*\)) - (\([-0-9.]*\), \([-0-9.]*\)) on Layer \([A-Z0-9]*\).*/\5 \1 \2 \3 \4/p' \
      "$reports/5_3_eco_check/new_markers.txt" |
      awk '{ if ($4 - $2 < $5 - $3) { $2 -= 0.02; $4 += 0.02 } else { $3 -= 0.02; $5 += 0.02 }; print }' >>"$keepout"
    echo "$tag: 5_3_eco: $(grep -c . "$keepout") keep-out boxes for the repair round"
  fi
  cp "$nets" "$reports/5_3_eco_repair_nets_$round.txt"
  echo "$tag: 5_3_eco: repair round $round on $(wc -l <"$nets") nets: $(tr '\n' ' ' <"$nets")"
  echo "repair_round $round nets $(tr '\n' ' ' <"$nets")" >>"$reports/5_3_eco.rpt"
  session "5_3_eco_unroute_r$round" "${python[@]}" "$FLOW_DIR/eco_unroute.py" "$dir/5_3_eco.odb" "$nets" \
      "$dir/5_3_eco_repair.odb" &&
    route "$dir/5_3_eco_repair.odb" "$reports/5_3_eco_repair_nets_$round.txt" "_r$round" ||
    { rm -f "$dir/5_3_eco.odb"; exit 1; }
  sort -u "$reports/5_3_eco_checked_nets.txt" "$nets" "$reports/5_3_eco_near_altered_r$round.txt" \
    -o "$reports/5_3_eco_checked_nets.txt"
done
