#!/bin/bash
# Local route of a list of nets, with the held nets that block them
#
#   eco/route_nets.sh INPUT_DB NETS_FILE OUTPUT_DB WORK_DIR
#
# Routes the nets of NETS_FILE in windows of their own (eco/local_route.py) and writes OUTPUT_DB. Nets that lie
# together are routed in one window; nets spread over the die are split into groups of nearby nets
# (eco/group_nets.py), each routed in its own window on the database that the group before left. Held nets that the
# new cells block are named by a group's first attempt and routed with its nets in the next, for at most three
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
rm -rf "$work/groups"
openroad -no_init -exit -threads 1 -python eco/group_nets.py "$input" "$nets" "$work/groups" > "$work/groups.log" 2>&1
status=$?
grep "^group_nets" "$work/groups.log"
if [ $status -ne 0 ]; then
  echo "route_nets: the nets could not be grouped (see $work/groups.log)"
  exit 1
fi
count=$(ls "$work"/groups/group_*.txt | wc -l)

# Route one group: its nets from $1, onto database $2, giving $3, with attempts in folder $4
route_group() {
  local list=$1 from=$2 to=$3 folder=$4 attempt start status
  mkdir -p "$folder"
  cp "$list" "$folder/route_nets_1.txt"
  for attempt in 1 2 3; do
    start=$(date +%s)
    rm -rf "$folder/route_$attempt"
    ECO_INPUT=$from ECO_NETS=$folder/route_nets_$attempt.txt ECO_OUTPUT=$to ECO_WORK=$folder/route_$attempt \
      timeout 3600 openroad -no_init -exit -threads "$threads" -python eco/local_route.py \
      > "$folder/route_$attempt.log" 2>&1
    status=$?
    grep "^local_route" "$folder/route_$attempt.log"
    echo "route_nets: attempt $attempt ended with status $status after $(( $(date +%s) - start )) s"
    if [ $status -eq 0 ] && [ -f "$to" ]; then
      return 0
    fi
    if [ ! -s "$folder/route_$attempt/conflicts.txt" ]; then
      echo "route_nets: the local route failed"
      return 1
    fi
    cat "$folder/route_nets_$attempt.txt" "$folder/route_$attempt/conflicts.txt" | sort -u > "$folder/route_nets_$((attempt + 1)).txt"
  done
  echo "route_nets: the local route still fails after 3 attempts"
  return 1
}

if [ "$count" -eq 1 ]; then
  route_group "$work/groups/group_1.txt" "$input" "$output" "$work" || exit 1
  routed_list=$(ls "$work"/route_nets_*.txt | sort -V | tail -1)
else
  current=$input
  routed_list=$work/routed_nets.txt
  : > "$routed_list"
  for number in $(seq 1 "$count"); do
    echo "route_nets: group $number of $count"
    route_group "$work/groups/group_$number.txt" "$current" "$work/group_$number.odb" "$work/group_$number" || exit 1
    cat "$(ls "$work/group_$number"/route_nets_*.txt | sort -V | tail -1)" >> "$routed_list"
    current=$work/group_$number.odb
  done
  sort -u "$routed_list" -o "$routed_list"
  cp "$current" "$output.part"
  mv "$output.part" "$output"
fi
if ! openroad -no_init -exit -threads 1 -python eco/compare_wires.py "$input" "$output" "$routed_list" > "$work/compare.log" 2>&1; then
  cat "$work/compare.log"
  rm -f "$output"
  exit 1
fi
grep "^compare_wires" "$work/compare.log"
