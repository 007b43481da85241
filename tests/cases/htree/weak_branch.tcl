# A tree whose lane 2 branch driver is cut down to BUFx2, for the tap spread check

set flow_dir [file normalize [file join [file dirname [info script]] .. .. .. flow]]
source $flow_dir/pcc_top.tcl
source $flow_dir/views.tcl

read_db $::env(DATABASE)
set driver [[ord::get_db_block] findInst htree_lane2]
if {$driver eq "NULL"} {
  error "no htree_lane2 in $::env(DATABASE)"
}
$driver setDoNotTouch 0
$driver swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
write_db $::env(OUTPUT)
