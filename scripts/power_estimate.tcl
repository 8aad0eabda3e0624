# Power estimate of any stage's database on the workload's activity, one row per instance
#
# The activity file is the one that a sign-off run writes for its workload (activity/activity.tcl in its out folder).
# Its names belong to that run's netlist, and the names of the cells that the flow adds (hold, repair and clock
# buffers) change from run to run, so only the outputs of registers and macros and the input ports take its figures;
# OpenSTA propagates them through the logic and the clocks give the clock network's. The estimate is for comparing
# stages and changes; sign-off's own power figure stays the measure.
#
# Environment: POWER_DB (database), POWER_ACTIVITY (activity file), POWER_TABLE (output table), POWER_PARASITICS
# (placement, or a SPEF file), MACRO_LIBS_TT, FUNC_SDC, PLATFORM_DIR.

source flow/libraries.tcl

proc estimate_fail {message} {
  puts "power_estimate: FAIL $message"
  exit 1
}

foreach variable {POWER_DB POWER_ACTIVITY POWER_TABLE POWER_PARASITICS MACRO_LIBS_TT FUNC_SDC} {
  if {![info exists ::env($variable)]} {
    estimate_fail "$variable is not set"
  }
}
foreach file [list $::env(POWER_DB) $::env(POWER_ACTIVITY) $::env(FUNC_SDC)] {
  if {![file exists $file]} {
    estimate_fail "missing $file"
  }
}

define_corners tt
read_corner tt TT $::env(MACRO_LIBS_TT)
read_db $::env(POWER_DB)
read_sdc $::env(FUNC_SDC)
if {$::env(POWER_PARASITICS) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {[file exists $::env(POWER_PARASITICS)]} {
  read_spef $::env(POWER_PARASITICS)
} else {
  estimate_fail "POWER_PARASITICS is neither placement nor a file: $::env(POWER_PARASITICS)"
}

# Read the activity figures without the file's own loop, which sets every pin by name
set activity_count 0
set input [open $::env(POWER_ACTIVITY)]
while {[gets $input line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    set activity([string map {\\ {}} $name]) [list $density $duty]
    incr activity_count
  }
}
close $input
if {$activity_count == 0} {
  estimate_fail "no activity figures in $::env(POWER_ACTIVITY)"
}

# Set the outputs of registers and macros and the input ports; with POWER_ANNOTATE=all, every pin of a cell that
# synthesis named, for an activity file of a run with the same synthesized netlist
set annotate_all [expr {[info exists ::env(POWER_ANNOTATE)] && $::env(POWER_ANNOTATE) eq "all"}]
set flow_names {^(hold|place|rebuffer|split|wire|input|output|load_slew|max_length|clone|clkbuf|clkload|tap_clkbuf|tap_repeat|port_trim|sram_clkbuf|port_clkbuf|delay|cts|scan_)}
set set_pins 0
set missing_pins 0
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set register [expr {[$master isBlock] || [regexp {^(S?DF|DHL|DLL|ASYNC_DFF)} [$master getName]]}]
  if {$register} {
    set pins [get_pins -of_objects $inst -filter "direction == output"]
  } elseif {$annotate_all && ![regexp $flow_names [get_full_name $inst]]} {
    set pins [get_pins -of_objects $inst]
  } else {
    continue
  }
  foreach pin $pins {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
      sta::set_power_pin_activity $pin {*}$activity($name)
      incr set_pins
    } else {
      incr missing_pins
    }
  }
}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} continue
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists activity($name)]} {
    sta::set_power_input_port_activity $port {*}$activity($name)
  }
}
puts "power_estimate: activity set on $set_pins pins, $missing_pins without a figure"

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set figures [sta::instance_power $inst [sta::cmd_scene]]
  set total [expr {$total + [lindex $figures 3]}]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$figures] \t]
}
close $table
puts [format "power_estimate: %.3f mW in all cells and macros of %s" [expr {$total * 1e3}] $::env(POWER_DB)]
