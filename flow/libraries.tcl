# Cell and macro libraries

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read the technology, the cells of three flavors and the macros
proc read_layouts {} {
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# Read the Liberty of one corner: SS or FF cells, the SRAMs' only view and the PCS
proc read_corner {corner kit_corner macro_libs} {
  global lib_dir
  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${kit_corner}_nldm_*.lib*] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}
