# Clock tree

source flow/setup.tcl
source flow/clock_tree.tcl
open_stage $build_dir/place/placed.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]

# Buffer every port but the clock
# Sign-off wants a buffer between each port and its logic. The scan enable is freed for this, since a port
# under case analysis is skipped, and the placement at the end of this stage legalizes the new buffers.
unset_case_analysis [get_ports scan_enable]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set_case_analysis 0 [get_ports scan_enable]

# Find the SRAM clock gates
# A gate whose output reaches only macro pins clocks one SRAM port.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] && [llength [lsearch -all -inline -not [lmap iterm $loads {[[$iterm getInst] getMaster] isBlock}] 1]] == 0} {
    lappend sram_gates $inst
  }
}
puts "cts: [llength $sram_gates] SRAM clock gates"

# Buffer each SRAM clock pin
# ICGx1 gives a 25 fF pin a transition above the SRAM's 227 ps limit, so a BUFx4 at the pin drives it.
set sram_buffer BUFx4_ASAP7_75t_L
foreach gate $sram_gates {
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
    }
  }
  insert_buffer -net [$net getName] -buffer_cell $sram_buffer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name "[$gate getName]_pin_buffer" -net_name "[$net getName]_pin"
}

# Take the SRAM gates off the clock
# The tree builder balances macro sinks on a tree of their own, apart from the flops. Each gate joins the
# finished register tree instead, at the level that brings its SRAM pin to the flops' mean arrival.
foreach gate $sram_gates {
  [$gate findITerm CLK] disconnect
}

# Net ahead of any buffers, for telling which fine gates share their inputs
proc unbuffered_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

# Half perimeter of a set of points {x y}, in database units
proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halves of a set of points {x y iterm}, cut across its longer side at the median
proc halves {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  return [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
}

# Slice each register group's flops among its gates by location
# The gates of one group take the same clock, enable and test enable, so any of them can clock any of the group's
# flops: each gate only enables its flops, and sign-off's equivalence check proves gates as enables. The RTL slices
# a group in bit order, and placement spreads the bits along the data flow: in run 23 one line segment's 22 flops
# spanned 59 um, and the gate's routed net gave them 70.5 ps of transition at TT against sign-off's 60 ps. The
# group's flops are cut in halves across the longer side until each part spans at most 30 um (half perimeter) with
# at most 24 flops, no cut making a part of fewer than 8, and further until the group has as many parts as gates.
# Each part keeps the gate that held most of its flops while that gate is free, or else takes any free gate of the
# group, and a part left without one gets a copy of the gate that held most of its flops, on the same input nets. Gates are told apart by the nets ahead of any buffers that placement put on their inputs.
set slice_span [expr {30 * $dbu}]
set slice_size 24
set slice_least 8
set groups {}
foreach inst [$block getInsts] {
  if {![fine_gate $inst]} continue
  set key [lmap pin {CLK ENA SE} {[unbuffered_net [[$inst findITerm $pin] getNet]] getName}]
  dict lappend groups $key $inst
}
set copies 0
set moved 0
set parts_total 0
dict for {key gates} $groups {
  set points {}
  foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y $iterm $gate]
    }
  }
  set parts [list $points]
  while {1} {
    set wide {}
    foreach part $parts {
      if {([span $part] > $slice_span || [llength $part] > $slice_size) && [llength $part] >= 2 * $slice_least} {
        lappend wide [list [span $part] $part]
      }
    }
    if {[llength $wide] == 0} {
      if {[llength $parts] >= [llength $gates]} break
      set largest [lindex [lsort -integer -decreasing -index 0 [lmap part $parts {list [llength $part] $part}]] 0 1]
      if {[llength $largest] < 2} break
      set wide [list [list 0 $largest]]
    }
    set part [lindex [lsort -integer -decreasing -index 0 $wide] 0 1]
    set index [lsearch -exact $parts $part]
    set parts [concat [lreplace $parts $index $index] [halves $part]]
  }
  incr parts_total [llength $parts]

  # Give each part a gate: the parts with most flops on one gate choose first
  set choices {}
  foreach part $parts {
    set counts {}
    foreach point $part {
      dict incr counts [lindex $point 3]
    }
    lappend choices [list [dict get $counts [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]] $counts $part]
  }
  set free $gates
  set owners {}
  foreach choice [lsort -integer -decreasing -index 0 $choices] {
    lassign $choice top counts part
    set owner ""
    foreach {gate count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
      if {$gate in $free} {
        set owner $gate
        break
      }
    }
    if {$owner eq "" && [llength $free]} {
      set owner [lindex $free 0]
    }
    if {$owner ne ""} {
      set free [lsearch -all -inline -not -exact $free $owner]
    } else {
      # A copy of the gate that held most of the part's flops, on the same input nets
      set model [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
      set owner [odb::dbInst_create $block [$model getMaster] "[$model getName]_location_$copies"]
      foreach pin {CLK ENA SE} {
        [$owner findITerm $pin] connect [[$model findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block "[[[$model findITerm GCLK] getNet] getName]_location_$copies"]
      $output setSigType CLOCK
      [$owner findITerm GCLK] connect $output
      lassign [$model getLocation] x y
      $owner setLocation $x $y
      $owner setPlacementStatus PLACED
      incr copies
    }
    lappend owners [list $owner $part]
  }
  foreach entry $owners {
    lassign $entry owner part
    set output [[$owner findITerm GCLK] getNet]
    foreach point $part {
      set iterm [lindex $point 2]
      if {[$iterm getNet] ne $output} {
        $iterm disconnect
        $iterm connect $output
        incr moved
      }
    }
  }
  if {[llength $free]} {
    error "fine gates [lmap gate $free {$gate getName}] were left without flops"
  }
}
puts "cts: [dict size $groups] groups of fine gates sliced by location into $parts_total parts, $moved flops moved to another gate of their group, $copies gates copied"

# Take the fine gates off the clock
# The tree builder would give each gate's output a tree of its own, with a root and a leaf buffer below a gate that
# already drives its flops. While the tree is built, the flops hang on the gate's input net instead, so that they are
# clustered into leaves like any other flops, and the gate then takes the place of the leaf that holds most of them.
set fine_gates {}
set fine_flops {}
foreach inst [$block getInsts] {
  if {![fine_gate $inst]} continue
  set input [[$inst findITerm CLK] getNet]
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      error "fine gate [$inst getName] drives [[$iterm getInst] getName], which is not a flop"
    }
    lappend loads $iterm
  }
  [$inst findITerm CLK] disconnect
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $input
  }
  lappend fine_gates $inst
  dict set fine_flops $inst $loads

  # Move the gate to the middle of its flops
  # A gate left where placement put it can stand at one end of its part (150 ps of transition at SS in run 23's
  # first tree, with the slices then in bit order). The stage's legalization places it.
  $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}
