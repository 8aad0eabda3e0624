# Constraints of the top around cxl_ll

# Clocks
create_clock -name link_clk_out -period 1000 [get_pins u_ll/link_clk_out]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Transaction layer registers over the stated insertion delay band
# Set the latency on their clock pins only: on the clock it would also move u_ll/link_clk_out, the reference of the model's arcs.
# The early end of the band then launches into the block and the late end captures from it for hold, and the
# reverse for setup, so every channel path is timed at the end of the tolerance that is worse for it.
set channel_clock_pins [get_pins -of_objects [get_nets -of_objects [get_pins u_ll/link_clk_out]] -filter "direction == input"]
set tree_early [expr {$::env(CHECK_TOP_INSERTION) - $::env(CHECK_TOP_TOLERANCE)}]
set tree_late [expr {$::env(CHECK_TOP_INSERTION) + $::env(CHECK_TOP_TOLERANCE)}]
set_clock_latency -min $tree_early $channel_clock_pins
set_clock_latency -max $tree_late $channel_clock_pins

# Ring clock at the block's pin
# Propagate ring_clk from the block's pin, so that the models see the delay and transition of the top's ring_clk
# net there, as a flat timing does. The top's own ring registers keep the ideal edge.
set_propagated_clock [get_pins u_ll/ring_clk]

# Asynchronous resets
# Drive each reset as the block's own constraints do and bound its wire to the block's pin. The release passes the
# block's synchronizers, so the resets have no hold relation to any clock.
foreach {reset bound} $::env(CHECK_TOP_RESET_DELAY) {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports $reset]
  set_max_delay $bound -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Leave the block's arcs as modelled
# The models come from the block's timing with these derates in, so derating them again would count them twice.
set_timing_derate -early 1.0 -cell_delay [get_cells u_ll]
set_timing_derate -late 1.0 -cell_delay [get_cells u_ll]
