# Damages a placed front end in several ways and expects the layout checks to
# name each one
set flow_dir [file normalize [file join [file dirname [info script]] ../../../flow]]
set design pcc_frontend
source $flow_dir/helpers.tcl
source $flow_dir/checks.tcl
source $flow_dir/$design.tcl
source $flow_dir/views.tcl
read_db $::env(RESULTS)/place.odb

# A constraint file without a clock and with a port that does not exist
read_sdc_strictly [file join [file dirname [info script]] unclocked.sdc]

# Bank 1 dropped onto bank 0 and left unfixed
set banks [sort_by_name [find_macros_of fakeram_256x128]]
set first [lindex $banks 0]
set second [lindex $banks 1]
lassign [$first getOrigin] x y
$second setPlacementStatus PLACED
$second setOrigin [expr {$x + 1001}] [expr {$y + 3}]

# One cell's ground pin taken off its net
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
        $iterm disconnect
        break
      }
    }
    break
  }
}

check_constrained
check_macros
check_supplies

set expected {
  "constraints: * reads with warnings"
  "constraints: unconstrained endpoints*"
  "macro * is not fixed"
  "macro * lies outside the core"
  "macros * overlap"
  "supplies: 1 supply pins on no net"
}
set missing 0
foreach pattern $expected {
  if {[lsearch -glob $layout_failures $pattern] < 0} {
    puts "not caught: $pattern"
    incr missing
  }
}
puts "caught: [join $layout_failures {; }]"
if {$missing > 0} {
  error "$missing damages were not caught"
}
puts "layout checks fail on every damage, as they must"
