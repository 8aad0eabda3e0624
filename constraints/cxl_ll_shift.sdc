# cxl_ll scan shift mode

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Forwarded clock
create_generated_clock -name link_clk_out -source [get_ports scan_clk] -divide_by 1 [get_ports link_clk_out]
set_clock_uncertainty -setup 30 [get_clocks link_clk_out]
set_clock_uncertainty -hold 8 [get_clocks link_clk_out]

# Test controls
# Shift mode selects scan_clk at both clock muxes and the scan inputs of the scan flip-flops.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PCS
# The PCS is held in reset while test_mode is 1, so its link clock stands still and its transmit and receive pins, timed against that clock, carry nothing in this mode.
set_case_analysis 0 [get_pins u_pcs/link_clk]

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

source /opt/signoff/sdc.tcl

# Scan ports
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# CXL channel and register ring ports
# The specification gives these ports no budget while the chains shift, and no functional clock runs.
# Their inputs reach only deselected scan flip-flop D pins and their outputs change with every shift,
# so a bound of one link period keeps both timed, with no hold relation to the outside.
set functional_inputs [get_ports -filter "direction == input" {cache_* mem_* io_* ring_in_*}]
set_max_delay 1000 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set functional_outputs [get_ports -filter "direction == output" {cache_* mem_* io_* ring_out_*}]
set_max_delay 1000 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# Asynchronous resets
# The reset synchronizers are bypassed in test mode, so both resets reach the registers directly. The bound keeps their wires within one link period, and they have no hold relation to scan_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {link_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {link_rst_n ring_rst_n}]
