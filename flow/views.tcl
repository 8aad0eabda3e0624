# Hand-off views of cxl_ll

source flow/libraries.tcl
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set design $::env(DESIGN_TOP)

# Read one corner alone: with several loaded, every timing view got the slow corner's clock-to-output
set libraries [dict create ss {SS MACRO_LIBS} tt {TT MACRO_LIBS_TT} ff {FF MACRO_LIBS_FF} abstract {SS MACRO_LIBS}]
lassign [dict get $libraries $corner] kit_corner macro_libs
set scene [expr {$corner eq "abstract" ? "ss" : $corner}]
define_corners $scene
read_corner $scene $kit_corner $::env($macro_libs)
read_db $::env(FINAL_DB)
set_thread_count $::env(FLOW_THREADS)
source $::env(PLATFORM_DIR)/setRC.tcl

# Write the functional constraints without the input driving cell
# write_timing_model counts the clock port's driving cell into every arc, about 25 ps, which the top would then see twice.
set sdc [open $::env(FUNC_SDC)]
set text [read $sdc]
close $sdc
regsub -all -line {^set_driving_cell .*$} $text {} text
set view_sdc $views_dir/${design}_$corner.in.sdc
set sdc [open $view_sdc w]
puts $sdc $text
close $sdc

# Extract the parasitics; the kit has one set of rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $views_dir/${design}_$scene.spef
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $spef
file delete $view_sdc

if {$corner eq "abstract"} {
  # Netlist, constraints as applied and the abstract
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $views_dir/$design.v
  write_sdc -no_timestamp $views_dir/$design.sdc
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  file delete $spef
  puts "views: wrote $design.v, $design.sdc and $design.lef"
} else {
  # Timing model of this corner, with the clock's source latency left to the top
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $scene -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
  puts "views: wrote ${design}_$corner.lib and ${design}_$corner.spef"
}
