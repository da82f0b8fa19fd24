# Port timing of the hand-off models against sign-off

source flow/config.tcl
source tests/views/ports.tcl
set views $::env(VIEWS_DIR)
set timing $::env(SIGNOFF_TIMING)
set tolerance $::env(PORT_TOLERANCE_PS)
set corner $::env(COMPARE_CORNER)
set side [dict get {SS max FF min} $corner]
set label [dict get {SS setup FF hold} $corner]
set table_file $views/port_comparison_$corner.txt
set ports [rtl_ports rtl/$design.sv]

# Slack at each port from sign-off's path reports
# Each path names its start and end; an input port starts a path and an output port ends one.
proc signoff_slacks {folder side} {
  global ports
  set files [glob -nocomplain -type f $folder/*]
  if {[llength $files] == 0} {
    error "no report in $folder"
  }
  set slacks {}
  set paths 0
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start ""
    set end ""
    set type ""
    foreach line [split $text \n] {
      if {[regexp {^\s*Startpoint:\s+(\S+)} $line -> start]} {
        set end ""
        set type ""
      } elseif {[regexp {^\s*Endpoint:\s+(\S+)} $line -> end]} {
      } elseif {[regexp {^\s*Path Type:\s+(max|min)} $line -> type]} {
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack\s+\((MET|VIOLATED)\)} $line -> slack]} {
        if {$start eq "" || $end eq "" || $type eq ""} {
          error "$file: a slack line with no start, end or path type before it"
        }
        incr paths
        if {$type eq $side} {
          foreach port [list $start $end] {
            if {[dict exists $ports $port] && $port ne "core_clk"} {
              if {![dict exists $slacks $port] || $slack < [dict get $slacks $port]} {
                dict set slacks $port $slack
              }
            }
          }
        }
        set start ""
      }
    }
  }
  if {$paths == 0} {
    error "no timing path in the reports of $folder"
  }
  return $slacks
}

# Clock arrival that the views recorded for a corner
proc clock_arrival {file} {
  set arrival {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(late|early)_ps\s+(-?[0-9.]+)$} $line -> side value]} {
      dict set arrival $side $value
    }
  }
  close $channel
  if {![dict exists $arrival late] || ![dict exists $arrival early]} {
    error "$file gives no late and early clock arrival"
  }
  return $arrival
}

# Write a wrapper that holds the block as one cell
set wrapper $views/compare_top.v
set channel [open $wrapper w]
set names [lsort -unique [lmap name [dict keys $ports] {regsub {\[\d+\]$} $name ""}]]
set widths {}
puts $channel "module compare_top ([join $names {, }]);"
dict for {name direction} $ports {
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    puts $channel "  $direction $name;"
  } else {
    if {![dict exists $widths $bus] || $bit >= [dict get $widths $bus]} {
      dict set widths $bus [expr {$bit + 1}]
    }
  }
}
dict for {bus width} $widths {
  puts $channel "  [dict get $ports "$bus\[0\]"] \[[expr {$width - 1}]:0\] $bus;"
}
puts $channel "  $design u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel

# Read the model of the corner with the driver of the inputs
set signoff [signoff_slacks $timing/func/$corner $side]
set arrival [clock_arrival $views/${design}_${corner}_clock.txt]
read_liberty $views/${design}_$corner.lib
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${driver_vt}_${corner}_nldm_*.lib*]
read_verilog $wrapper
link_design compare_top

# Read the port budgets on a virtual clock
# The model's arcs count from the clock pin, while sign-off counts each port delay from the register clock pin nearest the mean arrival.
# A virtual clock with that pin's arrival as its latency carries the budgets, so both count from the same point.
# Only the clock, the global derates and the port lines are taken, and the uncertainty is given to both clocks.
# The clock pin keeps no driving cell, as when the model was written.
create_clock -name io_clk -period $clock_period
set_clock_latency -max [dict get $arrival late] [get_clocks io_clk]
set_clock_latency -min [dict get $arrival early] [get_clocks io_clk]
set channel [open constraints/func.sdc]
set text [read $channel]
close $channel
foreach line [split $text \n] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_case_analysis|set_driving_cell|set_load|set_input_delay|set_output_delay) } $line]
      || ([regexp {^set_timing_derate } $line] && ![string match {*get_lib_cells*} $line])} {
    eval [string map {{{*}$outside} {-clock io_clk} {[get_clocks core_clk]} {[get_clocks {core_clk io_clk}]}} $line]
  }
}
set_input_transition 0 [get_ports core_clk]

# Propagate the clock as a chip does after its tree
# With an ideal clock OpenSTA also subtracts the model's insertion delay at the clock pin, which the check arcs already hold.
set_propagated_clock [get_clocks core_clk]

# Compare each port
set rows {}
set compared 0
foreach port [lsort -dictionary [dict keys $ports]] {
  set direction [dict get $ports $port]
  if {$port in $unclocked_inputs} continue
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
  }
  set model [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "-"}]
  set reported [expr {[dict exists $signoff $port] ? [format %.1f [dict get $signoff $port]] : "-"}]
  set difference "-"
  set verdict "not reported"
  if {$model eq "-"} {
    set verdict "no arc"
    fail views "$corner $label: the model gives no path at $port"
  } elseif {$reported ne "-"} {
    set difference [format %.1f [expr {$model - $reported}]]
    set verdict ok
    incr compared
    if {$difference > $tolerance} {
      set verdict optimistic
      fail views "$corner $label at $port: the model gives $model ps, sign-off $reported ps"
    }
  }
  lappend rows [list $corner $label $port $direction $model $reported $difference $verdict]
}

# Write the table
set channel [open $table_file w]
puts $channel "# Written by tests/views/compare_ports.tcl (make check-views)"
puts $channel "# Port slack in ps from the hand-off timing models in $views, timed in OpenSTA with the functional budgets,"
puts $channel "# against the worst slack that sign-off reports at the same port in $timing/func."
puts $channel "# A model may read at most $tolerance ps better than sign-off."
puts $channel ""
puts $channel [format "%-6s %-6s %-20s %-7s %10s %10s %10s  %s" corner check port side model signoff difference verdict]
foreach row $rows {
  puts $channel [format "%-6s %-6s %-20s %-7s %10s %10s %10s  %s" {*}$row]
}
close $channel
puts "views: compared $compared port checks with sign-off, table in $table_file"

if {$compared == 0} {
  fail views "sign-off reports no port that the models could be compared with"
}
if {$failures} {
  puts "views: $failures failures against sign-off"
  exit 1
}
puts "views: every port of both models within $tolerance ps of sign-off or worse"
