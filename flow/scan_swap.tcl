# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the flip-flops that have a scan twin
set swaps {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> edge size flavor]} {
    lappend swaps $inst [$db findMaster SDF${edge}x${size}_ASAP7_75t_${flavor}]
  } elseif {[regexp {^DFF} $master]} {
    lappend kept [$inst getName]
  }
}

# Replace each by its twin under the same name, with SE on scan_en and SI left for the chains
foreach {inst twin} $swaps {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
}

puts "scan_swap: [expr {[llength $swaps] / 2}] flip-flops swapped for scan twins"
puts "scan_swap: [llength $kept] flip-flops without a twin left as they are"
foreach name $kept {
  puts "scan_swap:   $name"
}
