# Setup on the ready and valid ports

set odb $::env(PORT_ODB)
set spef $::env(PORT_SPEF)
set out $::env(PORT_REPORT)
foreach file [concat $odb $spef] {
  if {![file exists $file]} {
    error "port: $file does not exist"
  }
}
source flow/setup.tcl

# Time the routed layout on the flow's SPEF, or a placed one on estimated wires
# With a SPEF the clock is propagated, so the port budgets count from the mean arrival, as in the final stage.
# The SDC is read before the SPEF, because a load that it sets afterwards is timed wrongly until the SPEF is read again.
if {$spef ne ""} {
  set ::clock_tree_built 1
}
open_stage $odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {$spef ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set wires "extracted wires from $spef, propagated clock"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from the placement, ideal clock"
}

# Find the worst setup path of each group at the slow corner
# A group that has no path stops the report, since an empty group would read as met.
proc worst {label args} {
  set paths [find_timing_paths {*}$args -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "port: no setup path $label"
  }
  set ranked [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
  set failing [llength [lmap entry $ranked {expr {[lindex $entry 0] < 0 ? 1 : [continue]}}]]
  lassign [lindex $ranked 0] slack path
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set line [format "%-32s %8.1f ps  %5d endpoints, %4d failing  worst %s to %s" \
    $label $slack [llength $paths] $failing $start $end]
  puts "port: $line"
  return $line
}

set report [open $out w]
puts $report "Setup at SS of the ready and valid ports, $odb, $wires"
puts $report ""
puts $report [worst "from residual_ready" -from [get_ports residual_ready]]
foreach port {coeff_ready residual_valid} {
  puts $report [worst "into $port" -to [get_ports $port]]

  # Time the data input of the register behind the port too, which takes the reset straight from its port
  set register [get_fanin -to [get_ports $port] -startpoints_only -only_cells]
  if {[llength $register] != 1} {
    error "port: $port comes from [llength $register] registers, not one"
  }
  set data [lmap pin [get_pins -of_objects $register] {
    expr {[get_property $pin lib_pin_name] eq "D" ? $pin : [continue]}
  }]
  puts $report [worst "into the $port register" -to $data]
}
close $report

# Add the worst path of each port in full
foreach {option port} {-from residual_ready -to coeff_ready -to residual_valid} {
  tee -file $out -append [list report_checks $option [get_ports $port] -path_delay max -corner ss -fields {fanout cap slew} -digits 1]
}
puts "port: wrote $out"

# Reach and minimum delay of scan_enable
# The functional mode holds scan_enable by case analysis, so its delay to the scan and test enables is read with that lifted.
# The reach is the latest arrival at any of its loads at SS, and the minimum delay the earliest at FF, from the port at 0.
unset_case_analysis [get_ports scan_enable]
set_input_delay 0 -clock core_clk [get_ports scan_enable]
set lines {}
foreach {side corner label} {max ss "the last %.1f ps after the port at SS" min ff "the first %.1f ps after the port at FF"} {
  set paths [find_timing_paths -from [get_ports scan_enable] -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "port: no $side path from scan_enable at $corner"
  }
  set extreme ""
  set extreme_pin ""
  foreach path $paths {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {$extreme eq "" || ($side eq "max" && $arrival > $extreme) || ($side eq "min" && $arrival < $extreme)} {
      set extreme $arrival
      set extreme_pin [get_full_name [get_property $path endpoint]]
    }
  }
  lappend lines [format "scan_enable reaches %d loads, $label (%s)" [llength $paths] $extreme $extreme_pin]
}
set report [open $out a]
foreach line $lines {
  puts "port: $line"
  puts $report "\n$line"
}
close $report
