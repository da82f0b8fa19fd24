# ECO 1 scan chain balance on the routed repairs
# The edit stitched the three new flops into the chain nearest the intake, which left that chain three flops longer
# than the shortest. The plan's 16 chains are balanced to within one flop, so this step moves new flops, and only
# new flops, from the longest chain into the nearest of the shortest chains until the lengths differ by one at most.
# No cell is added, moved or resized: only the scan links of the moved flops and of the flops they go in ahead of
# change, and their nets are routed again by the next step.

source flow/setup.tcl
source flow/timing.tcl
source flow/extracted.tcl
source eco/eco1_procs.tcl
set ::clock_tree_built 1
set out $build_dir/chains
file mkdir $out
open_routed $::env(ECO_ROUTED)
read_extracted $::env(ECO_SPEF) func
routing_setup
set block [ord::get_db_block]
set before [snapshot]
global_route -start_incremental
est::set_parasitics_src placement

# The new flops, named by the patched synthesis
source $build_dir/cones/cones.tcl
set registers [register_map]
set new_flops {}
foreach entry $cone_registers {
  lassign $entry base state
  if {$state eq "added"} {
    if {![dict exists $registers $base]} {
      error "new register $base is not in the database"
    }
    lappend new_flops [dict get $registers $base]
  }
}
puts "eco: new flops [join [lmap flop $new_flops {$flop getName}] {, }]"

# The load on a flop's QN net that carries its scan link: the next flop's SI pin, a hold buffer in front of it, or the
# chain's scan output
proc link_load {flop} {
  set found {}
  foreach iterm [loads [[$flop findITerm QN] getNet]] {
    set queue [list $iterm]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      set inst [$current getInst]
      if {[[$current getMTerm] getName] eq "SI"} {
        lappend found $iterm
        break
      }
      if {[buffer $inst]} {
        set net [output_net $inst]
        if {[llength [$net getBTerms]]} {
          lappend found $iterm
          break
        }
        lappend queue {*}[loads $net]
      }
    }
  }
  if {[llength $found] != 1} {
    error "[$flop getName] has [llength $found] scan links on its QN net, not one"
  }
  return [lindex $found 0]
}

# The SI pin at the end of a scan link that starts at this load, through its hold buffers
proc link_end {iterm} {
  while {[[$iterm getMTerm] getName] ne "SI"} {
    if {![buffer [$iterm getInst]]} {
      error "scan link through [pin_name $iterm] reaches no SI pin"
    }
    set next {}
    set net [output_net [$iterm getInst]]
    foreach load [loads $net] {
      if {[[$load getMTerm] getName] eq "SI" || [buffer [$load getInst]]} {
        lappend next $load
      }
    }
    if {[llength $next] != 1 || [llength [$net getBTerms]]} {
      error "scan link through [pin_name $iterm] does not lead to one SI pin"
    }
    set iterm [lindex $next 0]
  }
  return $iterm
}

proc describe {lengths} {
  return "[join $lengths { }] (spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}])"
}

# Time the links on estimated wires, with scan_enable free as the repair times the shift paths
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so under the shift constraints the
# links from gated registers are untimed here (sign-off times them). With the enable free, every link is timed at the
# functional period. The step adds no hold buffer, so each new link must keep the repair's 5 ps hold margin at FF.
unset_case_analysis [get_ports scan_enable]
set hold_margin 5.0
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc link_slack {iterm corner side} {
  set name [pin_name $iterm]
  set sta_pin [sta::find_pin $name]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    error "timing graph has no pin $name"
  }
  set path [find_timing_paths -path_delay $side -scenes $corner -to $sta_pin]
  if {![llength $path]} {
    error "no timed path to $name at $corner"
  }
  return [get_property $path slack]
}
proc worst_hold {iterms} {
  return [tcl::mathfunc::min {*}[lmap iterm $iterms {link_slack [link_end $iterm] ff min}]]
}

