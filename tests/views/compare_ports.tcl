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

# Worst slack at each port in sign-off's path reports, with that path's external time and derate share
# The external time is where the path's input delay ends, or where its output delay starts, counted from the clock edge.
# It holds the arrival of the register clock pin that sign-off counts the budget from.
# The derate share of an input path is 5% of its delay inside the block and of its capture clock latency, which the model leaves out.
proc signoff_paths {folder side} {
  global ports
  set files [glob -nocomplain -type f $folder/*]
  if {[llength $files] == 0} {
    error "no report in $folder"
  }
  set found {}
  set paths 0
  foreach file $files {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set start ""
    foreach line $lines {
      if {[regexp {^\s*Startpoint:\s+(\S+)} $line -> start]} {
        set end ""
        set type ""
        set edges {}
        set external ""
        set external_time ""
        set arrival ""
        set latency ""
        set previous ""
        continue
      }
      if {$start eq ""} continue

      # Take the path time, the last number ahead of the description
      set time ""
      if {[regexp {^\s*((?:-?[0-9.]+\s+)+)[^0-9\s-]} $line -> numbers]} {
        set time [lindex $numbers end]
      }
      if {[regexp {^\s*Endpoint:\s+(\S+)} $line -> end]} {
      } elseif {[regexp {^\s*Path Type:\s+(max|min)} $line -> type]} {
      } elseif {[regexp {clock \S+ \((rise|fall) edge\)} $line] && $time ne ""} {
        lappend edges $time
      } elseif {[regexp {(input|output) external delay} $line] && $time ne ""} {
        set external [expr {$time - [lindex $edges end]}]
        set external_time $time
      } elseif {[regexp {data arrival time} $line] && $time ne "" && $arrival eq ""} {
        set arrival $time
      } elseif {[regexp {clock uncertainty} $line] && [llength $edges] == 2 && $previous ne ""} {
        set latency [expr {$previous - [lindex $edges end]}]
      } elseif {[regexp {(-?[0-9.]+)\s+slack\s+\((MET|VIOLATED)\)} $line -> slack]} {
        if {$end eq "" || $type eq "" || [llength $edges] == 0} {
          error "$file: a path from $start without an endpoint, path type or clock edge"
        }
        incr paths
        foreach port [list $start $end] {
          if {$type ne $side || ![dict exists $ports $port] || $port eq "core_clk"} continue
          if {$external eq ""} {
            error "$file: the path at $port has no external delay line"
          }
          set share 0.0
          if {[dict get $ports $port] eq "input"} {
            if {$arrival eq "" || $latency eq ""} {
              error "$file: the path from $port has no data arrival or capture clock latency"
            }
            set share [expr {0.05 * ($arrival - $external_time + $latency)}]
          }
          if {![dict exists $found $port] || $slack < [lindex [dict get $found $port] 0]} {
            dict set found $port [list $slack $external $share]
          }
        }
        set start ""
      }
      if {$time ne ""} {
        set previous $time
      }
    }
  }
  if {$paths == 0} {
    error "no timing path in the reports of $folder"
  }
  return $found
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
  } elseif {![dict exists $widths $bus] || $bit >= [dict get $widths $bus]} {
    dict set widths $bus [expr {$bit + 1}]
  }
}
dict for {bus width} $widths {
  puts $channel "  [dict get $ports "$bus\[0\]"] \[[expr {$width - 1}]:0\] $bus;"
}
puts $channel "  $design u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel

# Read the model of the corner with the driver of the inputs
set signoff [signoff_paths $timing/func/$corner $side]
puts "views: sign-off reports [dict size $signoff] ports at $corner"
read_liberty $views/${design}_$corner.lib
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${driver_vt}_${corner}_nldm_*.lib*]
read_verilog $wrapper
link_design compare_top

# Read the clock, its drivers, loads and global derates from the functional constraints
# The port delays come from sign-off's own paths instead, so that both count from the same register clock arrival.
set channel [open constraints/func.sdc]
set text [read $channel]
close $channel
foreach line [split $text \n] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_case_analysis|set_driving_cell|set_load) } $line]
      || ([regexp {^set_timing_derate } $line] && ![string match {*get_lib_cells*} $line])} {
    eval $line
  }
}

# Propagate the clock as a chip does after its tree
# With an ideal clock OpenSTA also subtracts the model's insertion delay at the clock pin, which the check arcs already hold.
set_propagated_clock [get_clocks core_clk]

# Carry each port's external time on a virtual clock
# Sign-off's external time at an output already holds its uncertainty, so the virtual clock has none.
create_clock -name io_clk -period $clock_period
dict for {port values} $signoff {
  set external [lindex $values 1]
  if {[dict get $ports $port] eq "input"} {
    set_input_delay -clock io_clk -$side $external [get_ports $port]
  } else {
    set_output_delay -clock io_clk -$side [expr {-$external}] [get_ports $port]
  }
}

# Compare each port
# The model gives only the late clock-to-output time, so hold at an output is listed and not held to the bound.
set rows {}
set compared 0
foreach port [lsort -dictionary [dict keys $ports]] {
  set direction [dict get $ports $port]
  if {$port in $unclocked_inputs} continue
  if {![dict exists $signoff $port]} {
    lappend rows [list $corner $label $port $direction - - - - "not reported"]
    continue
  }
  lassign [dict get $signoff $port] reported external share
  set reported [format %.1f $reported]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
  }
  if {[llength $ends] == 0} {
    lappend rows [list $corner $label $port $direction - $reported - - "no arc"]
    fail views "$corner $label: the model gives no path at $port"
    continue
  }
  set model [format %.1f [get_property [lindex $ends 0] slack]]
  set difference [format %.1f [expr {$model - $reported}]]
  set bound [format %.1f [expr {$tolerance + $share}]]
  if {$direction eq "output" && $side eq "min"} {
    set bound -
    set verdict "late only"
  } elseif {$difference > $bound} {
    set verdict optimistic
    fail views "$corner $label at $port: the model gives $model ps, sign-off $reported ps, more than $bound ps apart"
  } else {
    set verdict ok
  }
  incr compared
  lappend rows [list $corner $label $port $direction $model $reported $difference $bound $verdict]
}

# Write the table
set channel [open $table_file w]
puts $channel "# Written by tests/views/compare_ports.tcl (make check-views)"
puts $channel "# Port slack in ps from the hand-off model $views/${design}_$corner.lib, timed in OpenSTA with each port's"
puts $channel "# external time from sign-off's worst path there, against that path's slack in $timing/func/$corner."
puts $channel "# The model may read better than sign-off by at most the bound: $tolerance ps, and at an input 5% of the path's"
puts $channel "# inner delay and capture clock latency, which are derated in sign-off and not in the model."
puts $channel ""
set format "%-6s %-6s %-20s %-7s %10s %10s %10s %8s  %s"
puts $channel [format $format corner check port side model signoff difference bound verdict]
foreach row $rows {
  puts $channel [format $format {*}$row]
}
close $channel
puts "views: compared $compared ports at $corner with sign-off, table in $table_file"

if {$compared == 0} {
  fail views "sign-off reports no port that the model could be compared at"
}
if {$failures} {
  puts "views: $failures failures against sign-off at $corner"
  exit 1
}
puts "views: every port of the $corner model within its bound of sign-off or worse"
