# Mean clock arrival at a routed level's own registers, per clock and corner,
# the reference that the level's port delays count from

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set results $::env(RESULTS)
source $flow_dir/helpers.tcl
source $flow_dir/backend.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$design.tcl"}]

read_views {SS FF}
read_db $results/eco.odb
source $platform_dir/setRC.tcl
read_spef $results/eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  puts [format "clock arrival %s: %.1f ps at SS, %.1f ps at FF" $clock \
    [mean_clock_arrival $clock SS] [mean_clock_arrival $clock FF]]
}
