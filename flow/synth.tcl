# Synthesis of cxl_ll
yosys -import

set top $::env(DESIGN_TOP)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Slow corner cells, LVT first
proc vt_libs {lib_dir vt} {
  set libs [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib*]
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  return $libs
}
set cell_libs [concat [vt_libs $lib_dir LVT] [vt_libs $lib_dir RVT] [vt_libs $lib_dir SLVT]]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs $::env(MACRO_LIBS)

# Cells without a scan twin, and the kit's congested small cells
set dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs
foreach lib $macro_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL, with the macros as the black boxes of their Liberty
set macros {}
foreach lib $macro_libs {
  set handle [open $lib]
  regexp {cell\s*\(\s*"?(\w+)"?\s*\)} [read $handle] -> cell
  close $handle
  lappend macros $cell
}
read_slang --top $top --keep-hierarchy --ignore-assertions {*}[concat {*}[lmap cell $macros { list --blackboxed-module $cell }]] {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Keep the instantiated cells: clock gates, clock muxes, clock buffers and macros
setattr -set keep 1 {t:*_ASAP7_75t_*}
foreach cell $macros {
  setattr -set keep 1 t:$cell
}

# Elaborate and optimize per module
synth -top $top -noabc -run :fine
synth -top $top -noabc -run fine:check
opt -purge

# Name each flip-flop after the register it holds
yosys rename -wire -suffix _reg {t:$_*FF*}

# Map flip-flops and logic
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Map the logic for the clock period
set constraints $report_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
# ABC picks mostly RVT when offered it, among cells of equal area, so
# it maps to LVT and SLVT only; RVT is left to power recovery in the layout.
set map_args {}
foreach lib [concat [vt_libs $lib_dir LVT] [vt_libs $lib_dir SLVT]] {
  lappend map_args -liberty $lib
}
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
abc {*}$map_args {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PERIOD_PS)
opt_clean -purge

# Report cells per module before flattening
tee -q -o $report_dir/synth_units.txt stat {*}$stat_args
set handle [open $report_dir/synth_units.txt]
set in_hierarchy 0
foreach line [split [read $handle] "\n"] {
  if {[string match "*=== design hierarchy ===*" $line]} {
    set in_hierarchy 1
  } elseif {$in_hierarchy && [regexp {^\s+(\d+)\s+\S+\s+\S+?\$\S+?\.(\S+)$} $line -> count unit] && $count >= 20} {
    puts [format "synth: %-28s %6d cells" $unit $count]
  } elseif {$in_hierarchy && [regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count unit] && $unit eq $top} {
    puts [format "synth: %-28s %6d cells" "$unit in all" $count]
  } elseif {$in_hierarchy && [string match "*wires*" $line]} {
    break
  }
}
close $handle

# Flatten and clean up
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$stat_args

# Count threshold-voltage flavors
set counts [dict create LVT 0 RVT 0 SLVT 0]
set handle [open $report_dir/synth_stat.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count flavor]} {
    dict incr counts [dict get {L LVT R RVT SL SLVT} $flavor] $count
  }
}
close $handle
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavor count} $counts {
  puts [format "synth: %-4s %6d cells (%.1f%%)" $flavor $count [expr {100.0 * $count / $total}]]
}
if {[dict get $counts SLVT] > 0.35 * $total} {
  error "SLVT cells exceed 35% of all cells"
}

# Write the netlist
write_verilog -noexpr -noattr -nohex -nodec $::env(SYNTH_NETLIST)
