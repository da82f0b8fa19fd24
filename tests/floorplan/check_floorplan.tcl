# Floorplan and scan check

set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.tcl"}]
source $config
set start_odb [expr {[info exists ::env(START_ODB)] ? $::env(START_ODB) : "$build_dir/pdn/pdn.odb"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build_dir/place/global.odb"}]
set limits signoff/$design.limits.toml
set failures 0

# Report one check
proc result {name ok detail} {
  global failures
  puts [format "floorplan: %-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# Utilization at the start of placement
# Measured on the grid stage's database, after the scan swap and before placement adds any cell.
puts "floorplan: reading $start_odb"
set start [odb::dbDatabase_create]
odb::read_db $start $start_odb
set start_block [[$start getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set used 0.0
set plain_flops 0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[string match DFF* [$master getName]]} {
    incr plain_flops
  }
}
set core [$start_block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {$used / $core_area}]
lassign $core_utilization_range utilization_min utilization_max
result utilization [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
  [format "%.2f%% of %.1f um2 (range %.0f%% to %.0f%%)" [expr {100 * $utilization}] $core_area \
  [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]
result scan_swap [expr {$plain_flops == 0}] "$plain_flops flops without a scan twin at the start of placement"

# Placed database
puts "floorplan: reading $placed_odb"
set db [odb::dbDatabase_create]
odb::read_db $db $placed_odb
set block [[$db getChip] getBlock]
set tech [$db getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

# Outline
# The die and core must match the frozen sizes to within one database unit, and the core must sit centred in the die.
proc microns {length} {
  global dbu
  return [format %.3f [expr {$length / double($dbu)}]]
}
lassign $die_size die_width die_height
lassign $core_size core_width core_height
set die_ok [expr {abs([$die dx] - round($die_width * $dbu)) <= 1 && abs([$die dy] - round($die_height * $dbu)) <= 1}]
result die_size $die_ok "die [microns [$die dx]] by [microns [$die dy]] um (frozen $die_width by $die_height)"
set core_ok [expr {abs([$core dx] - round($core_width * $dbu)) <= 1 && abs([$core dy] - round($core_height * $dbu)) <= 1}]
result core_size $core_ok "core [microns [$core dx]] by [microns [$core dy]] um (frozen $core_width by $core_height)"
set aspect [expr {[$die dx] / double([$die dy])}]
result die_aspect [expr {abs($aspect - $die_aspect) <= 0.002}] [format "die %.4f to 1 (wanted %s)" $aspect $die_aspect]
set west [expr {[$core xMin] - [$die xMin]}]
set east [expr {[$die xMax] - [$core xMax]}]
set south [expr {[$core yMin] - [$die yMin]}]
set north [expr {[$die yMax] - [$core yMax]}]
result margins [expr {abs($west - $east) <= 1 && abs($south - $north) <= 1}] \
  "west [microns $west], east [microns $east], south [microns $south], north [microns $north] um"

# Legal placement
# Cells stand on rows only after detailed placement, so cells inside a halo count only then.
set row_ys {}
foreach row [$block getRows] {
  dict set row_ys [lindex [$row getOrigin] 1] 1
  set site_width [[$row getSite] getWidth]
}
set row_x [$core xMin]
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    if {![dict exists $row_ys $y] || ($x - $row_x) % $site_width} {
      set legal 0
      break
    }
  }
}
puts "floorplan: cells are [expr {$legal ? "legal" : "not yet legal"}]"

# SRAM position and orientation
# The pairs stand in the middle third of the core, flush with the north and south edges, one above the other.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]]
result sram_count [expr {[llength $srams] == 4}] "[llength $srams] SRAMs"
set tolerance [expr {$dbu / 10}]
set columns {}
foreach inst $srams {
  set box [$inst getBBox]
  set name [$inst getName]
  set north [expr {abs([$box yMax] - [$core yMax]) <= $tolerance}]
  set south [expr {abs([$box yMin] - [$core yMin]) <= $tolerance}]
  set side [expr {$north ? "north" : ($south ? "south" : "")}]
  set middle [expr {[$box xMin] >= [$core xMin] + [$core dx] / 3 && [$box xMax] <= [$core xMax] - [$core dx] / 3}]
  result sram_place [expr {$side ne "" && $middle}] [format "%s at (%.2f %.2f) %s" $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {$side eq "" ? "off both edges" : "on the $side edge"}]]
  if {$side ne ""} {
    dict lappend columns [$box xMin] $side
    set wanted [dict get $sram_orientation $side]
    result sram_orient [expr {[$inst getOrient] eq $wanted}] "$name [$inst getOrient] (wanted $wanted)"
  }

  # Find the side that the signal pins face
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend pin_x $x
    }
  }
  set west [expr {[llength $pin_x] && [tcl::mathfunc::max {*}$pin_x] - [$box xMin] < [$box getDX] / 10}]
  result sram_pins [expr {$west}] "$name signal pins face [expr {$west ? "west" : "away from west"}]"

  # Halo kept clear
  set halo [$inst getHalo]
  lassign $sram_halo halo_x halo_y
  set wanted [list [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]]
  set found [expr {$halo eq "NULL" ? "none" : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
  result halo [expr {$found eq $wanted}] "$name halo $found (wanted $wanted)"
  if {$halo ne "NULL"} {
    set keep_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    lassign $keep_out x0 y0 x1 y1
    set rows 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
        incr rows
      }
    }
    set cells 0
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
        continue
      }
      set other_box [$other getBBox]
      set cx [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
      set cy [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
      if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
        incr cells
      }
    }
    result keep_out [expr {$rows == 0 && (!$legal || $cells == 0)}] "$name: $rows rows and $cells cells inside the halo"
  }
}
dict for {x sides} $columns {
  result sram_pairs [expr {[lsort $sides] eq {north south}}] [format "column at %.2f um holds %s" [expr {$x / double($dbu)}] $sides]
}

# Pin sides
foreach {edge patterns} $pin_edges {
  foreach pattern $patterns {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr count
      set bpin [lindex [$bterm getBPins] 0]
      set box [$bpin getBBox]
      set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
      switch $edge {
        west {set ok [expr {[$box xMin] == [$die xMin]}]}
        east {set ok [expr {[$box xMax] == [$die xMax]}]}
        south {set ok [expr {[$box yMin] == [$die yMin]}]}
        north {
          set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
          set ok [expr {[$box yMax] == [$die yMax] && abs($x - ([$die xMin] + [$die xMax]) / 2.0) <= [$die dx] / 10.0}]
        }
      }
      if {!$ok || $layer ni $pin_layers} {
        lappend wrong "[$bterm getName] on $layer"
      }
    }
    result pins [expr {$count > 0 && [llength $wrong] == 0}] \
      "$pattern: $count on the $edge edge[expr {[llength $wrong] ? ", misplaced [lrange $wrong 0 3]" : ""}]"
  }
}

