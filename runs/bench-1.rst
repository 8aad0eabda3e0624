Bench 1: first sign-off bench run
=================================

On commit d3b74c3, ``signoff run signoff/cxl_ll.toml --only lock,design,bench`` built the
testbench with Verilator against the full RTL and ran its eleven runs.

::

   PASS  design       14 of 14 items passed, 45 s
   FAIL  bench        14 of 16 items passed, 248 s
           fail run/test=partner: BENCH FAIL partner: 3 errors, after: [1008 ns, cycle 1008] partner expects the block to restart (link_up low)
   figures: bench_tx_line_rate_pct=100 bench_rx_line_rate_pct=100 bench_rx_port_latency_max_cycles=11 bench_tx_port_latency_min_cycles=6

Ten runs pass: workload, errors, replay, credits, ring, reset_link,
reset_ring, reset_both, idle_error and scan. The sustained workload reaches
100% of one payload flit every four cycles in both directions.

Before this run, two faults were fixed. The pointer assertions of the receive
queue fired at the first clock edge, before the pipelined reset had reached the
queue, so they now wait for a reset. The arbiter kept its run and its first
channel across a restart, against the specification, which gives CXL.cache/mem
and then CXL.cache the first turn after a restart.

The partner run still fails. After restarts caused by the partner's init flits,
the block sent a payload flit while in INIT and lost a message that it had
accepted after the restart. The run stays in as a listed miss in
``signoff/pending``.

Not checked
-----------

Mutants and coverage were not run. The transmit latency from grant to last beat
is not visible at the ports, and rests on the transmit unit's own test.
