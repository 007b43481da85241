# Layout picture of a saved stage, and congestion maps

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set results $::env(RESULTS)
set stage $::env(STAGE)
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$flow_dir/$design.tcl"}]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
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

# The routing stage's congestion is drawn from a global route of the clock
# tree's database with that stage's layers and adjustment
if {$stage eq "globalroute"} {
  read_def $results/cts.def
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -congestion_iterations 50 -allow_congestion -verbose
  save_image -resolution 0.1 -display_option [list "Heat Maps/Routing Congestion" true] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} $results/globalroute.png
  exit
}

# Where the spare cells stand: the finished layout with every other
# standard cell taken out, in this session only
if {$stage eq "spares"} {
  read_def $results/final.def
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  save_image -resolution 0.1 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $results/spares.png
  exit
}

read_def $results/$stage.def

save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/$stage.png

# The heat map needs a global route in this session, with the layers and
# adjustment of the placement stage
if {$congestion_report && $stage eq "place"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
  global_route -congestion_iterations 2 -allow_congestion
  save_image -resolution 0.1 -display_option [list "Heat Maps/Routing Congestion" true] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $results/congestion.png
}
