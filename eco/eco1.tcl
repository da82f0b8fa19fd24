# ECO 1 on release 1.1

source flow/setup.tcl
source eco/eco1_procs.tcl
set db [ord::get_db]

# Open release 1.1's final database
set start $::env(ECO_START)
puts "eco: reading $start"
read_db $start
set_dont_use $dont_use
set block [ord::get_db_block]
set before [snapshot]
routing_setup
global_route -start_incremental

# Read the cones of the patched synthesis
source $build_dir/cones/cones.tcl
set registers [register_map]
puts "eco: [dict size $registers] scan flops, [llength $cone_registers] registers to reconnect, [llength $cone_gates] cone gates"

# Collect the old cones behind the changed registers
# A cone ends at a register, clock gate, macro or port, like the cones of the synthesis.
set old_cone [dict create]
foreach entry $cone_registers {
  lassign $entry base state
  if {$state ne "changed"} {
    continue
  }
  if {![dict exists $registers $base]} {
    error "register $base is not in $start"
  }
  set queue [list [[[dict get $registers $base] findITerm D] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[sequential $inst] || [dict exists $old_cone $inst]} {
      continue
    }
    dict set old_cone $inst 1
    foreach input [input_pins $inst] {
      lappend queue [$input getNet]
    }
  }
}
puts "eco: [dict size $old_cone] cells in the old cones"

# Add the new registers as scan flops
set new_cells {}
set new_flops {}
foreach entry $cone_registers {
  lassign $entry base state master name
  if {$state ne "added"} {
    continue
  }
  # The database escapes the brackets of bit indices in names
  set name [regsub -all {([][])} $name {\\\1}]
  set twin [scan_twin $master]
  if {$twin eq "" || [$block findInst $name] ne "NULL"} {
    error "cannot add $name as a scan flop of $master"
  }
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict set registers $base $flop
  lappend new_cells $flop
  lappend new_flops $flop
  puts "eco: added $name as $twin"
}

# Find the net that the logic of an input port reads, past the port's own buffers
proc port_net {bit} {
  set bterm [[ord::get_db_block] findBTerm $bit]
  if {$bterm eq "NULL"} {
    error "no port $bit"
  }
  set net [$bterm getNet]
  while 1 {
    set sinks [loads $net]
    if {[llength $sinks] != 1 || ![buffer [[lindex $sinks 0] getInst]]} {
      return $net
    }
    set net [output_net [[lindex $sinks 0] getInst]]
  }
}

# Resolve a cone reference to a net of the database
set cone_nets [dict create]
proc cone_net {reference} {
  global registers cone_nets
  set block [ord::get_db_block]
  lassign $reference kind key pin
  switch $kind {
    net {
      if {![dict exists $cone_nets $key]} {
        if {[$block findNet $key] ne "NULL"} {
          error "net $key is already in the database"
        }
        dict set cone_nets $key [odb::dbNet_create $block $key]
      }
      return [dict get $cone_nets $key]
    }
    port {
      return [port_net $key]
    }
    register - cell {
      if {$kind eq "register"} {
        if {![dict exists $registers $key]} {
          error "register $key is not in the database"
        }
        set inst [dict get $registers $key]
      } else {
        set inst [$block findInst [regsub -all {([][])} $key {\\\1}]]
      }
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "eco1_[regsub -all {[^A-Za-z0-9_]+} $key _]_$pin"]
      }
      return [$iterm getNet]
    }
  }
  error "unknown cone reference $reference"
}

# Copy the cone gates
foreach gate $cone_gates {
  lassign $gate name master connections
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name is already in the database"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [cone_net $reference]
  }
  lappend new_cells $inst
}

# Drive each register's D from its new cone
foreach root $cone_roots {
  lassign $root base reference
  set pin [[dict get $registers $base] findITerm D]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect [cone_net $reference]
}

# Sweep the old cone cells that drive nothing now
set removed_cells 0
set swept 1
while {$swept} {
  set swept 0
  foreach inst [dict keys $old_cone] {
    set net [output_net $inst]
    if {$net ne "NULL" && ([llength [loads $net]] || [llength [$net getBTerms]])} {
      continue
    }
    dict unset old_cone $inst
    set inputs [lmap iterm [input_pins $inst] {$iterm getNet}]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    foreach input $inputs {
      if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      }
    }
    incr removed_cells
    set swept 1
  }
}
puts "eco: cones: [llength $new_cells] cells added ([llength $new_flops] flops, [llength $cone_gates] gates), $removed_cells old cone cells removed, [dict size $old_cone] kept"
save_stage edit edited.odb