# Move new flops from the longest chain to the nearest shortest chain
set chains [scan_chains]
set lengths_before [lmap members $chains {llength $members}]
puts "eco: chain lengths before [describe $lengths_before]"
set changed_links {}
while 1 {
  set chains [scan_chains]
  set lengths [lmap members $chains {llength $members}]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest <= 1} {
    break
  }
  set source [lsearch -exact $lengths $longest]
  set flop ""
  foreach candidate [lindex $chains $source] {
    if {[lsearch -exact $new_flops $candidate] >= 0} {
      set flop $candidate
      break
    }
  }
  if {$flop eq ""} {
    error "chain $source is the longest and holds no new flop, so balancing it would move frozen links"
  }

  # The flops of the shortest chains, nearest first
  set candidates {}
  set index 0
  foreach members $chains length $lengths {
    if {$length == $shortest} {
      foreach inst $members {
        lappend candidates [list [distance [center $inst] [center $flop]] $index $inst]
      }
    }
    incr index
  }
  set candidates [lsort -integer -index 0 $candidates]

  # Close the gap the flop leaves in its chain
  set scan_input [$flop findITerm SI]
  set upstream [$scan_input getNet]
  set link [link_load $flop]
  set downstream [$link getNet]
  $link disconnect
  $link connect $upstream
  $scan_input disconnect
  puts "eco: [$flop getName] taken out of chain $source, [[$link getInst] getName]/[[$link getMTerm] getName] now on [$upstream getName]"

  # Put it next to the nearest of them at which both new links keep the hold margin at FF
  # A flop whose clock arrives late takes its link through hold buffers, and the new flop, on an intake leaf, can be too
  # early for it. Each place is tried ahead of the flop, then behind it (taking over the flop's link to the next one),
  # and undone when a new link is short of the margin.
  set placed 0
  foreach candidate [lrange $candidates 0 99] {
    lassign $candidate gap target next
    set next_input [$next findITerm SI]
    set next_net [$next_input getNet]
    $next_input disconnect
    $scan_input connect $next_net
    $next_input connect $downstream
    set worst [worst_hold [list $scan_input $next_input]]
    if {$worst >= $hold_margin} {
      set placed ahead
      set new_links [list $scan_input $next_input]
      break
    }
    $next_input disconnect
    $scan_input disconnect
    $next_input connect $next_net
    set behind_worst ""
    if {![catch {link_load $next} next_link]} {
      set next_output [[$next findITerm QN] getNet]
      $next_link disconnect
      $next_link connect $downstream
      $scan_input connect $next_output
      set behind_worst [worst_hold [list $scan_input $next_link]]
      if {$behind_worst >= $hold_margin} {
        set placed behind
        set new_links [list $scan_input $next_link]
        break
      }
      $next_link disconnect
      $next_link connect $next_output
      $scan_input disconnect
    }
    puts "eco: next to [$next getName] in chain $target the new links would have [format %.1f $worst] ps of hold at FF ahead of it, [expr {$behind_worst eq {} ? {no link} : [format %.1f $behind_worst]}] behind it"
  }
  if {$placed eq "0"} {
    error "no place next to the 100 nearest flops of the shortest chains keeps the hold margin for [$flop getName]"
  }
  puts "eco: [$flop getName] stitched into chain $target $placed [$next getName], [format %.1f [expr {$gap / 1000.0}]] um away"
  lappend changed_links $link {*}$new_links
}
set chains [scan_chains]
set lengths [lmap members $chains {llength $members}]
puts "eco: chain lengths after [describe $lengths]"
set index 0
foreach members $chains {
  foreach flop $new_flops {
    if {[lsearch -exact $members $flop] >= 0} {
      puts "eco: [$flop getName] is in chain $index, [lsearch -exact $members $flop] of [llength $members]"
    }
  }
  incr index
}

# Report every changed link
set channel [open $build_dir/report.txt a]
foreach pin $changed_links {
  set figures {}
  foreach {corner side} {ss max ff min ss min} {
    set slack [link_slack [link_end $pin] $corner $side]
    lappend figures [format "%s %s %.1f" [expr {$side eq "max" ? "setup" : "hold"}] [string toupper $corner] $slack]
    if {$side eq "min" && $slack < $hold_margin} {
      error "the link to [pin_name [link_end $pin]] has [format %.1f $slack] ps of hold at $corner, under the $hold_margin ps margin"
    }
  }
  set line "chain balance, scan_enable free, link to [pin_name [link_end $pin]]: [join $figures {, }]"
  puts "eco: $line"
  puts $channel $line
}
puts $channel "chain balance: lengths [describe $lengths], before [describe $lengths_before]"
close $channel

# Route the changed nets globally
set nets [unroute_changed $before]
if {[llength [$block getInsts]] != [llength [dict keys [lindex $before 0]]]} {
  error "the chain step changed the cell count"
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
puts "eco: [llength $nets] nets to route again: [join $nets {, }]"
set channel [open $out/rerouted.txt w]
puts $channel [join $nets \n]
close $channel
save_stage chains balanced.odb
