# Clock tree

source flow/setup.tcl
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
estimate_parasitics -placement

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
      if {[regexp {^(clkbuf|delaybuf)} [$inst getName]] || ($gate && $through_gates && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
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

# Mean arrival at the flops
proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fakeregfile* $master]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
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

# Mean arrival of each unit gate's registers and of the free-running ones
proc branch_means {gates} {
  set owner {}
  foreach gate $gates {
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [$out getNet]
            }
          }
        } else {
          dict set owner [string map {\\ ""} [$inst getName]] [$gate getName]
        }
      }
    }
  }
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match fakeregfile* $master]} continue
    set name [string map {\\ ""} [get_full_name $cell]]
    set key [expr {[dict exists $owner $name] ? [dict get $owner $name] : "free"}]
    dict lappend arrivals $key [get_property $pin arrival_max_rise]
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
proc tree_domains {} {
  global clock_net
  set leaves {}
  set inner {}
  set domains {}
  set queue [list [list $clock_net free]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net domain
    set queue [lrange $queue 1 end]
    dict set domains [$net getName] $domain
    set drives_tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set gate [expr {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
      if {!$gate && ![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
      set drives_tree 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$gate ? [$inst getName] : $domain}]]
        }
      }
    }
    if {$drives_tree} {
      lappend inner $net
    } else {
      dict lappend leaves $domain $net
    }
  }
  return [list $leaves $inner $domains]
}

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
puts "cts: [llength $strays] registers moved off inner tree nets"
estimate_parasitics -placement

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
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gates} {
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
puts [format "cts: register mean arrival %.1f ps" [register_mean]]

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
dict for {branch value} [branch_means $unit_gates] {
  puts [format "cts: %s registers at %.1f ps" $branch $value]
}

# Give the trunk a rule of double spacing
# The trunk is every tree net that drives only tree buffers. Its wires keep their width, because the kit allows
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
    if {[$iterm isInputSignal] && ![regexp {^(clkbuf|delaybuf)} [[$iterm getInst] getName]]} {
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
