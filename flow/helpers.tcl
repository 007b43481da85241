# Small helpers shared by the stages

proc find_macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {$found eq {}} {
    error "no instance of $master_name in the netlist"
  }
  return $found
}

# Instances in name order, bank10 after bank9
proc sort_by_name {insts} {
  set pairs {}
  foreach inst $insts {
    lappend pairs [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $pairs] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# Macro pins are on M4, whose tracks lie at 12 nm plus a multiple of 48 nm.
# The origin is kept on a multiple of 48 nm, which puts every pin of the
# fakeram views on a track, and moved inwards if rounding left the core.
proc place_snapped {inst x y orient} {
  set pitch 0.048
  set core [ord::get_db_core]
  lassign [macro_size $inst] width height
  set y [expr {round($y / $pitch) * $pitch}]
  if {$y < [$core yMin] / 1000.0} {
    set y [expr {$y + $pitch}]
  }
  if {$y + $height > [$core yMax] / 1000.0} {
    set y [expr {$y - $pitch}]
  }
  set x [expr {round($x * 1000.0) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# The clock gate in front of a macro's clock pin
proc macro_clock_gate {inst} {
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "[$inst getName]: clock pin not driven"
  }
  set gate [[$net getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]: clock pin driven by [[$gate getMaster] getName], not a clock gate"
  }
  return $gate
}

# Each macro's clock gate beside its clock pin, just outside the halo, for
# detailed placement to legalize
proc place_macro_gates {masters halo} {
  foreach master $masters {
    foreach inst [find_macros_of $master] {
      set gate [macro_clock_gate $inst]
      set pin [[$inst findITerm clk] getBBox]
      set box [$inst getBBox]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set gate_width [[$gate getMaster] getWidth]
      set gap [expr {round(($halo + 0.2) * 1000)}]
      if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
        set x [expr {[$box xMin] - $gap - $gate_width}]
      } else {
        set x [expr {[$box xMax] + $gap}]
      }
      $gate setLocation $x $pin_y
      $gate setPlacementStatus PLACED
      puts [format "clock gate %s beside %s/clk at (%.2f, %.2f)" [$gate getName] [$inst getName] [expr {$x / 1000.0}] [expr {$pin_y / 1000.0}]]
    }
  }
}

# Clock port behind a pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return {}
    }
    set net [$next getNet]
  }
  return {}
}

# Cells from a synchronizer's first stage to its second: the inverters and
# buffers between them, then the second stage, or nothing if none is found
proc synchronizer_path {flop} {
  set passed {}
  set nets [list [[$flop findITerm QN] getNet]]
  for {set level 0} {$level < 16 && $nets ne {}} {incr level} {
    set following {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        set pin [[$load getMTerm] getName]
        if {$pin eq "D" && [string match SDFH* $master]} {
          return [concat $passed [list $inst]]
        }
        if {$pin eq "A" && [regexp {^(INV|BUF|HB)} $master]} {
          lappend passed $inst
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend following $output
          }
        }
      }
    }
    set nets $following
  }
  return {}
}

proc names_of_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc write_stage {results stage} {
  write_db $results/$stage.odb
  write_def $results/$stage.def
}