# Aim each new cell at the mean of what it connects to
# A cell is drawn to the drivers of its inputs and the loads of its output, and new neighbours are averaged
# over a few rounds. Clock, scan and enable pins are left out, because those nets are joined at the nearest register.
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new $inst 1
}
set fixed [dict create]
set moving [dict create]
foreach inst $new_cells {
  set points {}
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set others [list [driver $net]]
    } else {
      set others [loads $net]
    }
    foreach other $others {
      if {$other eq "NULL"} {
        continue
      }
      set other_inst [$other getInst]
      if {[dict exists $is_new $other_inst]} {
        lappend neighbours $other_inst
      } else {
        lappend points [center $other_inst]
      }
    }
    if {[$iterm isInputSignal] && [driver $net] eq "NULL"} {
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  dict set fixed $inst $points
  dict set moving $inst $neighbours
}
set all_points [concat {*}[dict values $fixed]]
set middle [list [expr {[tcl::mathop::+ {*}[lmap point $all_points {lindex $point 0}]] / [llength $all_points]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $all_points {lindex $point 1}]] / [llength $all_points]}]]
set target [dict create]
foreach inst $new_cells {
  dict set target $inst $middle
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set points [concat [dict get $fixed $inst] [lmap other [dict get $moving $inst] {dict get $target $other}]]
    if {[llength $points]} {
      dict set target $inst [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    }
  }
}

# Place the new cells in the fill around their targets
set placing {}
foreach inst $new_cells {
  lappend placing $inst [dict get $target $inst]
}
set fill_removed [place_in_fill $placing 20000]
legalize $new_cells
set fill_added [refill]
puts "eco: placement: $fill_removed fillers removed, $fill_added added"

# Clock each new flop from the leaf of the nearest intake register
# The tree keeps its cells and places. Scan enable is taken from the same register, whose pin hangs on the
# enable's buffer tree.
set enable_nets [dict create]
set queue [list [[$block findBTerm scan_enable] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  dict set enable_nets $net 1
  foreach iterm [loads $net] {
    if {[buffer [$iterm getInst]]} {
      lappend queue [output_net [$iterm getInst]]
    }
  }
}
set intake [dict filter $registers key u_intake.*]
foreach flop $new_flops {
  set nearest ""
  dict for {base inst} $intake {
    if {[lsearch -exact $new_flops $inst] >= 0} {
      continue
    }
    set gap [distance [center $inst] [center $flop]]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $inst
      set nearest_gap $gap
    }
  }
  set clock [[$nearest findITerm CLK] getNet]
  set enable [[$nearest findITerm SE] getNet]
  if {![dict exists $enable_nets $enable]} {
    error "[$nearest getName]'s SE net [$enable getName] is not on scan_enable's buffer tree"
  }
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $enable
  puts "eco: [$flop getName] clocked by [$clock getName] and enabled by [$enable getName], as [$nearest getName] [format %.1f [expr {$nearest_gap / 1000.0}]] um away"
}

# Stitch the new flops into the chain nearest them
# Each new flop goes in ahead of the chain's flop nearest to it, whose scan input it takes over.
set chains [scan_chains]
set lengths_before [lmap members $chains {llength $members}]
set nearest_chain ""
set index 0
foreach members $chains {
  foreach inst $members {
    foreach flop $new_flops {
      set gap [distance [center $inst] [center $flop]]
      if {$nearest_chain eq "" || $gap < $nearest_gap} {
        set nearest_chain $index
        set nearest_gap $gap
      }
    }
  }
  incr index
}
foreach flop $new_flops {
  set next ""
  foreach inst [lindex $chains $nearest_chain] {
    set gap [distance [center $inst] [center $flop]]
    if {$next eq "" || $gap < $next_gap} {
      set next $inst
      set next_gap $gap
    }
  }
  set scan_input [$next findITerm SI]
  set link [$scan_input getNet]
  $scan_input disconnect
  [$flop findITerm SI] connect $link
  $scan_input connect [[$flop findITerm QN] getNet]
  puts "eco: [$flop getName] stitched into chain $nearest_chain ahead of [$next getName]"
}
set lengths [lmap members [scan_chains] {llength $members}]
puts "eco: chain lengths $lengths, before $lengths_before"

# Route the changed nets globally
set rerouted [unroute_changed $before]
global_route -end_incremental -congestion_report_file $build_dir/edit/congestion.rpt
puts "eco: [llength $rerouted] nets to route again"
set channel [open $build_dir/edit/rerouted.txt w]
puts $channel [join $rerouted \n]
close $channel
save_stage edit placed.odb
