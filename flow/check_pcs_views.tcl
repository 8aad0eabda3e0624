# PCS view check

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set work $::env(FLOW_DIR)/pcs_views
file mkdir $work
set failures 0

proc check_value {what value wanted} {
  global failures
  set passed [expr {abs($value - $wanted) <= 0.5}]
  incr failures [expr {!$passed}]
  puts [format "check_pcs_views: %s %s: %.1f ps (%g)" [expr {$passed ? "PASS" : "FAIL"}] $what $value $wanted]
}

# Write a netlist with one receive and one transmit register on the PCS
set handle [open $work/pcs_views.v w]
puts $handle {module pcs_views (output done);
  wire clock, clock_buffered, receive, transmit, received;
  cxl_pcs u_pcs (.link_clk(clock), .rx_beat({511'b0, receive}), .tx_beat({511'b0, transmit}));
  BUFx4_ASAP7_75t_L u_buffer (.A(clock), .Y(clock_buffered));
  DFFLQNx1_ASAP7_75t_L u_capture (.CLK(clock_buffered), .D(receive), .QN(received));
  DFFHQNx1_ASAP7_75t_L u_launch (.CLK(clock_buffered), .D(received), .QN(transmit));
  assign done = 1'b0;
endmodule}
close $handle

# Time one corner against the view's own numbers
set corner $::env(PCS_CORNER)
set kit [string toupper $corner]
set latest [dict get {ss 350 tt 300 ff 260} $corner]
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${kit}_nldm_220123.lib
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_LVT_${kit}_nldm_*.lib.gz]
read_liberty views/pcs/cxl_pcs_${corner}.lib
read_verilog $work/pcs_views.v
link_design pcs_views
create_clock -name link_clk -period 1000 [get_pins u_pcs/link_clk]
set_timing_derate -early 0.0 -cell_delay [get_cells u_pcs]

# Read each figure before the next search, which frees the paths found before
proc first_path {direction pin delay what} {
  set end [lindex [find_timing_paths $direction [get_pins $pin] -path_delay $delay] 0]
  sta::time_sta_ui [$end $what]
}
set late [first_path -from u_pcs/rx_beat\[0\] max data_arrival_time]
set early [first_path -from u_pcs/rx_beat\[0\] min data_arrival_time]
set setup [first_path -to u_pcs/tx_beat\[0\] max data_required_time]
set hold [first_path -to u_pcs/tx_beat\[0\] min data_required_time]
check_value "$kit latest receive arrival" $late $latest
check_value "$kit earliest receive arrival" [expr {$early - 1000}] 0
check_value "$kit transmit setup" [expr {1000 - $setup}] 250
check_value "$kit transmit hold" $hold 30

puts "check_pcs_views: [expr {$failures ? "FAIL" : "PASS"}] ($failures misses)"
flush stdout
exit [expr {$failures != 0}]
