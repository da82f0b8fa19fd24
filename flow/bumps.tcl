# Supply bumps as power sources

# The chip's bumps stand on a 50 um grid for each rail, with VSS half a pitch from VDD in both directions.
# The block's origin is taken to lie on the grid, with the first VDD bump half a pitch in from it.
# Each bump feeds its rail through a 16 um pad, so it becomes the points of that rail's M9 straps under the pad.
source flow/config.tcl
set odb $::env(BUMP_ODB)
set toml $::env(BUMP_TOML)
set pitch 50.0
set pad 16.0
set step 4.0
set first(VDD) [expr {$pitch / 2}]
set first(VSS) $pitch
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set top [lindex $supply_layers end]

# Collect each rail's straps on the top layer
foreach net {VDD VSS} {
  set straps($net) {}
  if {[$block findNet $net] eq "NULL"} {
    error "no $net net in $odb"
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $top} continue
      lappend straps($net) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {![llength $straps($net)]} {
    error "no $top straps on $net in $odb"
  }
}

# Place the points of each bump
# Points run along the middle of every strap under the pad, 4 um apart, and stay on the strap.
foreach net {VDD VSS} {
  set points($net) {}
  set bumps($net) 0
  for {set x $first($net)} {$x < $die_width} {set x [expr {$x + $pitch}]} {
    for {set y $first($net)} {$y < $die_height} {set y [expr {$y + $pitch}]} {
      set found 0
      foreach strap $straps($net) {
        lassign $strap left right bottom upper
        set middle [expr {($left + $right) / 2}]
        if {$middle < $x - $pad / 2 || $middle > $x + $pad / 2} continue
        for {set offset [expr {-$pad / 2}]} {$offset <= $pad / 2} {set offset [expr {$offset + $step}]} {
          set point_y [expr {$y + $offset}]
          if {$point_y < $bottom || $point_y > $upper} continue
          lappend points($net) [format {["%s", %.3f, %.3f]} $top $middle $point_y]
          set found 1
        }
      }
      incr bumps($net) $found
    }
  }
  puts "bumps: $net has $bumps($net) bumps and [llength $points($net)] points"
  if {!$bumps($net)} {
    error "no $net bump lands on the block"
  }
}

# Write the power table in place of the old one
set channel [open $toml]
set text [read $channel]
close $channel
set begin "# Power sources, written by flow/bumps.tcl from the power grid: do not edit by hand"
set end "# End of the power sources"
set table "$begin\n\[power\]\nworkload = \"+test=workload +vectors=tb/vectors\"\n"
foreach net {VDD VSS} {
  append table "sources.$net = \[\n  [join $points($net) ",\n  "],\n\]\n"
}
append table $end
set start [string first $begin $text]
if {$start < 0} {
  set text "[string trimright $text]\n\n$table\n"
} else {
  set stop [expr {[string first $end $text] + [string length $end]}]
  set text "[string range $text 0 [expr {$start - 1}]]$table[string range $text $stop end]"
}
set channel [open $toml w]
puts -nonewline $channel $text
close $channel
puts "bumps: wrote the power sources into $toml"
