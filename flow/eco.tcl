# Post-route repair

source flow/setup.tcl
source flow/timing.tcl
source flow/extracted.tcl
source flow/chains.tcl
set ::clock_tree_built 1
set out $build_dir/eco
open_routed $build_dir/route/routed.odb
read_extracted $out/routed.spef func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Keep the global route's reserves for the nets that are routed again
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# Describe a cell by master and place, and a net by its pins
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

# Record the routed cells and nets
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [net_pins $net]
}
puts "eco: recorded [dict size $cells] cells and [dict size $pins] nets"

# Repair on the extracted wires
# Every net keeps its extracted parasitics until a repair changes it. repair_design then estimates it by a Steiner tree,
# because on a routed database it stops on the global routes of nets within one gcell (RSZ-0074). repair_timing goes back
# to incremental global routes by itself while every net is still routed, which served for sizing and hold buffers.
global_route -start_incremental
est::set_parasitics_src placement
unset_dont_use [get_lib_cells *_SL]

# Fold buffer chains on paths near the setup limit
# Folding a chain takes buffers out of the far loads' paths, so a path that ran through one chain may then run through
# another, which the next round folds. The margin is wider than the repair's, because run 15's sizing, judged on
# estimated wires for the nets it changed, came out 42 ps worse once those nets were routed and extracted.
set fold_margin 20
for {set round 1} {$round <= 3} {incr round} {
  set chains [buffer_chains $fold_margin]
  if {[llength $chains] == 0} {
    break
  }
  foreach chain $chains {
    set nets [fold_chain $chain]
    puts "eco: round $round folded a chain of [llength $chain] buffers, [lindex $chain 0] to [lindex $chain end], changing [llength $nets] nets"
  }
}
report_extracted "after folding buffer chains"

# Repair slew, capacitance and fanout
# The routes of repaired nets will differ a little from their global routes, so 5% is kept in hand.
report_extracted "before repair_design"
repair_design -slew_margin 5 -cap_margin 5

# Repair setup at SS
# Setup is repaired to 15 ps by sizing, pin swaps and Vt alone, so that no slew buffer is taken out again and each change stays
# within its cell. Hold repair may then take no path below 10 ps. The changed nets are judged on estimated wires, which
# read too well on the second pass's multiplier paths: run 23's repair to 5 ps read +6.4 ps there and -0.4 ps once
# extracted, and run 24's +8.8 ps came out -2.3 ps.
set setup_margin 15
set hold_setup_margin 10
report_extracted "before setup repair"
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning

# Repair hold in both modes
# The enable is left free so that shift paths get hold buffers too, and its own setup is left out as in the earlier stages.
report_extracted "before hold repair"
unset_case_analysis [get_ports scan_enable]
set_false_path -setup -from [get_ports scan_enable]
repair_timing -hold -hold_margin 5 -setup_margin $hold_setup_margin
unset_path_exceptions -setup -from [get_ports scan_enable]
set_case_analysis 0 [get_ports scan_enable]
report_extracted "after repair, before legalizing"
check_slvt eco

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} {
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

# Count the changes
set added 0
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
    dict set changed $name 1
  } elseif {[dict get $cells $name] ne [cell_state $inst]} {
    dict set changed $name 1
  }
}
set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, [expr {[dict size $changed] - $added}] resized or moved, $removed removed"

# Remove the wires of every net whose pins changed or moved
# The resizer already removes them from the nets that it changes, so this catches the nets of cells that legalizing moved.
set unrouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  set moved [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$moved} {
      break
    }
    set moved [dict exists $changed [[$iterm getInst] getName]]
  }
  if {$moved} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "eco: $open nets to route again, $unrouted of them unrouted here"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $out/congestion.rpt

save_stage eco repaired.odb
