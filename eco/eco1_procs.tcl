# ECO 1 helpers

# Describe a cell by master and place, and a net by its pins
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

# Record every cell and the pins of every net, to find what a step changed
proc snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [net_pins $net]
  }
  return [list $cells $pins]
}

# Signal pins of a cell by direction, without supplies
proc input_pins {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A register, clock gate or macro ends a cone
proc sequential {inst} {
  return [expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}]
}
proc buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Scan flops by register name, without yosys's type suffix
proc register_map {} {
  set registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
      dict set registers [regsub -all {\\([][])} $base {\1}] $inst
    }
  }
  return $registers
}

# Walk each scan chain from its input through the hold buffers on its links
proc scan_chains {} {
  global scan_chains
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while 1 {
      set found {}
      set queue [list $net]
      while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [loads $current] {
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
          } elseif {[buffer $inst]} {
            lappend queue [output_net $inst]
          }
        }
        foreach bterm [$current getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
          }
        }
      }
      if {[llength $found] != 1} {
        error "chain $chain forks or ends without a scan output after [llength $members] flops"
      }
      if {[lindex $found 0] eq [$block findBTerm "scan_out\[$chain\]"]} {
        break
      }
      set inst [lindex $found 0]
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
    }
    lappend chains $members
  }
  return $chains
}

# Wires of every net whose pins changed or whose cells are new or moved, against a snapshot
proc unroute_changed {snapshot} {
  lassign $snapshot cells pins
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_state $inst]} {
      dict set changed $name 1
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$touched} {
        break
      }
      set touched [dict exists $changed [[$iterm getInst] getName]]
    }
    if {$touched} {
      lappend nets $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $nets
}

# Layers and reserves of the frozen global route
proc routing_setup {} {
  global signal_layers clock_layers
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment M2 0.40
  set_global_routing_layer_adjustment M3 0.25
  set_global_routing_layer_adjustment M4 0.20
  set_global_routing_layer_adjustment M5 0.20
  set_global_routing_layer_adjustment M6 0.15
  set_global_routing_layer_adjustment M7 0.15
}

# Filler masters of the finish stage
proc filler_masters {} {
  global main_vt repair_vt vt_tag
  set fillers {}
  foreach vt [list $main_vt $repair_vt] {
    foreach master {FILLERxp5 FILLER} {
      lappend fillers ${master}_ASAP7_75t_[dict get $vt_tag $vt]
    }
  }
  return $fillers
}

# Place new cells into the fill nearest their targets
# Each cell takes the run of abutting fillers in reach whose free span comes closest to its target, and only the
# fillers under the cell are removed. Every other cell keeps its place, so the legalizer has nothing to move.
proc place_in_fill {targets reach} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set xs [lmap {inst target} $targets {lindex $target 0}]
  set ys [lmap {inst target} $targets {lindex $target 1}]
  set x_low [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
  set x_high [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
  set y_low [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
  set y_high [expr {[tcl::mathfunc::max {*}$ys] + $reach}]

  # Collect the fillers in reach by row
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {$y >= $y_low && $y <= $y_high} {
      dict set rows $y [$row getOrient]
    }
  }
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $x_low || $x > $x_high || ![dict exists $rows $y]} {
      continue
    }
    dict lappend by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }

  # Merge abutting fillers into runs of free span
  set runs {}
  dict for {y fillers} $by_row {
    set run {}
    foreach filler [lsort -integer -index 0 $fillers] {
      if {[llength $run] && [lindex $run 1] == [lindex $filler 0]} {
        lset run 1 [lindex $filler 1]
        lset run 3 end+1 $filler
      } else {
        if {[llength $run]} {
          lappend runs $run
        }
        set run [list [lindex $filler 0] [lindex $filler 1] $y [list $filler]]
      }
    }
    lappend runs $run
  }

  set removed 0
  foreach {inst target} $targets {
    lassign $target target_x target_y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    set best_cost ""
    set index 0
    foreach run $runs {
      lassign $run start end y
      if {$end - $start >= $width && abs($y + $height / 2 - $target_y) <= $reach} {
        set x [expr {min(max($target_x - $width / 2, $start), $end - $width)}]
        set x [expr {$start + ($x - $start) / $site * $site}]
        set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $index $x]
          set best_cost $cost
        }
      }
      incr index
    }
    if {$best eq ""} {
      error "no fill of [expr {$width / double($site)}] sites within $reach of [$inst getName]'s target"
    }
    lassign $best index x
    lassign [lindex $runs $index] start end y fillers

    # Remove the fillers under the cell and split the run around it
    set left {}
    set right {}
    foreach filler $fillers {
      lassign $filler filler_start filler_end filler_inst
      if {$filler_end <= $x} {
        lappend left $filler
      } elseif {$filler_start >= $x + $width} {
        lappend right $filler
      } else {
        odb::dbInst_destroy $filler_inst
        incr removed
      }
    }
    set pieces {}
    if {[llength $left]} {
      lappend pieces [list [lindex $left 0 0] [lindex $left end 1] $y $left]
    }
    if {[llength $right]} {
      lappend pieces [list [lindex $right 0 0] [lindex $right end 1] $y $right]
    }
    set runs [lreplace $runs $index $index {*}$pieces]
    $inst setOrient [dict get $rows $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $removed
}

# Legalize with every start cell locked, so that only new cells could move
proc legalize {new_cells} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $new_cells {
    dict set new $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Fill the gaps with the finish stage's fillers, and count them
proc refill {} {
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  filler_placement [filler_masters]
  global_connect
  check_placement -verbose
  return [expr {[llength [$block getInsts]] - $before}]
}
