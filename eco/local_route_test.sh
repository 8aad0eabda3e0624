#!/bin/bash
# Local ECO route test on the release database

release_db=${RELEASE_DB:-build/cxl_ll/6_final.odb}
test_dir=${TEST_DIR:-build/eco_route_test}
threads=${THREADS:-8}
openroad="openroad -no_init -exit -threads $threads"
mkdir -p "$test_dir"

step() {
  echo "local_route_test: $*"
}

stop() {
  echo "local_route_test: FAIL: $*"
  exit 1
}

# Build the test ECO on a copy of the release database
step "adding the test ECO to $release_db"
ECO_CASE_INPUT=$release_db ECO_CASE_OUTPUT=$test_dir/eco_placed.odb ECO_CASE_NETS=$test_dir/eco_nets.txt \
  ECO_CASE_CLOCK=clknet_leaf_76_link_clk ECO_CASE_ENABLE=net7330 \
  $openroad -log "$test_dir/case.log" eco/local_route_case.tcl > /dev/null || stop "the test ECO was not built"
grep "^local_route_case" "$test_dir/case.log"

# Route the touched nets alone, which must fail on the held wires across the new flops
step "first pass on the touched nets"
start=$(date +%s)
ECO_INPUT=$test_dir/eco_placed.odb ECO_NETS=$test_dir/eco_nets.txt ECO_OUTPUT=$test_dir/first.odb ECO_WORK=$test_dir/first \
  $openroad -python eco/local_route.py > "$test_dir/first.log" 2>&1
status=$?
grep "^local_route" "$test_dir/first.log"
[ $status -ne 0 ] || stop "the first pass passed, though the flops sit under held wires"
[ -s "$test_dir/first/conflicts.txt" ] || stop "the first pass failed without naming held nets"
[ ! -e "$test_dir/first.odb" ] || stop "the first pass wrote an output"
step "first pass failed as it should, in $(( $(date +%s) - start )) s, naming $(wc -l < "$test_dir/first/conflicts.txt") held nets"

# Route the touched nets and the named held nets
step "second pass with the named held nets"
cat "$test_dir/eco_nets.txt" "$test_dir/first/conflicts.txt" > "$test_dir/eco_nets_all.txt"
start=$(date +%s)
ECO_INPUT=$test_dir/eco_placed.odb ECO_NETS=$test_dir/eco_nets_all.txt ECO_OUTPUT=$test_dir/eco_routed.odb \
  ECO_WORK=$test_dir/second $openroad -python eco/local_route.py > "$test_dir/second.log" 2>&1 || {
  grep "^local_route" "$test_dir/second.log"
  stop "the second pass failed"
}
grep "^local_route" "$test_dir/second.log"
step "second pass routed $(wc -l < "$test_dir/eco_nets_all.txt") nets in $(( $(date +%s) - start )) s"

# Compare the held nets, once with the full list and once with the touched nets alone
step "comparing the held nets"
openroad -no_init -exit -threads 1 -python eco/compare_wires.py "$test_dir/eco_placed.odb" "$test_dir/eco_routed.odb" \
  "$test_dir/eco_nets_all.txt" > "$test_dir/compare.log" 2>&1 || { cat "$test_dir/compare.log"; stop "held nets differ"; }
grep "^compare_wires" "$test_dir/compare.log"
openroad -no_init -exit -threads 1 -python eco/compare_wires.py "$test_dir/eco_placed.odb" "$test_dir/eco_routed.odb" \
  "$test_dir/eco_nets.txt" > "$test_dir/compare_short.log" 2>&1 && stop "the comparison missed the rerouted held nets"
grep "differ" "$test_dir/compare_short.log" | tail -1
step "the comparison fails, as it should, when the rerouted held nets are left off its list"

# Check the routed nets in the output again, without routing
step "checking the output"
ECO_CHECK=1 ECO_INPUT=$test_dir/eco_routed.odb ECO_NETS=$test_dir/eco_nets_all.txt ECO_WORK=$test_dir/check \
  $openroad -python eco/local_route.py > "$test_dir/check.log" 2>&1 || {
  grep "^local_route" "$test_dir/check.log"
  stop "the check of the output failed"
}
grep "^local_route" "$test_dir/check.log" | tail -3
step "PASS"
