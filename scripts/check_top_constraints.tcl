# Constraints of the top around cxl_ll

# Clocks
create_clock -name link_clk_out -period 1000 [get_pins u_ll/link_clk_out]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Transaction layer registers at the stated insertion delay
# Set the latency on their clock pins only: on the clock it would also move u_ll/link_clk_out, the reference of the model's arcs.
set channel_clock_pins [get_pins -of_objects [get_nets -of_objects [get_pins u_ll/link_clk_out]] -filter "direction == input"]
set_clock_latency $::env(CHECK_TOP_INSERTION) $channel_clock_pins

# Ring clock at the block's pin
# Propagate ring_clk from the block's pin, so that the models see the delay and transition of the top's ring_clk
# net there, as a flat timing does. The top's own ring registers keep the ideal edge.
set_propagated_clock [get_pins u_ll/ring_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Leave the block's arcs as modelled
# The models come from the block's timing with these derates in, so derating them again would count them twice.
set_timing_derate -early 1.0 -cell_delay [get_cells u_ll]
set_timing_derate -late 1.0 -cell_delay [get_cells u_ll]
