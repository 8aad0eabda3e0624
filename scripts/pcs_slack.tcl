# Worst setup and hold slack at the PCS transmit and receive pins of the final design, for exit criterion (a)
#
# Reads the final database, one corner's Liberty files, that corner's parasitics from a sign-off run and one mode's
# constraints, and writes one line a pin group and check. Transmit pins are the PCS inputs tx_beat, tx_valid and
# tx_first, whose setup and hold the PCS views check; receive pins are its outputs rx_beat, rx_valid, rx_first and
# link_up, whose paths end at the block's registers. This is a figure, not a check: sign-off judges slack.
#
# Environment: PCS_SLACK_DB, PCS_SLACK_CORNER (SS or FF), PCS_SLACK_SPEF, PCS_SLACK_SDC, PCS_SLACK_MODE, PCS_SLACK_OUT

source flow/libraries.tcl
set corner $::env(PCS_SLACK_CORNER)
set macro_libs [expr {$corner eq "SS" ? $::env(MACRO_LIBS) : $::env(MACRO_LIBS_FF)}]
define_corners [string tolower $corner]
read_corner [string tolower $corner] $corner $macro_libs
read_db $::env(PCS_SLACK_DB)
read_spef $::env(PCS_SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PCS_SLACK_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(PCS_SLACK_OUT) a]
set groups [dict create \
  transmit [list -to [get_pins {u_pcs/tx_beat[*] u_pcs/tx_valid u_pcs/tx_first}]] \
  receive [list -through [get_pins {u_pcs/rx_beat[*] u_pcs/rx_valid u_pcs/rx_first u_pcs/link_up}]]]
dict for {group selection} $groups {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      puts $out [format "%-6s %-5s %-8s %-5s no timed path" $::env(PCS_SLACK_MODE) $corner $group $check]
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack] * 1.0}]
    set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $out [format "%-6s %-5s %-8s %-5s %8.1f ps  %s -> %s" $::env(PCS_SLACK_MODE) $corner $group $check $slack {*}$ends]
  }
}
close $out