puts "cts: [llength $fine_gates] fine gates with [llength [concat {*}[dict values $fine_flops]]] flops taken off the clock"

# Build the register tree
# BUFx12 has the input capacitance of BUFx8 (1.16 fF) with half again its drive, which keeps the levels few and the edges sharp.
# A cluster of 20 flops within 25 um loads a leaf buffer with about 9 fF of clock pins and 5 fF of M4 and M5 wire.
# The tree is built with no rule, which the timing repair after it needs, and the trunk gets its own rule below.
set tree_buffer BUFx12_ASAP7_75t_L
set root_buffer BUFx24_ASAP7_75t_L
estimate_parasitics -placement
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffer \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 \
  -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]

# Leaf nets by domain, inner nets, and the domain of every tree net
# A domain is the free-running tree or the branch behind one unit gate. A fine gate's output belongs to its unit's
# domain but is no leaf net, since a register moved there would be gated.
proc tree_domains {} {
  global clock_net
  set leaves {}
  set inner {}
  set domains {}
  set queue [list [list $clock_net free 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net domain behind_fine
    set queue [lrange $queue 1 end]
    dict set domains [$net getName] $domain
    set drives_tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set gate [expr {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
      if {!$gate && ![tree_buffer $inst]} continue
      set drives_tree 1
      set fine [expr {$gate && [fine_gate $inst]}]
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend queue [list $out [expr {$gate && !$fine ? [$inst getName] : $domain}] $fine]
      }
    }
    if {$drives_tree} {
      lappend inner $net
    } elseif {!$behind_fine} {
      dict lappend leaves $domain $net
    }
  }
  return [list $leaves $inner $domains]
}

# Put each fine gate in place of a leaf buffer
# The gate hangs on the net that drives the leaf buffer holding most of its flops, one level above the leaves,
# and its flops go back to its output. A leaf buffer left with only the builder's dummy loads goes, with them.
foreach gate $fine_gates {
  set counts {}
  foreach iterm [dict get $fine_flops $gate] {
    dict incr counts [[$iterm getNet] getName]
  }
  set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
  set parent $leaf
  set driver [$leaf getFirstOutput]
  if {$driver ne "NULL" && [tree_buffer [$driver getInst]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set parent [$iterm getNet]
      }
    }
  }
  [$gate findITerm CLK] connect $parent
  set output [[$gate findITerm GCLK] getNet]
  foreach iterm [dict get $fine_flops $gate] {
    $iterm disconnect
    $iterm connect $output
  }
}
set empty {}
foreach inst [$block getInsts] {
  if {![tree_buffer $inst]} continue
  set net [output_net $inst]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength [lsearch -all -inline -not -regexp [lmap load $loads {$load getName}] {^clkload}]] == 0} {
    lappend empty [list $inst $net $loads]
  }
}
foreach entry $empty {
  lassign $entry inst net loads
  foreach load $loads {
    odb::dbInst_destroy $load
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set parents [lsort -unique [lmap gate $fine_gates {[[$gate findITerm CLK] getNet] getName}]]
puts "cts: [llength $fine_gates] fine gates hang on [llength $parents] nets above the leaves, and [llength $empty] emptied leaf buffers are removed"

# Merge the leaves that the fine gates left nearly empty
# A leaf whose flops went mostly to a fine gate keeps the few others, and such a leaf arrives early. Its flops join
# the nearest leaf of the same domain within reach that stays at 24 flops or fewer, and the small leaf goes.
set small_leaf 6
set merge_reach [expr {25 * $dbu}]
lassign [tree_domains] leaves inner domains
set sizes {}
dict for {domain nets} $leaves {
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} continue
    set flops [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] ? $iterm : [continue]}}]
    dict set sizes $net [list $domain [llength $flops] $flops]
  }
}
set merged 0
dict for {net entry} $sizes {
  lassign $entry domain count flops
  if {$count == 0 || $count > $small_leaf} continue
  lassign [[$net getFirstOutput] getAvgXY] found x y
  set best ""
  dict for {other other_entry} $sizes {
    lassign $other_entry other_domain other_count
    if {$other eq $net || $other_domain ne $domain || $other_count <= $small_leaf || $other_count + $count > 24} continue
    lassign [[$other getFirstOutput] getAvgXY] found other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance <= $merge_reach && ($best eq "" || $distance < $best_distance)} {
      set best $other
      set best_distance $distance
    }
  }
  set others [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && $iterm ni $flops \
    && ![string match clkload* [[$iterm getInst] getName]] ? $iterm : [continue]}}]
  if {$best eq "" || [llength $others]} continue
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $best
  }
  lassign [dict get $sizes $best] other_domain other_count other_flops
  dict set sizes $best [list $other_domain [expr {$other_count + $count}] [concat $other_flops $flops]]
  dict set sizes $net [list $domain 0 {}]
  set driver [[$net getFirstOutput] getInst]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr merged
}
puts "cts: $merged leaves of $small_leaf flops or fewer merged into their neighbours"
estimate_parasitics -placement

