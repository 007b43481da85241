# Procedures shared by the stages after placement

# Technology, cells and macros, with the libraries of several corners
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM

proc read_views {corners} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [concat [lmap master $::macro_masters {string cat $::platform_dir/lef/$master.lef}] $::block_lefs] {
    read_lef $lef
  }

  # The fast SIMPLE libraries are a later release whose XOR and XNOR arcs
  # are grouped otherwise. The timer passes those groups by, at the first
  # timing after the constraints are read, which the strict read would take
  # for a constraint warning.
  suppress_message STA 1212
  suppress_message STA 1122
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
      foreach file {AO_VT_C_nldm_211120.lib.gz INVBUF_VT_C_nldm_220122.lib.gz OA_VT_C_nldm_211120.lib.gz
        SEQ_VT_C_nldm_220123.lib SIMPLE_VT_C_nldm_211120.lib.gz} {
        read_liberty -corner $corner $::library_dir/asap7sc7p5t_[string map [list VT $vt C $corner] $file]
      }
    }
    foreach master $::macro_masters {
      read_liberty -corner $corner $::library_dir/$master.lib
    }
    foreach lib $::block_libs {
      read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
  }
}

# The net of the clock tree below root that drives registers and whose
# driver stands nearest to the point, or root itself if it has no tree
proc nearest_clock_leaf {root x y} {
  set best $root
  set best_distance inf
  set nets [list $root]
  while {$nets ne {}} {
    set following {}
    foreach net $nets {
      set drives_registers 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend following [$output getNet]
            }
          }
        } else {
          set drives_registers 1
        }
      }
      set driver [$net getFirstOutput]
      if {$drives_registers && $driver ne "NULL"} {
        set box [[$driver getInst] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2000.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2000.0 - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    set nets $following
  }
  return $best
}

proc is_physical_only {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]] || [string match {TAPCELL*} [$master getName]]}]
}

# Standard-cell area in um2, without macros, taps and fill
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_physical_only $inst]} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
  }
  return $area
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Share of the cell area in hold buffers, given the instances that stood
# before hold repair, and the share of SLVT cells in the cell count
proc report_cell_shares {hold_names} {
  set cells 0
  set slvt 0
  set area 0.0
  set hold_count 0
  set hold_area 0.0
  # Spare cells serve no function, so the shares are taken without them
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_physical_only $inst] || [string match spare_* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match {*_ASAP7_75t_SL} [$master getName]]} {
      incr slvt
    }
    if {[string match {hold*} [$inst getName]] || ($hold_names ne {} && ![dict exists $hold_names [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]])} {
      incr hold_count
      set hold_area [expr {$hold_area + $size}]
    }
  }
  puts [format "cells: %d, %.1f um2" $cells $area]
  puts [format "hold buffers: %d cells, %.1f um2, %.2f%% of cell area" $hold_count $hold_area [expr {100.0 * $hold_area / $area}]]
  puts [format "slvt cells: %d, %.2f%% of cells" $slvt [expr {100.0 * $slvt / $cells}]]
}

# Clock buffers between a clock gate and its registers
proc clock_buffers_below {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {$nets ne {}} {
    set following {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
          lappend found [$inst getName]
          lappend following [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $following
  }
  return $found
}

# Mean clock arrival at the registers that a clock gate drives
proc gate_arrival {gate corner} {
  set pins {}
  set net [get_nets -of_objects [get_pins [$gate getName]/GCLK]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend pins [get_full_name $pin]
  }
  set sum 0.0
  set count 0
  dict for {pin latency} [dict get [::clock_arrival::sinks clk] $corner] {
    if {[get_full_name $pin] in $pins} {
      set sum [expr {$sum + $latency}]
      incr count
    }
  }
  if {$count == 0} {
    error "no register behind [$gate getName]"
  }
  return [expr {$sum / $count}]
}

# Markers in a report of the detailed router
proc router_markers {report_file} {
  set markers 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    foreach line [split [read $report] \n] {
      if {[string match {violation type:*} [string trim $line]]} {
        incr markers
      }
    }
    close $report
  }
  return $markers
}

# Nets named by the router's markers, and the nets of every macro pin within
# a micron of a marker
proc marker_nets {report_file} {
  set names {}
  set boxes {}
  set report [open $report_file]
  foreach line [split [read $report] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $names} {
        lappend names $name
      }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [lmap value [list [expr {$x1 - 1}] [expr {$y1 - 1}] [expr {$x2 + 1}] [expr {$y2 + 1}]] {ord::microns_to_dbu $value}]
    }
  }
  close $report
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[$pin xMax] >= $x1 && [$pin xMin] <= $x2 && [$pin yMax] >= $y1 && [$pin yMin] <= $y2 && [$net getName] ni $names} {
          lappend names [$net getName]
        }
      }
    }
  }
  return $names
}

# Detailed routing until no marker is left. A call that stops with a few
# markers left is followed by at most two more. The wires of the nets at the
# markers are taken out first, with those of the macro pins beside them,
# since a call that started from the wires, or rerouted only the two nets
# named, left the lane's 3 spacing markers at its macro's pins on M4 (run 8).
proc route_in_detail {report_file} {
  lassign [split $::signal_layers -] bottom_layer top_layer
  set calls 0
  while {$calls == 0 || ([router_markers $report_file] > 0 && $calls < 3)} {
    if {$calls > 0} {
      foreach name [marker_nets $report_file] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          puts "rerouting net $name"
        }
      }
    }
    detailed_route -output_drc $report_file -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
    incr calls
  }
  return $calls
}

# Nets that an earlier stage routed (the top's H-tree) are made special,
# which the routers leave as they are, and made plain again after detailed
# routing
proc hold_prerouted_nets {} {
  set held {}
  if {[info exists ::prerouted_nets]} {
    foreach net [[ord::get_db_block] getNets] {
      foreach pattern $::prerouted_nets {
        if {[string match $pattern [$net getName]]} {
          $net setSpecial
          lappend held $net
          break
        }
      }
    }
    puts "held nets: [llength $held]"
  }
  return $held
}

# Stop on any overflow in the final table of a global route, given the
# router's output
proc check_overflow {report} {
  set overflow {}
  foreach line [split $report \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq {}} {
    error "no overflow figure in the global router's output"
  }
  puts "global route overflow: $overflow"
  if {$overflow > 0} {
    error "global route leaves an overflow of $overflow"
  }
}

# One buffer of its own between a port and the logic, kept from repair
proc keep_port_buffer {port_name cell} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [regexp {^BUF} [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $pins 0] getInst]
  } else {
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer -net_name port_net]
    set buffer [$block findInst [get_full_name $buffer]]
  }
  $buffer setDoNotTouch 1
}
