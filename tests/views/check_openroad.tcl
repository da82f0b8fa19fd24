# Hand-off LEF and Liberty in OpenROAD

source flow/config.tcl
source tests/views/ports.tcl
set views $::env(VIEWS_DIR)
set ports [rtl_ports $top_rtl]
puts "views: [dict size $ports] port bits in $top_rtl"

# Read the abstract over the kit's technology
read_lef $tech_lef
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "views: FAIL no macro $design in $views/$design.lef"
  exit 1
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Check the outline
if {[$master getType] ne "BLOCK"} {
  fail views "$design is of class [$master getType], not BLOCK"
}
lassign $die_size die_width die_height
if {$width != round($die_width * $units) || $height != round($die_height * $units)} {
  fail views "$design is [expr {double($width) / $units}] by [expr {double($height) / $units}] um, not $die_width by $die_height"
}

# Edge that a port belongs on
proc port_edge {name} {
  global pin_edges
  set bus [regsub {\[\d+\]$} $name ""]
  foreach {edge patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name] || [string match $pattern $bus]} {
        return $edge
      }
    }
  }
  return ""
}

# Whether a box touches an edge of the outline
proc on_edge {box edge} {
  global width height
  switch $edge {
    west { return [expr {[$box xMin] == 0}] }
    east { return [expr {[$box xMax] == $width}] }
    south { return [expr {[$box yMin] == 0}] }
    north { return [expr {[$box yMax] == $height}] }
  }
  return 0
}

# Check each port's pin, edge and layer
set checked 0
dict for {name direction} $ports {
  set term [$master findMTerm $name]
  if {$term eq "NULL"} {
    fail views "the LEF has no pin $name"
    continue
  }
  if {[string tolower [$term getIoType]] ne $direction} {
    fail views "pin $name is [$term getIoType], the RTL port is $direction"
  }
  set edge [port_edge $name]
  if {$edge eq ""} {
    fail views "no edge is planned for $name"
    continue
  }
  set placed 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} {
        fail views "pin $name has a shape on $layer, outside $pin_layers"
      } elseif {[on_edge $box $edge]} {
        set placed 1
      }
    }
  }
  if {!$placed} {
    fail views "pin $name has no shape on the $edge edge"
  }
  incr checked
}
puts "views: $checked signal pins on their edges and layers"

# Check that the LEF adds no signal pin
foreach term [$master getMTerms] {
  if {[$term getSigType] eq "SIGNAL" && ![dict exists $ports [$term getName]]} {
    fail views "the LEF has a pin [$term getName] that the RTL does not"
  }
}

# Check the supply pins
set supply_top [lindex $supply_layers end]
foreach {net type} {VDD POWER VSS GROUND} {
  set term [$master findMTerm $net]
  if {$term eq "NULL" || [$term getSigType] ne $type} {
    fail views "no $type pin $net"
    continue
  }
  set layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {$supply_top ni $layers} {
    fail views "supply pin $net has no shape on $supply_top"
  }
}

# Check that every signal layer is obstructed over the whole outline
set covered {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covered} {
    fail views "no obstruction covers the outline on $layer"
  }
}
puts "views: obstructions cover [lsort -unique $covered]"

# Read each timing model
foreach corner {SS FF} {
  set lib $views/${design}_$corner.lib
  if {[catch {read_liberty $lib} message]} {
    fail views "OpenROAD cannot read $lib: $message"
    continue
  }
  set library [sta::find_liberty ${design}_$corner]
  if {$library eq "NULL"} {
    fail views "$lib holds no library ${design}_$corner"
    continue
  }
  set cell [$library find_liberty_cell $design]
  if {$cell eq "NULL"} {
    fail views "$lib holds no cell $design"
    continue
  }

  # Gather the arcs by port and role
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set to [$arc_set to]
    if {$to ne "NULL"} {
      dict lappend arcs [$to name] [$arc_set role]
    }
  }

  # Check every port and its arcs
  if {![get_property [$cell find_liberty_port core_clk] is_clock]} {
    fail views "$corner model does not take core_clk as a clock"
  }
  set found 0
  dict for {name direction} $ports {
    set port [$cell find_liberty_port $name]
    if {$port eq "NULL"} {
      fail views "$corner model has no port $name"
      continue
    }
    if {[get_property $port direction] ne $direction} {
      fail views "$corner model port $name is [get_property $port direction], the RTL port is $direction"
    }
    set roles [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    if {$direction eq "input" && $name ni $unclocked_inputs} {
      foreach role {setup hold} {
        if {$role ni $roles} {
          fail views "$corner model has no $role arc at $name"
        }
      }
    } elseif {$direction eq "output" && "Reg Clk to Q" ni $roles} {
      fail views "$corner model has no clock-to-output arc at $name"
    }
    incr found
  }
  puts "views: $corner model read, $found ports checked"
}

if {$failures} {
  puts "views: $failures failures in OpenROAD"
  exit 1
}
puts "views: the LEF and both timing models pass in OpenROAD"
