# Floorplan

source flow/setup.tcl

# Read the netlist
read_lef $tech_lef
foreach vt [list $main_vt $repair_vt] {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef
}
read_lef $sram_lef
read_verilog $build_dir/synth/netlist.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set library [[ord::get_db] findLib asap7sc7p5t_28_[dict get $vt_tag $main_vt]_1x_220121a]

# Count the area that placement starts with
# Flops are counted as their scan twins, because the scan stage swaps them before placement.
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$library findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set sram_area [expr {$sram_area / $dbu / $dbu}]
puts [format "floorplan: %.1f um2 of cells and %.1f um2 of SRAM" $cell_area $sram_area]

# Lay out the outline frozen with the RTL
# The die and the core are fixed figures, so a later netlist change shows as a change of utilization and not as a new outline.
set site [$library findSite asap7sc7p5t]
lassign $die_size die_width die_height
lassign $core_size core_width core_height
set margin_x [expr {($die_width - $core_width) / 2.0}]
set margin_y [expr {($die_height - $core_height) / 2.0}]
puts [format "floorplan: die %.3f by %.3f um, core %.3f by %.3f um, %.1f%% of the core filled at the start" \
  $die_width $die_height $core_width $core_height [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
puts [format "floorplan: core %.3f by %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# Place the SRAMs
# The banks stand in two pairs in the middle of the core, one pair against each of the north and south edges.
# Every SRAM pin is on its west edge, so each faces the first pass, and the channel between the pairs stays open for the 4x4 path.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
# The gap inside a pair gives the east SRAM's pins room to escape and to take their hold buffers.
set pair_gap 6.0
set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set west_x [expr {$middle - $pair_gap / 2 - $sram_width}]
set east_x [expr {$middle + $pair_gap / 2}]
set north_y [expr {[$core yMax] / double($dbu) - $sram_height}]
set south_y [expr {[$core yMin] / double($dbu)}]
foreach inst $srams x [list $west_x $east_x $west_x $east_x] side {north north south south} {
  set y [expr {$side eq "north" ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $sram_orientation $side]

  # Step a north SRAM down by whole M4 tracks if snapping its pins to them lifted it out of the core
  $inst setPlacementStatus PLACED
  while {[[$inst getBBox] yMax] > [$core yMax]} {
    $inst setLocation [[$inst getBBox] xMin] [expr {[[$inst getBBox] yMin] - $pitch}]
  }
  $inst setPlacementStatus FIRM

  # Keep cells off the SRAM edges
  lassign $sram_halo halo_x halo_y
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

# Place pins along an edge, evenly between two fractions of its length
# place_pin snaps each pin to a track of its layer.
proc place_edge_pins {names edge from to} {
  global block dbu pin_layers
  set die [$block getDieArea]
  set pins {}
  foreach pattern $names {
    foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
      if {[string match $pattern $bterm] && $bterm ni $pins} {
        lappend pins $bterm
      }
    }
  }
  set vertical [expr {$edge in {west east}}]
  set length [expr {($vertical ? [$die dy] : [$die dx]) / double($dbu)}]
  set layer [lindex $pin_layers [expr {$vertical ? 0 : 1}]]
  set size [expr {$vertical ? {0.3 0.024} : {0.024 0.3}}]
  set step [expr {($to - $from) * $length / max(1, [llength $pins] - 1)}]
  set position [expr {$from * $length}]
  foreach pin $pins {
    switch $edge {
      west {set location [list 0 $position]}
      east {set location [list [expr {[$die xMax] / double($dbu)}] $position]}
      south {set location [list $position 0]}
      north {set location [list $position [expr {[$die yMax] / double($dbu)}]]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
  return [llength $pins]
}

# Place the ports by edge
puts "floorplan: [place_edge_pins [dict get $pin_edges west] west 0.1 0.9] pins on the west edge"
puts "floorplan: [place_edge_pins [dict get $pin_edges east] east 0.2 0.8] pins on the east edge"
puts "floorplan: [place_edge_pins [dict get $pin_edges north] north 0.47 0.53] pins on the north edge"

# Spread the scan pins in chain order, each chain's pair under its strip of the core
set count [place_edge_pins scan_enable south 0.5 0.5]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set center [expr {($chain + 0.5) / $scan_chains}]
  set pair [list "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"]
  incr count [place_edge_pins $pair south [expr {$center - 0.01}] [expr {$center + 0.01}]]
}
puts "floorplan: $count pins on the south edge"

# Insert taps
# Rows are cut inside each SRAM halo, so the halo is a hard keep-out.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

save_stage floorplan floorplan.odb
report_stage floorplan/report