# Split the nets above the leaves that the fine gates load
# A fine gate's clock pin takes 6.1 fF, five times a BUFx12's, so a net that drove a few leaf buffers can now drive
# ten fine gates or more, with transitions past 100 ps at SS. Such a net is cut in two by location, with the far half
# of its load weighed in pin capacitance on a copy of its driver, until every load sees at most the tree's bound.
set split 0
for {set round 1} {$round <= 6} {incr round} {
  report_worst_slack -max > /dev/null
  set over {}
  set worst 0.0
  foreach name [lsort -unique [lmap gate $fine_gates {[[$gate findITerm CLK] getNet] getName}]] {
    set net [$block findNet $name]
    set slew [load_slew $net]
    set worst [expr {max($worst, $slew)}]
    set driver [$net getFirstOutput]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$slew > $tree_slew_bound && $loads > 1 && $driver ne "NULL" && [tree_buffer [$driver getInst]]} {
      lappend over $net
    }
  }
  puts [format "cts: round %d, %d nets above the leaves over %.0f ps, worst %.1f ps" $round [llength $over] $tree_slew_bound $worst]
  if {[llength $over] == 0} break
  foreach net $over {
    set driver [[$net getFirstOutput] getInst]
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set lib_pin "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
      lappend loads [list $iterm $x $y [get_property [lindex [get_lib_pins $lib_pin] 0] capacitance]]
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 3}]] / 2.0}]
    set sum 0.0
    set far {}
    foreach load $loads {
      set sum [expr {$sum + [lindex $load 3]}]
      if {$sum > $half} {
        lappend far $load
      }
    }
    set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split]
    set output [odb::dbNet_create $block clknet_split_$split]
    $output setSigType CLOCK
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $output
      }
    }
    foreach load $far {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $output
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]))}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr split
  }
  estimate_parasitics -placement
}
puts "cts: $split copies of drivers above the leaves"

# Size the leaf buffers to their loads
# The builder uses BUFx12 throughout, which a leaf of 20 flops does not need, and the leaves are most of the tree's
# power. Each leaf buffer steps down one size at a time, all leaves together, and goes back to its last size once
# its flops see more than the bound at SS. The trunk and the drivers above the leaves keep their size, since smaller
# ones there lengthen the insertion delay and its OCV. A new master drops the estimated wires of the cell's nets,
# so the wires are estimated again before each measurement.
set leaf_sizes {BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
set shrinking {}
set before {}
set sized {}
foreach inst [$block getInsts] {
  if {![tree_buffer $inst]} continue
  set leaf 1
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal] && ([tree_cell $iterm] || [string match ICG* [[[$iterm getInst] getMaster] getName]])} {
      set leaf 0
    }
  }
  if {!$leaf} continue
  set master [[$inst getMaster] getName]
  dict incr before $master
  lappend sized $inst
  regexp {^(BUFx[0-9a-z]+)_} $master -> size
  if {[lsearch $leaf_sizes $size] > 0} {
    dict set shrinking $inst [lsearch $leaf_sizes $size]
  }
}
while {[dict size $shrinking]} {
  dict for {inst index} $shrinking {
    $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes [expr {$index - 1}]]_ASAP7_75t_L]
  }
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  set next {}
  set back 0
  dict for {inst index} $shrinking {
    if {[load_slew [output_net $inst]] > $tree_slew_bound} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes $index]_ASAP7_75t_L]
      incr back
    } elseif {$index - 1 > 0} {
      dict set next $inst [expr {$index - 1}]
    }
  }
  puts "cts: [dict size $shrinking] leaf buffers one size down, $back of them back up"
  set shrinking $next
}
estimate_parasitics -placement
report_worst_slack -max > /dev/null
set after {}
foreach inst $sized {
  dict incr after [[$inst getMaster] getName]
}
set worst [tcl::mathfunc::max {*}[lmap pin [all_registers -edge_triggered -clock_pins] {get_property $pin slew_max}]]
puts [format "cts: %d leaf buffers sized, from %s to %s; worst clock pin transition %.1f ps" [llength $sized] $before $after $worst]

