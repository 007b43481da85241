# Swap every flop for its scan twin, with the same drive and Vt. SE goes to
# scan_en, and SI is looped to the flop's own QN until the chains are
# stitched after global placement, so that no tie net pulls the placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan swap: [$inst getName] ($master_name) has no scan twin"
    }
    # swapMaster refuses a master with more pins, so the flop is made anew
    # under its own name
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master_name]} {
    lappend others "[$inst getName] ($master_name)"
  }
}

if {$others ne {}} {
  error "scan swap: [llength $others] registers have no scan twin, such as [lrange $others 0 4]"
}
global_connect
puts "scan swap: $swapped flops now SDFH"