# Scan chains
# Each chain runs from scan_in through scan input and inverted output pins to scan_out, and every scan flop lies on exactly one.
# Repair may have put buffers or inverters on a link, so a link is followed through them.
proc link_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach link [link_nets $net] {
      if {[lsearch -exact [lmap term [$link getBTerms] {$term getName}] "scan_out\[$chain\]"] >= 0} {
        set ended 1
      }
      foreach iterm [$link getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$ended || $next eq "NULL" || ![dict exists $scan_flops [$next getName]] || [dict get $scan_flops [$next getName]]} {
      break
    }
    dict set scan_flops [$next getName] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  result chain [expr {$ended && $length > 0}] "chain $chain: $length flops[expr {$ended ? "" : ", not closed at scan_out"}]"
  if {$ended} {
    lappend lengths $length
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
result chains [expr {[llength $lengths] == $scan_chains && $unchained == 0}] \
  "[llength $lengths] chains, $unchained scan flops on none"
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
result balance [expr {[llength $lengths] == $scan_chains && $spread <= 1}] "chain lengths differ by $spread"
set enables 0
set scan_enable [link_nets [[$block findBTerm scan_enable] getNet]]
foreach name [dict keys $scan_flops] {
  set inst [$block findInst $name]
  if {[[$inst findITerm SE] getNet] ni $scan_enable} {
    incr enables
  }
}
result scan_enable [expr {$enables == 0}] "$enables scan flops off the scan_enable port"

# Routing layers
# The flow's settings and the database both keep signals within the limits' top layer, and supplies reach their own.
set channel [open $limits]
set text [read $channel]
close $channel
regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach layer [concat $signal_layers $clock_layers $pin_layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend high $layer
  }
}
result layers [expr {[llength $high] == 0}] "settings use [lsort -unique [concat $signal_layers $clock_layers $pin_layers]], top $top_layer"

# Find the highest routing level of a routed wire
# dbWire has no shape list in Tcl, so the wire is decoded, and each point takes the layer of the path that it is on.
proc wire_level {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set level 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]} {
      set level [expr {max($level, [[$decoder getLayer] getRoutingLevel])}]
    }
  }
  return $level
}
set high {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_level $wire] > $top_level} {
    lappend high [$net getName]
  }
}
result signals [expr {[llength $high] == 0}] "[llength $high] signal pins or wires above $top_layer"
set supply_tops {}
foreach name {VDD VSS} {
  set top ""
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [$box getTechLayer]
          if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
            set top $layer
          }
        }
      }
    }
  }
  lappend supply_tops [expr {$top eq "" ? "none" : [$top getName]}]
}
result supplies [expr {[lsort -unique $supply_tops] eq $top_supply_layer && [lindex $supply_layers end] eq $top_supply_layer}] \
  "VDD and VSS reach [join $supply_tops { and }], settings [join $supply_layers { and }], top $top_supply_layer"

if {$failures} {
  puts "floorplan: $failures checks failed"
  exit 1
}
puts "floorplan: every check passed"
