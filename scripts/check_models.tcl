# Port slacks of cxl_ll from its timing model or from its netlist

set side $::env(MODELS_SIDE)
if {$side eq "model"} {
  read_liberty -max $::env(MODELS_LATE)
  read_liberty -min $::env(MODELS_EARLY)
  read_verilog $::env(MODELS_WRAPPER)
  link_design cxl_ll_wrapper
  create_clock -name link_clk_out -period 1000 [get_pins u_ll/link_clk_out]
  create_clock -name ring_clk -period 5000 [get_ports ring_clk]
  # Propagate ring_clk, since an ideal clock reaches the model pin with no transition, whatever the port's
  set_propagated_clock [get_clocks ring_clk]
} else {
  foreach library $::env(MODELS_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(MODELS_NETLIST)
  link_design cxl_ll
  read_spef $::env(MODELS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(MODELS_SDC)
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
}

# Time every data port against the clock at its block port, as the top sees it
set groups [list \
  link_clk_out [get_ports -filter "direction == input" {cache_* mem_* io_*}] [get_ports -filter "direction == output" {cache_* mem_* io_*}] \
  ring_clk [get_ports {ring_in_valid ring_in_data[*]}] [get_ports {ring_out_valid ring_out_data[*]}]]
set data_inputs {}
foreach {clock inputs outputs} $groups {
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  set_load $::env(MODELS_LOAD) $outputs
  lappend data_inputs {*}$inputs
}
if {$side eq "block"} {
  read_spef $::env(MODELS_PORT_SPEF)
}

# Write four slacks of each port at each pair of data and ring_clk transitions
set out [open $::env(MODELS_OUT) w]
foreach point $::env(MODELS_TRANSITIONS) {
  lassign [split $point /] data_transition clock_transition
  set_input_transition $data_transition $data_inputs
  set_input_transition $clock_transition [get_ports ring_clk]
  sta::worst_slack_cmd max
  foreach {clock inputs outputs} $groups {
    foreach port [concat $inputs $outputs] {
      set values {}
      foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend values [get_property $port $property]
      }
      puts $out "[get_full_name $port] [get_property $port direction] $clock $point [join $values]"
    }
  }
  puts "check_models: timed the $side at data transition $data_transition ps and ring_clk transition $clock_transition ps"
}
close $out
puts "check_models: wrote [file tail $::env(MODELS_OUT)]"
