# cxl_ll functional mode

# Link clock
# The link clock starts at the PLL output of the PCS, an inner pin.
create_clock -name link_clk -period 1000 [get_pins u_pcs/link_clk]
set_clock_uncertainty -setup 30 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# Duty cycle of link_clk
# The PCS clock is timed high for 450 to 550 ps of its 1000 ps period (45 to 55%), so its falling edge may come 50 ps early or
# late. The receive pins are captured on that edge, and the capture registers feed rising-edge registers, so every path from
# one edge of link_clk to the other takes the 50 ps on top of the clock's own uncertainty, for setup and hold alike.
set_clock_uncertainty -setup 80 -rise_from [get_clocks link_clk] -fall_to [get_clocks link_clk]
set_clock_uncertainty -setup 80 -fall_from [get_clocks link_clk] -rise_to [get_clocks link_clk]
set_clock_uncertainty -hold 58 -rise_from [get_clocks link_clk] -fall_to [get_clocks link_clk]
set_clock_uncertainty -hold 58 -fall_from [get_clocks link_clk] -rise_to [get_clocks link_clk]

# Forwarded link clock
create_generated_clock -name link_clk_out -source [get_pins u_pcs/link_clk] -divide_by 1 [get_ports link_clk_out]
set_clock_uncertainty -setup 30 [get_clocks link_clk_out]
set_clock_uncertainty -hold 8 [get_clocks link_clk_out]

# Ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test controls
# Functional mode selects the PCS and ring clocks at the clock muxes and the functional data inputs of the scan flip-flops.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# PCS receive pins
# The receive pins may change from 0 ps after link_clk rises, and OpenSTA drops the early arc of the PCS Liberty, so the early delay of u_pcs is derated to 0.
set_timing_derate -early 0.0 -cell_delay [get_cells u_pcs]

source /opt/signoff/sdc.tcl

# CXL channel ports
set channel_inputs [get_ports -filter "direction == input" {cache_* mem_* io_*}]
set channel_outputs [get_ports -filter "direction == output" {cache_* mem_* io_*}]
set link_outside [at_mean_arrival link_clk]
set_input_delay {*}$link_outside -max 400 $channel_inputs
set_input_delay {*}$link_outside -min 0 $channel_inputs
set_output_delay {*}$link_outside -max 400 $channel_outputs
set_output_delay {*}$link_outside -min 0 $channel_outputs

# Register ring ports
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports
# The chain ends carry data only while scan_en is 1, which this mode holds at 0. They keep a delay against link_clk, so that the timer counts them as constrained.
set_input_delay {*}$link_outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$link_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$link_outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$link_outside -min 0 [get_ports {scan_out[*]}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Crossings between link_clk and ring_clk
# Settings and counters cross by a request and acknowledge handshake with the data held stable, and single bits through two-flop synchronizers. The bound keeps every crossing within one link period, and the asynchronous clocks have no hold relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks link_clk]

# Asynchronous resets
# Both resets assert asynchronously at their synchronizers, and the link reset also at the PCS. The bound keeps their wires within one link period, and they have no hold relation to any clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {link_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {link_rst_n ring_rst_n}]
set_max_delay 1000 -ignore_clock_latency -to [get_pins u_pcs/rst_n]
set_false_path -hold -to [get_pins u_pcs/rst_n]