# Collect the tree's nets
# Walking from the port through tree buffers alone gives the free-running part, which the SRAM gates may join.
# Walking through the clock gates as well gives every tree net.
proc tree_nets {through_gates} {
  global clock_net
  set nets {}
  set queue [list $clock_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      set gate [string match ICG* [[$inst getMaster] getName]]
      if {[tree_buffer $inst] || ($gate && $through_gates && [[$iterm getMTerm] getName] eq "CLK")} {
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return $nets
}

# Late clock arrival at a pin, which is the slow corner's, in ps
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Mean arrival at the flops, late at the slow corner (max) or early at the fast one (min)
proc register_mean {{side max}} {
  set times [lmap pin [flop_clock_pins] {get_property $pin arrival_${side}_rise}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Spread of the flops' arrival at both corners, as text
proc spread {} {
  set pins [flop_clock_pins]
  set text {}
  foreach side {max min} corner {SS FF} {
    set times [lmap pin $pins {get_property $pin arrival_${side}_rise}]
    lappend text [format "%s %.1f to %.1f (mean %.1f)" $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  return [join $text ", "]
}

# SRAM clock pin behind a gate and its buffer
proc sram_pin {gate} {
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    foreach iterm [[[[$load getInst] findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  error "no SRAM clock pin behind [$gate getName]"
}

# Owner of each flop behind the given gates, by the flop's name as the timer writes it
# Tree buffers and fine gates are walked through, so a fine gate's flops belong to its unit's gate.
proc gate_owners {gates through_fine} {
  set owner {}
  foreach gate $gates {
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[tree_buffer $inst] || ($through_fine && [tree_cell $iterm])} {
          lappend queue [output_net $inst]
        } else {
          dict set owner [string map {\\ ""} [$inst getName]] [$gate getName]
        }
      }
    }
  }
  return $owner
}

# Mean arrival of the flops behind each gate and of the rest, keyed "free"
proc branch_means {gates {side max} {through_fine 1}} {
  set owner [gate_owners $gates $through_fine]
  set arrivals {}
  foreach pin [flop_clock_pins] {
    set name [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
    set key [expr {[dict exists $owner $name] ? [dict get $owner $name] : "free"}]
    dict lappend arrivals $key [get_property $pin arrival_${side}_rise]
  }
  set means {}
  dict for {key values} $arrivals {
    dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Move registers off inner tree nets
# The tree builder can leave a register on a net that also drives tree buffers, where it arrives a level early:
# status_idle came 50 ps before the mean at SS in run 14, past the bound on port registers. Each such register
# joins the nearest leaf net behind the same gate, or of the free-running tree. The builder's own balancing
# loads (clkload) stay where it put them.
report_worst_slack -max > /dev/null
puts "cts: flops after the tree, [spread]"
lassign [tree_domains] leaves inner domains
set strays {}
foreach net $inner {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    lappend strays [list $iterm $net]
  }
}
foreach stray $strays {
  lassign $stray iterm net
  set domain [dict get $domains [$net getName]]
  if {![dict exists $leaves $domain]} {
    error "no leaf net for [[$iterm getInst] getName] on [$net getName]"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf [dict get $leaves $domain] {
    lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $best
  puts [format "cts: %s moved from %s to the leaf net %s, %.1f um away" \
    [[$iterm getInst] getName] [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
estimate_parasitics -placement
report_worst_slack -max > /dev/null
puts "cts: [llength $strays] registers moved off inner tree nets, flops now [spread]"

# Hang each SRAM gate on the free-running tree
# Each gate first takes the nearest such net, which gives the delay from its clock pin to the SRAM pin.
# It then moves to the net within reach whose arrival plus that delay comes nearest the registers' mean.
report_worst_slack -max > /dev/null
set mean [register_mean]
puts [format "cts: register mean arrival %.1f ps" $mean]
set reach [expr {80 * $dbu}]
set free_nets [tree_nets 0]
foreach gate $sram_gates {
  lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
  set candidates {}
  foreach net $free_nets {
    if {$net eq $clock_net} {
      lappend candidates [list [expr {$reach + 1}] $net ""]
      continue
    }
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance <= $reach} {
      lappend candidates [list $distance $net "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]
  dict set choices $gate $candidates
  [$gate findITerm CLK] connect [lindex $candidates 0 1]
}

# Measure the delay through each gate and choose its net
# The gate and its pin buffer add a delay that hardly depends on the net, and the wire to a net further away
# costs about 0.2 ps a micron, to the gate and to that net's own sinks. A gate moves only when the estimate
# beats what it measured where it stands, and a net takes at most the two gates of one bank.
proc refine_sram_gates {rounds} {
  global sram_gates choices mean dbu
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    report_worst_slack -max > /dev/null
    set taken {}
    foreach gate $sram_gates {
      dict incr taken [[[$gate findITerm CLK] getNet] getName]
    }
    foreach gate $sram_gates {
      set clock_pin [$gate findITerm CLK]
      set current [$clock_pin getNet]
      set pin_arrival [arrival [sram_pin $gate]]
      set through [expr {$pin_arrival - [arrival [$gate getName]/CLK]}]
      set best [list [expr {abs($pin_arrival - $mean)}] $current]
      foreach candidate [dict get $choices $gate] {
        lassign $candidate distance net driver
        if {$net eq $current || [dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 2} {
          continue
        }
        set start [expr {$driver eq "" ? 0.0 : [arrival $driver]}]
        set cost [expr {abs($start + 0.2 * $distance / $dbu + $through - $mean)}]
        if {$cost < [lindex $best 0]} {
          set best [list $cost $net]
        }
      }
      if {[lindex $best 1] ne $current} {
        dict incr taken [$current getName] -1
        dict incr taken [[lindex $best 1] getName]
        $clock_pin disconnect
        $clock_pin connect [lindex $best 1]
      }
    }
  }
}

refine_sram_gates 3

# Balance each unit's gated branch against the free-running registers
# Hanging the SRAM gates on the free-running trunk loads it, so its registers arrive about 20 ps after those
# behind the unit gates at SS, and hold repair would then buffer every path from a gated branch into them.
# A BUFx2 ahead of a unit gate delays its whole branch by about 25 ps, so one goes in while the gap is above half that.
# The SRAM gates stay where they hang, because moving them again shifts the free-running registers by as much.
set unit_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gates && ![fine_gate $inst]} {
    lappend unit_gates $inst
  }
}
set balance_buffer BUFx2_ASAP7_75t_L
set balance_threshold 12.5
estimate_parasitics -placement
report_worst_slack -max > /dev/null
set means [branch_means $unit_gates]
set balance 0
foreach gate $unit_gates {
  set name [$gate getName]
  set before [dict get $means $name]
  for {set step 0} {$step < 3} {incr step} {
    if {[dict get $means free] - [dict get $means $name] < $balance_threshold} break
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $name/CLK] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_balance_$balance -net_name clknet_balance_$balance
    incr balance
    estimate_parasitics -placement
    report_worst_slack -max > /dev/null
    set means [branch_means $unit_gates]
  }
  puts [format "cts: %s branch at %.1f ps, then %.1f ps, against %.1f ps free-running" \
    $name $before [dict get $means $name] [dict get $means free]]
}
puts [format "cts: register mean arrival %.1f ps, flops %s" [register_mean] [spread]]

# Balance the leaf level against the flops' mean
# A fine gate stands where a leaf buffer stood, but its clock pin loads the net above about five times as much as a
# BUFx12, and its delay tracks a leaf buffer's differently at the two corners. Leaf buffers now carry from a few
# flops to twenty on nets of uneven load, so any leaf cell's flops can land off the flops' mean at one corner or
# both. A leaf cell off by more than the tolerance at either corner tries three corrections in turn, each on every
# such cell at once: the next drive towards its side (ICGx4DC is the slower gate), a nearby net of the same level in
# its own domain, and a BUFx2 ahead of it. A change stays only where the cell then measures nearer the mean with
# its flops' transition within the tree's bound.
set leaf_late_tolerance 8.0
set leaf_early_tolerance 4.0
set pad_late 20.0
set leaf_reach [expr {40 * $dbu}]
set drive_steps {
  ICGx8DC_ASAP7_75t_L {ICGx4DC_ASAP7_75t_L ""}
  ICGx4DC_ASAP7_75t_L {"" ICGx8DC_ASAP7_75t_L}
}
foreach size $leaf_sizes {
  set index [lsearch $leaf_sizes $size]
  dict set drive_steps ${size}_ASAP7_75t_L [list \
    [expr {$index > 0 ? "[lindex $leaf_sizes [expr {$index - 1}]]_ASAP7_75t_L" : ""}] \
    [expr {$index < [llength $leaf_sizes] - 1 ? "[lindex $leaf_sizes [expr {$index + 1}]]_ASAP7_75t_L" : ""}]]
}

# Leaf cells: fine gates, and tree buffers that drive only flops and dummy loads
proc leaf_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[fine_gate $inst]} {
      lappend cells $inst
    } elseif {[tree_buffer $inst] && ![string match clkbuf_*pad* [$inst getName]] && ![string match clkbuf_balance* [$inst getName]]} {
      set leaf 1
      set flops 0
      foreach iterm [[output_net $inst] getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[tree_cell $iterm] || [string match ICG* [$master getName]] || [$master isBlock]} {
          set leaf 0
        } elseif {[$master isSequential]} {
          incr flops
        }
      }
      if {$leaf && $flops} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# Offset of each leaf cell's flops from the flops' mean, late and early, in ps
proc leaf_offsets {cells} {
  set owner {}
  foreach cell $cells {
    foreach iterm [[output_net $cell] getITerms] {
      if {[$iterm isInputSignal]} {
        dict set owner [string map {\\ ""} [[$iterm getInst] getName]] $cell
      }
    }
  }
  set sums {}
  set total_late 0.0
  set total_early 0.0
  set count 0
  foreach pin [flop_clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set total_late [expr {$total_late + $late}]
    set total_early [expr {$total_early + $early}]
    incr count
    set name [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
    if {[dict exists $owner $name]} {
      set cell [dict get $owner $name]
      lassign [expr {[dict exists $sums $cell] ? [dict get $sums $cell] : {0.0 0.0 0}}] sum_late sum_early flops
      dict set sums $cell [list [expr {$sum_late + $late}] [expr {$sum_early + $early}] [incr flops]]
    }
  }
  set offsets {}
  dict for {cell sum} $sums {
    lassign $sum sum_late sum_early flops
    dict set offsets $cell [list [expr {$sum_late / $flops - $total_late / $count}] [expr {$sum_early / $flops - $total_early / $count}]]
  }
  return $offsets
}

# Distance from the mean in tolerances, 1 at the edge
proc leaf_cost {offset} {
  global leaf_late_tolerance leaf_early_tolerance
  lassign $offset late early
  return [expr {max(abs($late) / $leaf_late_tolerance, abs($early) / $leaf_early_tolerance)}]
}

# Describe a set of offsets
proc offset_summary {offsets} {
  if {[dict size $offsets] == 0} {
    return "none"
  }
  set lates [lmap {key offset} $offsets {lindex $offset 0}]
  set earlies [lmap {key offset} $offsets {lindex $offset 1}]
  set off [llength [lmap {key offset} $offsets {expr {[leaf_cost $offset] > 1.0 ? 1 : [continue]}}]]
  return [format "%d of %d off; SS %+.1f to %+.1f ps, FF %+.1f to %+.1f ps from the mean" $off [dict size $offsets] \
    [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$earlies]]
}

# Time the changes, keep those that brought a cell nearer the mean and undo the rest
# A change stays only where the transition at the cell's own input, as well as at its flops, is within the tree's
# bound: without the first condition, run 24's first tree hung a second fine gate on a pad's BUFx2 and on nets that
# the splits had brought within the bound, with up to 116 ps at the gates' clock pins at SS.
proc judge_leaves {step cells before changes} {
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  set after [leaf_offsets $cells]
  set kept 0
  set undone 0
  dict for {cell undo} $changes {
    if {[dict exists $after $cell] && [leaf_cost [dict get $after $cell]] < [leaf_cost [dict get $before $cell]] \
      && [load_slew [output_net $cell]] <= $::tree_slew_bound && [load_slew [[input_pin $cell] getNet]] <= $::tree_slew_bound} {
      incr kept
    } else {
      eval $undo
      incr undone
    }
  }
  if {$undone} {
    estimate_parasitics -placement
    report_worst_slack -max > /dev/null
    set after [leaf_offsets $cells]
  }
  puts "cts: leaf level, $step: [dict size $changes] tried, $kept kept; [offset_summary $after]; flops [spread]"
  return $after
}

# Move a leaf cell's input to another net
proc move_cell {cell net} {
  set pin [input_pin $cell]
  $pin disconnect
  $pin connect $net
}

# Take out the pad ahead of a leaf cell
proc remove_pad {cell} {
  set pad [[[input_pin $cell] getNet] getFirstOutput]
  set inst [$pad getInst]
  set net [$pad getNet]
  set input [[input_pin $inst] getNet]
  move_cell $cell $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Input pins of the leaf level by domain
proc level_pins {cells} {
  lassign [tree_domains] leaves inner domains
  set pins {}
  foreach cell $cells {
    set iterm [input_pin $cell]
    set net [$iterm getNet]
    if {![dict exists $domains [$net getName]]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend pins [dict get $domains [$net getName]] [list "[$cell getName]/[[$iterm getMTerm] getName]" $net $x $y]
  }
  return [list $pins $domains]
}

estimate_parasitics -placement
report_worst_slack -max > /dev/null
set cells [leaf_cells]
set offsets [leaf_offsets $cells]
puts "cts: leaf level before balancing, [offset_summary $offsets]"
set leaf_padding 0
for {set pass 1} {$pass <= 4} {incr pass} {

  # Step the drive of a cell towards its side
  set changes {}
  dict for {cell offset} $offsets {
    if {[leaf_cost $offset] <= 1.0} continue
    lassign $offset late early
    set master [[$cell getMaster] getName]
    if {![dict exists $drive_steps $master]} continue
    set slower [expr {$late / $leaf_late_tolerance + $early / $leaf_early_tolerance < 0}]
    set target [lindex [dict get $drive_steps $master] [expr {$slower ? 0 : 1}]]
    if {$target eq ""} continue
    $cell swapMaster [[ord::get_db] findMaster $target]
    dict set changes $cell [list $cell swapMaster [[ord::get_db] findMaster $master]]
  }
  set offsets [judge_leaves "pass $pass, drive" $cells $offsets $changes]

  # Move a cell to a net of the same level whose estimate comes nearer the mean
  # The estimate takes the arrival at the net's nearest leaf pin and 0.2 ps (SS) and 0.1 ps (FF) a micron from there.
  lassign [level_pins $cells] pins domains
  set changes {}
  set taken {}
  dict for {cell offset} $offsets {
    if {[leaf_cost $offset] <= 1.0} continue
    set input [input_pin $cell]
    set current [$input getNet]
    set driver [$current getFirstOutput]
    if {$driver eq "NULL" || [string match clkbuf_*pad* [[$driver getInst] getName]] || ![dict exists $domains [$current getName]]} continue
    set name "[$cell getName]/[[$input getMTerm] getName]"
    set late_now [get_property [get_pins $name] arrival_max_rise]
    set early_now [get_property [get_pins $name] arrival_min_rise]
    lassign [$input getAvgXY] found x y
    set nearest {}
    set domain [dict get $domains [$current getName]]
    foreach entry [expr {[dict exists $pins $domain] ? [dict get $pins $domain] : {}}] {
      lassign $entry pin net pin_x pin_y
      if {$net eq $current || [dict exists $taken $net]} continue
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance > $leaf_reach} continue
      if {![dict exists $nearest $net] || $distance < [lindex [dict get $nearest $net] 1]} {
        dict set nearest $net [list $pin $distance]
      }
    }
    set best [list [leaf_cost $offset] ""]
    dict for {net entry} $nearest {
      lassign $entry pin distance
      set microns [expr {$distance / double($dbu)}]
      set late [expr {[lindex $offset 0] + [get_property [get_pins $pin] arrival_max_rise] + 0.2 * $microns - $late_now}]
      set early [expr {[lindex $offset 1] + [get_property [get_pins $pin] arrival_min_rise] + 0.1 * $microns - $early_now}]
      set cost [leaf_cost [list $late $early]]
      if {$cost < [lindex $best 0]} {
        set best [list $cost $net]
      }
    }
    if {[lindex $best 1] ne ""} {
      move_cell $cell [lindex $best 1]
      dict set taken [lindex $best 1] 1
      dict set changes $cell [list move_cell $cell $current]
    }
  }
  set offsets [judge_leaves "pass $pass, nets" $cells $offsets $changes]

  # Pad a cell that is still early by more than half a BUFx2
  set changes {}
  dict for {cell offset} $offsets {
    if {[leaf_cost $offset] <= 1.0 || [lindex $offset 0] > -$pad_late / 2} continue
    set input [input_pin $cell]
    lassign [$input getAvgXY] found x y
    insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins "[$cell getName]/[[$input getMTerm] getName]"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_leaf_pad_$leaf_padding -net_name clknet_leaf_pad_$leaf_padding
    incr leaf_padding
    dict set changes $cell [list remove_pad $cell]
  }
  set offsets [judge_leaves "pass $pass, pads" $cells $offsets $changes]
}

# Bring the fine gates into the leaf buffers' window
# The clock report wants each fine gate's flops within the arrivals of the flops on leaf buffers, at SS late and at FF
# early. The passes above pull every leaf cell towards the mean, and left run 24's first tree with 19 fine gates up
# to 13 ps outside that window after repair. A gate outside the window shrunk by a margin tries the other drive,
# then a net of its level nearer the window, and then, if early, a BUFx2 ahead of it (about 20 ps at SS and 10 ps
# at FF) where that leaves its branch before the window's late edge. A change stays only where the gate's distance outside then shrinks,
# the transitions at its input and at its flops stay within the tree's bound, and no leaf cell on the same net is pushed out of the window
# or further out.
# Without that last condition, the moves of a first try widened the window at SS from 368.8 to 399.5 ps.
set window_margin 2.0
set window_update {estimate_parasitics -placement; report_worst_slack -max > /dev/null}

foreach round {1 2} {
  foreach step {drive nets pads} {
    estimate_parasitics -placement
    report_worst_slack -max > /dev/null
    set extents [window_extents]
    set window [dict get $extents leaf]
    lassign [level_pins $cells] pins domains
    set changes {}
    set taken {}
    dict for {gate extent} $extents {
      if {$gate eq "leaf" || [string match "net *" $gate]} continue
      lassign [window_miss $extent $window] miss slower
      if {$miss <= 0} continue
      set master [[$gate getMaster] getName]
      if {$step eq "drive"} {
        set target [lindex [dict get $drive_steps $master] [expr {$slower ? 0 : 1}]]
        if {$target eq ""} continue
        $gate swapMaster [[ord::get_db] findMaster $target]
        dict set changes $gate [list [list $gate swapMaster [[ord::get_db] findMaster $master]] [list [[[input_pin $gate] getNet] getName]]]
        continue
      }
      if {$step eq "pads"} {
        # An early gate whose whole branch, once a BUFx2 delays it, still ends before the window's late edge
        lassign $extent late_min late_max early_min early_max
        lassign $window window_late_min window_late_max window_early_min window_early_max
        set input [input_pin $gate]
        set driver [[$input getNet] getFirstOutput]
        if {!$slower || $driver eq "NULL" || [string match clkbuf_*pad* [[$driver getInst] getName]] \
          || $late_max + $pad_late > $window_late_max || $early_max + $pad_late / 2 > $window_early_max} continue
        set current [$input getNet]
        lassign [$input getAvgXY] found x y
        insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins "[$gate getName]/[[$input getMTerm] getName]"] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clkbuf_leaf_pad_$leaf_padding -net_name clknet_leaf_pad_$leaf_padding
        incr leaf_padding
        dict set changes $gate [list [list remove_pad $gate] [list [$current getName]]]
        continue
      }
      set input [input_pin $gate]
      set current [$input getNet]
      if {![dict exists $domains [$current getName]]} continue
      set name "[$gate getName]/[[$input getMTerm] getName]"
      set late_now [get_property [get_pins $name] arrival_max_rise]
      set early_now [get_property [get_pins $name] arrival_min_rise]
      lassign [$input getAvgXY] found x y
      set domain [dict get $domains [$current getName]]
      set best [list $miss ""]
      foreach entry [expr {[dict exists $pins $domain] ? [dict get $pins $domain] : {}}] {
        lassign $entry pin net pin_x pin_y
        if {$net eq $current || [dict exists $taken $net]} continue
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance > $leaf_reach} continue
        set microns [expr {$distance / double($dbu)}]
        set late_shift [expr {[get_property [get_pins $pin] arrival_max_rise] + 0.2 * $microns - $late_now}]
        set early_shift [expr {[get_property [get_pins $pin] arrival_min_rise] + 0.1 * $microns - $early_now}]
        lassign $extent late_min late_max early_min early_max
        set moved [list [expr {$late_min + $late_shift}] [expr {$late_max + $late_shift}] \
          [expr {$early_min + $early_shift}] [expr {$early_max + $early_shift}]]
        set cost [lindex [window_miss $moved $window] 0]
        if {$cost < [lindex $best 0]} {
          set best [list $cost $net]
        }
      }
      if {[lindex $best 1] ne ""} {
        move_cell $gate [lindex $best 1]
        dict set taken [lindex $best 1] 1
        dict set changes $gate [list [list move_cell $gate $current] [list [$current getName] [[lindex $best 1] getName]]]
      }
    }
    puts "cts: window, round $round, $step: [judge_window $changes $extents $window_update]"
  }
}
set slews [lmap gate $fine_gates {load_slew [output_net $gate]}]
set pads [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^clkbuf_leaf_pad}]]
set drive_counts {}
foreach cell $cells {
  dict incr drive_counts [[$cell getMaster] getName]
}
puts [format "cts: leaf level balanced, %s; cells %s; %d pads; worst fine gate transition %.1f ps" \
  [offset_summary $offsets] $drive_counts $pads [tcl::mathfunc::max 0 {*}$slews]]

# Correct the SRAM gates that the estimate left far off
# The wire estimate above left SRAM pins up to 58 ps from the mean at SS in run 14, outside the flops' own spread.
# A gate more than 12.5 ps off tries the eight free nets that the estimate ranks best and measures each. A pin
# that arrives early can be delayed by up to three BUFx2 ahead of its gate, about 25 ps each, so each net is
# judged by what is left after that padding. A net still takes at most two gates.
set tolerance 12.5
set pad_step 25.0
proc padded_offset {offset} {
  global pad_step
  if {$offset >= 0} {
    return $offset
  }
  set pads [expr {min(3, round(-$offset / $pad_step))}]
  return [expr {abs($offset + $pads * $pad_step)}]
}
estimate_parasitics -placement
report_worst_slack -max > /dev/null
set padding 0
foreach gate $sram_gates {
  set clock_pin [$gate findITerm CLK]
  set mean [register_mean]
  set pin_arrival [arrival [sram_pin $gate]]
  set first_offset [expr {$pin_arrival - $mean}]
  if {abs($first_offset) <= $tolerance} continue
  set best_net [$clock_pin getNet]
  set best_cost [padded_offset $first_offset]
  set through [expr {$pin_arrival - [arrival [$gate getName]/CLK]}]
  set ranked {}
  foreach candidate [dict get $choices $gate] {
    lassign $candidate distance net driver
    set start [expr {$driver eq "" ? 0.0 : [arrival $driver]}]
    lappend ranked [list [padded_offset [expr {$start + 0.2 * $distance / $dbu + $through - $mean}]] $net]
  }
  set tried 0
  foreach candidate [lsort -real -index 0 $ranked] {
    if {$tried >= 8} break
    set net [lindex $candidate 1]
    if {$net eq $best_net} continue
    set sharing 0
    foreach other $sram_gates {
      if {$other ne $gate && [[$other findITerm CLK] getNet] eq $net} {
        incr sharing
      }
    }
    if {$sharing >= 2} continue
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    report_worst_slack -max > /dev/null
    set cost [padded_offset [expr {[arrival [sram_pin $gate]] - [register_mean]}]]
    incr tried
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_net $net
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best_net
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null

  # Pad an early pin
  set name [$gate getName]
  for {set step 0} {$step < 3} {incr step} {
    if {[arrival [sram_pin $gate]] - [register_mean] >= -$tolerance} break
    lassign [$clock_pin getAvgXY] found x y
    insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $name/CLK] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_sram_pad_$padding -net_name clknet_sram_pad_$padding
    incr padding
    estimate_parasitics -placement
    report_worst_slack -max > /dev/null
  }
  puts [format "cts: %s was %+.1f ps off the mean, now %+.1f ps behind [[[$gate findITerm CLK] getNet] getName] after %d trials" \
    $name $first_offset [expr {[arrival [sram_pin $gate]] - [register_mean]}] $tried]
}
puts "cts: $padding buffers ahead of SRAM gates"

estimate_parasitics -placement
report_worst_slack -max > /dev/null
foreach gate $sram_gates {
  puts [format "cts: %s on %s, SRAM pin at %.1f ps" \
    [$gate getName] [[[$gate findITerm CLK] getNet] getName] [arrival [sram_pin $gate]]]
}
set late_means [branch_means $unit_gates max]
set early_means [branch_means $unit_gates min]
dict for {branch value} $late_means {
  puts [format "cts: %s registers at %.1f ps at SS and %.1f ps at FF" $branch $value [dict get $early_means $branch]]
}
set slews [lmap pin [all_registers -edge_triggered -clock_pins] {get_property $pin slew_max}]
puts [format "cts: flops %s; worst clock pin transition %.1f ps at SS" [spread] [tcl::mathfunc::max {*}$slews]]

# Give the trunk a rule of double spacing
# The trunk is every tree net that drives only tree buffers and fine gates. Its wires keep their width, because the kit allows
# only rectangles on M2 to M7, and a double-width wire met a via with an L-shape that the router could not mend.
set tech [ord::get_db_tech]
set spacings {}
foreach name [lsearch -inline -all -regexp [lmap layer [$tech getLayers] {$layer getName}] {^M[0-9]$}] {
  set layer [$tech findLayer $name]
  if {[$layer getRoutingLevel] < [[$tech findLayer [lindex $clock_layers 0]] getRoutingLevel]} continue
  if {[$layer getRoutingLevel] > [[$tech findLayer [lindex $clock_layers 1]] getRoutingLevel]} continue
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -spacing $spacings
set trunk 0
foreach net [tree_nets 1] {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![tree_cell $iterm]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "cts: $trunk trunk nets on the double-spacing rule"

# Time the tree
# Port budgets now count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Legalize the tree buffers
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_cts -out_file $build_dir/cts/cts_report.txt
save_stage cts cts.odb
report_stage cts/report
