# Technology, cells and macros at one corner, the slow one unless CORNER says

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach master $macro_masters {
  read_liberty $library_dir/$master.lib
}
foreach lib $block_libs {
  read_liberty [string map [list CORNER $corner] $lib]
}
