# ECO 1 repair on extracted wires

source flow/setup.tcl
source flow/timing.tcl
source flow/extracted.tcl
source eco/eco1_procs.tcl
set ::clock_tree_built 1

# Worst setup or hold slack of the intake at one corner, in ps
# The intake is every path into or out of its registers, so it takes in every path through the new cones.
proc intake_slack {corner side} {
  set cells [get_cells -quiet {u_intake.* status_error$* coeff_ready$*}]
  set pins {}
  foreach pin [get_pins -of_objects $cells] {
    if {[get_property $pin direction] eq "input" && [get_name $pin] in {D SI}} {
      lappend pins $pin
    }
  }
  # Read each search's slack before the next search, which frees its paths
  set worst ""
  foreach direction {-to -from} objects [list $pins $cells] {
    foreach path [find_timing_paths -path_delay $side -scenes $corner $direction $objects -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "no timed path into or out of the intake at $corner"
  }
  return [format %.1f $worst]
}

# Write the intake's worst slack to the log and the ECO's report
proc report_intake {label} {
  global build_dir
  set line "$label, intake: setup SS [intake_slack ss max], hold FF [intake_slack ff min], hold SS [intake_slack ss min]"
  puts "eco: $line"
  set channel [open $build_dir/report.txt a]
  puts $channel $line
  close $channel
}

# Remove the fillers beside cells that a repair added or resized, so the legalizer finds room next to them
proc clear_fill {insts reach} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    lappend boxes [list [expr {[$box xMin] - $width - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $width + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set outer [list [tcl::mathfunc::min {*}[lmap area $boxes {lindex $area 0}]] [tcl::mathfunc::min {*}[lmap area $boxes {lindex $area 1}]] \
    [tcl::mathfunc::max {*}[lmap area $boxes {lindex $area 2}]] [tcl::mathfunc::max {*}[lmap area $boxes {lindex $area 3}]]]
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= [lindex $outer 0] || [$box xMin] >= [lindex $outer 2] || [$box yMax] <= [lindex $outer 1] || [$box yMin] >= [lindex $outer 3]} {
      continue
    }
    foreach area $boxes {
      lassign $area x_low y_low x_high y_high
      if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# Settings of the round
# The first round sized the new cells on Steiner estimates of the nets it changed, and came out 9.6 ps worse at SS once
# those nets were routed and extracted. The second round therefore repairs setup to 15 ps.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set stage repair
  set setup_margin 5
} else {
  set stage repair$round
  set setup_margin 15
}
set out $build_dir/$stage
file mkdir $out
open_routed $::env(ECO_ROUTED)
read_extracted $::env(ECO_SPEF) func
routing_setup
set block [ord::get_db_block]
set before [snapshot]
report_extracted "round $round, before repair"
report_intake "round $round, before repair"

# Leave every start cell and every unchanged net as the release has them
# Only the cells that the edit added may be resized, and only the nets that it rerouted may be buffered, so no start
# cell moves and no other net changes. The flags are cleared again before the database is written.
proc read_list {path} {
  set channel [open $path]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}
source $build_dir/cones/cones.tcl
set added [dict create]
foreach gate $cone_gates {
  dict set added [lindex $gate 0] 1
}
foreach entry $cone_registers {
  lassign $entry base state master name
  if {$state eq "added"} {
    dict set added [regsub -all {([][])} $name {\\\1}] 1
  }
}
set rerouted [dict create]
foreach name [read_list $build_dir/edit/rerouted.txt] {
  dict set rerouted $name 1
}
set touchable_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    incr touchable_cells
  } else {
    $inst setDoNotTouch 1
  }
}
set touchable_nets 0
foreach net [$block getNets] {
  if {[dict exists $rerouted [$net getName]]} {
    incr touchable_nets
  } elseif {![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
puts "eco: repair may change $touchable_cells cells and $touchable_nets nets"

# Repair on the extracted wires
# As in the frozen post-route stage, changed nets are estimated by Steiner trees and the rest keep their extraction.
global_route -start_incremental
est::set_parasitics_src placement
unset_dont_use [get_lib_cells *_SL]

# Repair slew, capacitance and fanout
repair_design -slew_margin 5 -cap_margin 5
report_extracted "round $round, after repair_design"
report_intake "round $round, after repair_design"

# Remove the synthesis buffers in front of the new registers' D pins in the second round
# Those are the last stage of the paths that the first round left short. The resizer's own buffer removal and gate
# cloning stopped on the global route of an untouched net (RSZ-0074), so the buffers are named here.
if {$round > 1} {
  set registers [register_map]
  set buffers {}
  foreach entry $cone_registers {
    lassign $entry base state
    set source [driver [[[dict get $registers $base] findITerm D] getNet]]
    if {$state eq "added" && $source ne "NULL"} {
      set inst [$source getInst]
      if {[buffer $inst] && [dict exists $added [$inst getName]]} {
        lappend buffers [$inst getName]
      }
    }
  }
  puts "eco: removing the buffers [join $buffers {, }]"
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  report_extracted "round $round, after buffer removal"
  report_intake "round $round, after buffer removal"
}

# Repair setup at SS with scan_enable held at 0
# Only sizes, pins and threshold voltages of the new cells change. A buffer before the loads of a rerouted net would
# also reach start cells, which the resizer refuses (RSZ-3006).
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning
report_extracted "round $round, after setup repair"
report_intake "round $round, after setup repair"

# Repair hold in both modes
# The enable is left free so that the shift paths get hold buffers too, and its own setup is left out as in the frozen flow.
unset_case_analysis [get_ports scan_enable]
set_false_path -setup -from [get_ports scan_enable]
repair_timing -hold -hold_margin 5 -setup_margin $setup_margin
unset_path_exceptions -setup -from [get_ports scan_enable]
set_case_analysis 0 [get_ports scan_enable]
report_extracted "round $round, after hold repair"
report_intake "round $round, after hold repair"
check_slvt eco

# Clear the flags
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Legalize the new and resized cells beside their places
lassign $before cells pins
set changed {}
set added_here 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added_here
    lappend changed $inst
  } elseif {[dict get $cells $name] ne [cell_state $inst]} {
    if {![dict exists $added $name]} {
      error "repair changed start cell $name"
    }
    lappend changed $inst
  }
}
set removed_here [expr {[dict size $cells] + $added_here - [llength [$block getInsts]]}]
puts "eco: repair added $added_here cells, changed [expr {[llength $changed] - $added_here}] and removed $removed_here"
set fill_removed 0
set fill_added 0
if {[llength $changed]} {
  set fill_removed [clear_fill $changed 270]
  legalize $changed
  set fill_added [refill]
}
puts "eco: placement: $fill_removed fillers removed, $fill_added added"

# Route the changed nets globally
set nets [unroute_changed $before]
global_route -end_incremental -congestion_report_file $out/congestion.rpt
puts "eco: [llength $nets] nets to route again"
set channel [open $out/rerouted.txt w]
puts $channel [join $nets \n]
close $channel
save_stage $stage repaired.odb
