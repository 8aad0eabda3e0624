#!/bin/bash
# ECO 1: timing repair on the extracted wires of the locally routed database
#
#   eco/eco1_repair.sh ROUTED_DB REPAIRED_DB WORK_DIR
#
# Extracts ROUTED_DB with the release's extraction script (flow/eco_extract.tcl) and times the func and shift modes at
# SS and FF on those wires (eco/eco1_repair.tcl). An endpoint under the margins (ECO1_REPAIR_SETUP_MARGIN,
# ECO1_REPAIR_HOLD_MARGIN, 0 ps by default) is repaired. When none is, REPAIRED_DB is a copy of ROUTED_DB. Otherwise
# the nets whose pins changed are routed in a window of their own (eco/route_nets.sh), the result is extracted again,
# and both modes must meet timing on those wires. WORK_DIR keeps the extractions, logs and repair.txt, the report.
# Runs under make, which exports the flow's variables.
set -u
routed=$1
repaired=$2
work=$3
threads=${FLOW_THREADS:-6}
start=$(date +%s)
rm -rf "$work"
mkdir -p "$work"
rm -f "$repaired"
report=$work/repair.txt
echo "Timing repair of ECO 1 on the extracted wires of $routed" > "$report"
: > "$work/repair_nets.txt"

fail() {
  echo "eco1_repair: $1" | tee -a "$report"
  exit 1
}

# Extract a database into a folder of its own
extract() {
  mkdir -p "$2"
  ROUTE_DB=$1 FLOW_DIR=$2 openroad -no_init -exit -threads "$threads" -log "$2/extract.log" flow/eco_extract.tcl \
    > "$2/extract.stdout" 2>&1 || fail "the extraction of $1 failed (see $2/extract.log)"
}

# Time one mode and repair it, or only check it with ECO1_REPAIR_CHECK=1
session() {
  local mode=$1 input=$2 spef=$3 output=$4 log=$5
  ECO1_REPAIR_MODE=$mode ECO1_REPAIR_INPUT=$input ECO1_REPAIR_SPEF=$spef ECO1_REPAIR_OUTPUT=$output \
    ECO1_REPAIR_NETS=$work/repair_nets.txt ECO1_REPAIR_REPORT=$report \
    openroad -no_init -exit -threads "$threads" -log "$log" eco/eco1_repair.tcl > "$log.stdout" 2>&1
}

extract "$routed" "$work/before"
spef=$work/before/5_3_eco_before.spef

# The func mode first, then the shift mode on what the func mode's repair left
current=$routed
for mode in func shift; do
  session $mode "$current" "$spef" "$work/repaired_$mode.odb" "$work/repair_$mode.log" \
    || fail "the $mode mode's session failed (see $work/repair_$mode.log)"
  if [ -f "$work/repaired_$mode.odb" ]; then
    current=$work/repaired_$mode.odb
  fi
done

if [ "$current" = "$routed" ]; then
  cp "$routed" "$repaired.part"
  mv "$repaired.part" "$repaired"
  echo "No cell added or changed: the repaired database is a copy of the routed one ($(( $(date +%s) - start )) s)" >> "$report"
  cat "$report"
  exit 0
fi

# Route the changed nets, extract again and check both modes on those wires
sort -u "$work/repair_nets.txt" -o "$work/repair_nets.txt"
ECO1_ROUTE_THREADS=${ECO1_ROUTE_THREADS:-8} eco/route_nets.sh "$current" "$work/repair_nets.txt" "$work/routed.odb" "$work/route" \
  | tee -a "$report"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the local route of the repaired nets failed"
extract "$work/routed.odb" "$work/after"
for mode in func shift; do
  ECO1_REPAIR_CHECK=1 session $mode "$work/routed.odb" "$work/after/5_3_eco_before.spef" "" "$work/check_$mode.log" \
    || fail "the $mode mode misses on the extracted wires after the repair (see $work/check_$mode.log)"
done
cp "$work/routed.odb" "$repaired.part"
mv "$repaired.part" "$repaired"
echo "Repaired, routed and timed again in $(( $(date +%s) - start )) s" >> "$report"
cat "$report"
