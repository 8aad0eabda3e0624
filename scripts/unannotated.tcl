# Drivers without parasitics

# Return the count of unannotated drivers and the names of those whose nets have loads
proc unannotated_drivers {skipped} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set count 0
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name] || $name in $skipped} continue
    incr count
    if {[string first / $name] < 0} {
      set net [get_nets -quiet $name]
    } else {
      set driver [get_pins -quiet $name]
      set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : ""}]
      if {$net eq "NULL"} continue
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  return [list $count $loaded]
}
