#!/bin/bash
# Local route of a list of nets, with the held nets that block them
#
#   eco/route_nets.sh INPUT_DB NETS_FILE OUTPUT_DB WORK_DIR
#
# Routes the nets of NETS_FILE in a window of their own (eco/local_route.py) and writes OUTPUT_DB. Held nets that the
# new cells block are named by the first attempt and routed with the listed nets in the next, for at most three
# attempts. Then every other net's wires must equal INPUT_DB's (eco/compare_wires.py). Logs and the net list of each
# attempt are kept in WORK_DIR; ECO1_ROUTE_THREADS gives the router's threads (8 by default).
set -u
input=$1
nets=$2
output=$3
work=$4
threads=${ECO1_ROUTE_THREADS:-8}
mkdir -p "$work"
rm -f "$output"
cp "$nets" "$work/route_nets_1.txt"
for attempt in 1 2 3; do
  start=$(date +%s)
  rm -rf "$work/route_$attempt"
  ECO_INPUT=$input ECO_NETS=$work/route_nets_$attempt.txt ECO_OUTPUT=$output ECO_WORK=$work/route_$attempt \
    timeout 3600 openroad -no_init -exit -threads "$threads" -python eco/local_route.py \
    > "$work/route_$attempt.log" 2>&1
  status=$?
  grep "^local_route" "$work/route_$attempt.log"
  echo "route_nets: attempt $attempt ended with status $status after $(( $(date +%s) - start )) s"
  if [ $status -eq 0 ] && [ -f "$output" ]; then
    break
  fi
  if [ ! -s "$work/route_$attempt/conflicts.txt" ]; then
    echo "route_nets: the local route failed"
    exit 1
  fi
  cat "$work/route_nets_$attempt.txt" "$work/route_$attempt/conflicts.txt" | sort -u > "$work/route_nets_$((attempt + 1)).txt"
done
if [ ! -f "$output" ]; then
  echo "route_nets: the local route still fails after 3 attempts"
  exit 1
fi
last=$(ls "$work"/route_nets_*.txt | sort -V | tail -1)
if ! openroad -no_init -exit -threads 1 -python eco/compare_wires.py "$input" "$output" "$last" > "$work/compare.log" 2>&1; then
  cat "$work/compare.log"
  rm -f "$output"
  exit 1
fi
grep "^compare_wires" "$work/compare.log"
