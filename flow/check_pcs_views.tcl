# PCS view check

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set work $::env(FLOW_DIR)/pcs_views
file mkdir $work
set failures 0

proc expect {what value low high} {
  global failures
  set passed [expr {$value >= $low && $value <= $high}]
  incr failures [expr {!$passed}]
  puts [format "check_pcs_views: %s %s: %.1f ps (%g to %g)" [expr {$passed ? "PASS" : "FAIL"}] $what $value $low $high]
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
set late [lindex [find_timing_paths -from [get_pins u_pcs/rx_beat[0]] -path_delay max] 0]
set early [lindex [find_timing_paths -from [get_pins u_pcs/rx_beat[0]] -path_delay min] 0]
set setup [lindex [find_timing_paths -to [get_pins u_pcs/tx_beat[0]] -path_delay max] 0]
set hold [lindex [find_timing_paths -to [get_pins u_pcs/tx_beat[0]] -path_delay min] 0]
expect "$kit latest receive arrival" [sta::time_sta_ui [$late data_arrival_time]] $latest $latest
expect "$kit earliest receive arrival" [expr {[sta::time_sta_ui [$early data_arrival_time]] - 1000}] 0 0
expect "$kit transmit setup" [expr {1000 - [sta::time_sta_ui [$setup data_required_time]]}] 250 250
expect "$kit transmit hold" [sta::time_sta_ui [$hold data_required_time]] 30 30

puts "check_pcs_views: [expr {$failures ? "FAIL" : "PASS"}] ($failures misses)"
flush stdout
exit [expr {$failures != 0}]
