# Post-route repair

source flow/setup.tcl
source flow/timing.tcl
source flow/extracted.tcl
source flow/chains.tcl
source flow/clock_tree.tcl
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

# Bring the fine gates into the leaf buffers' window on extracted wires
# The tree stage balances the leaf level on estimated wires, and run 28's routed tree still left 17 fine gates up to
# 10.5 ps outside the window of the flops on leaf buffers that the clock report wants, most of them late at both
# corners: four ICGx8DC on one BUFx12 and line buffer gates behind the tree stage's BUFx2 pads. Each gate outside the
# window, shrunk by a margin, tries one size step of its own drive and then of the tree buffer that drives its clock
# pin, each first towards the side it misses on and then the other way, and last that buffer's threshold voltage
# towards its side (RVT slower, SLVT faster), which keeps its input pin. A size alone is no sure step: on run 28's tree
# a BUFx24 stepped down to BUFx16f brought its early gate 2.7 ps earlier still, and a BUFx12 stepped down to BUFx10
# brought three late gates 3.9 ps earlier, because a smaller input pin speeds the net above. The gates themselves keep
# their LVT masters, by which the clock report knows them. Sizing keeps every net's routed wire, so each
# change is timed on the extracted parasitics with only the pin loads changed; the post-route repair below then sees
# the new clock, and the nets of the resized cells are routed again with the rest. A BUFx2 ahead of an early gate is
# left to the tree stage: here it replaces the extracted parasitics of the gate's net with an estimate, which moved
# that net's other loads by 6 ps and stayed after the BUFx2 was taken out again.
# Changes are judged one at a time. Besides the tree stage's judge, a change stays only where the gates' total distance
# outside the window shrinks, no more gates lie outside it, and the spread of all flops, fine gates' and leaf buffers'
# alike, grows by at most 0.5 ps at either corner. Judged together, run 28's changes kept 9 driver steps whose larger
# input pins slowed the nets above them and moved the window's late edge out by 3.7 ps at SS.
set window_margin 1.0
set window_update {report_worst_slack -max > /dev/null}
set gate_sizes {ICGx4DC ICGx8DC}
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

# Routed wires already give up to 47 ps at some fine gates' clock pins at SS, above the tree stage's bound, so a change
# here may leave transitions up to 50 ps, which keeps 10 ps below the clock report's limit.
set tree_slew_bound 50.0

# Next threshold voltage towards a side, or nothing: RVT is the slowest, SLVT the fastest
proc vt_step {master slower} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return ""
  }
  set flavours {R L SL}
  set index [expr {[lsearch -exact $flavours $vt] + ($slower ? -1 : 1)}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  return $stem[lindex $flavours $index]
}

# Next master towards a side in a list of sizes, or nothing
proc size_step {master sizes slower} {
  if {![regexp {^(.+)(_ASAP7_75t_L)$} $master -> size suffix]} {
    return ""
  }
  set index [lsearch -exact $sizes $size]
  if {$index < 0} {
    return ""
  }
  set index [expr {$slower ? $index - 1 : $index + 1}]
  if {$index < 0 || $index >= [llength $sizes]} {
    return ""
  }
  return [lindex $sizes $index]$suffix
}

# Fine gates outside the window
proc window_misses {extents} {
  set window [dict get $extents leaf]
  return [lmap {gate extent} $extents {expr {$gate ne "leaf" && ![string match "net *" $gate] && [lindex [window_miss $extent $window] 0] > 0 ? $gate : [continue]}}]
}

# Gates' total distance outside the window, in ps
proc window_distance {extents} {
  set window [dict get $extents leaf]
  set total 0.0
  dict for {gate extent} $extents {
    if {$gate ne "leaf" && ![string match "net *" $gate]} {
      set total [expr {$total + [lindex [window_miss $extent $window] 0]}]
    }
  }
  return $total
}

