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

# Macro table: one row of instance, master, x, y (um) and DEF orientation
proc read_macro_table {path} {
  set rows {}
  set names {}
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields name master x y orient
    if {[llength $fields] != 5 || ![string is double -strict $x] || ![string is double -strict $y]
        || $orient ni {N S E W FN FS FE FW}} {
      close $file
      error "$path:$number: cannot read '$line'"
    }
    if {$name in $names} {
      close $file
      error "$path:$number: $name has two rows"
    }
    lappend names $name
    lappend rows $fields
  }
  close $file
  return $rows
}

# Every hard macro where the level's macro table puts it, FIRM. Every macro
# of the design must have a row and every row a macro. The placed corner
# and orientation must be the row's to the nanometre, so that a value off
# the database grid stops the floorplan instead of being rounded.
proc place_table_macros {path} {
  set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
  set block [ord::get_db_block]
  set rows [read_macro_table $path]
  set listed {}
  foreach row $rows {
    lassign $row name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$path: macro $name is not in the design"
    }
    if {[[$inst getMaster] getName] ne $master} {
      error "$path: macro $name is a [[$inst getMaster] getName], the table gives $master"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation [dict get $orients $orient] -exact
    $inst setPlacementStatus FIRM
    lappend listed $name
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $listed} {
      error "$path: the design has the macro [$inst getName] ([[$inst getMaster] getName]), which the table does not list"
    }
  }

  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach row $rows {
    lassign $row name master x y orient
    set inst [$block findInst $name]
    lassign [$inst getLocation] placed_x placed_y
    set placed_orient [lindex $orients [expr {[lsearch -exact $orients [$inst getOrient]] - 1}]]
    if {abs($placed_x - $x * $dbu) > 0.001 || abs($placed_y - $y * $dbu) > 0.001 || $placed_orient ne $orient} {
      error [format "macro %s placed at (%.3f, %.3f) %s, %s gives (%s, %s) %s" $name \
        [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] $placed_orient $path $x $y $orient]
    }
  }
  puts "floorplan: [llength $rows] macros placed from $path"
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