# Spread of all flops, {late_min late_max early_min early_max}
proc flop_range {extents} {
  set range [dict get $extents leaf]
  dict for {key extent} $extents {
    if {$key eq "leaf" || [string match "net *" $key]} continue
    lassign $range late_min late_max early_min early_max
    lassign $extent gate_late_min gate_late_max gate_early_min gate_early_max
    set range [list [expr {min($late_min, $gate_late_min)}] [expr {max($late_max, $gate_late_max)}] \
      [expr {min($early_min, $gate_early_min)}] [expr {max($early_max, $gate_early_max)}]]
  }
  return $range
}

# Whether a spread lies within another widened by 0.5 ps
proc range_within {range outer} {
  lassign $range late_min late_max early_min early_max
  lassign $outer outer_late_min outer_late_max outer_early_min outer_early_max
  return [expr {$late_min >= $outer_late_min - 0.5 && $late_max <= $outer_late_max + 0.5 \
    && $early_min >= $outer_early_min - 0.5 && $early_max <= $outer_early_max + 0.5}]
}

report_worst_slack -max > /dev/null
set extents [window_extents]
record [format "before the leaf window: %d fine gates outside the leaf window SS %.1f to %.1f, FF %.1f to %.1f ps; flops SS %.1f to %.1f, FF %.1f to %.1f ps" \
  [llength [window_misses $extents]] {*}[dict get $extents leaf] {*}[flop_range $extents]]
set window_changes 0
foreach round {1 2 3} {
  set kept_in_round 0
  foreach step {gate driver vt} {
    foreach gate [window_misses $extents] {
      lassign [window_miss [dict get $extents $gate] [dict get $extents leaf]] miss slower
      if {$miss <= 0} continue
      set net [[input_pin $gate] getNet]
      if {$step eq "gate"} {
        set cell $gate
        set sizes $gate_sizes
        set parents [list [$net getName]]
      } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} continue
        set cell [$driver getInst]
        set sizes $buffer_sizes
        set parents [list [$net getName] [[[input_pin $cell] getNet] getName]]
      }

      # The step towards the gate's side first, then the other, since a larger cell also loads the net above it
      set master [[$cell getMaster] getName]
      foreach direction [list $slower [expr {!$slower}]] {
        if {$step eq "vt"} {
          if {$direction != $slower} continue
          set target [vt_step $master $direction]
        } else {
          set target [size_step $master $sizes $direction]
        }
        if {$target eq ""} continue
        set undo [list $cell swapMaster [[ord::get_db] findMaster $master]]
        $cell swapMaster [[ord::get_db] findMaster $target]
        set what "[$cell getName] $master to $target for [$gate getName]"
        set outside_before [llength [window_misses $extents]]
        set distance_before [window_distance $extents]
        set verdict [judge_window [dict create $gate [list $undo $parents]] $extents $window_update]
        set after [window_extents]
        if {![regexp {^1 tried, 1 kept} $verdict]} {
          puts "eco: leaf window, $what undone by the tree stage's judge"
          set extents $after
          continue
        }
        if {![range_within [flop_range $after] [flop_range $extents]] || [llength [window_misses $after]] > $outside_before \
          || [window_distance $after] >= $distance_before} {
          puts [format "eco: leaf window, %s undone: flops SS %.1f to %.1f, FF %.1f to %.1f ps; %d outside, %.1f ps in all, against %d and %.1f ps" \
            $what {*}[flop_range $after] [llength [window_misses $after]] [window_distance $after] $outside_before $distance_before]
          eval $undo
          uplevel #0 $window_update
          set extents [window_extents]
          continue
        }
        set extents $after
        incr window_changes
        incr kept_in_round
        puts [format "eco: leaf window, %s, %.1f ps outside before" $what $miss]
        break
      }
    }
  }
  record [format "leaf window, round %d: %d changes kept, %d fine gates outside the leaf window SS %.1f to %.1f, FF %.1f to %.1f ps; flops SS %.1f to %.1f, FF %.1f to %.1f ps" \
    $round $kept_in_round [llength [window_misses $extents]] {*}[dict get $extents leaf] {*}[flop_range $extents]]
  if {$kept_in_round == 0} break
}
record "after the leaf window: $window_changes cells resized"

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
