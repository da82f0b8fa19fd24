# Port timing of the hand-off models against sign-off

source flow/config.tcl
source tests/views/ports.tcl
set views $::env(VIEWS_DIR)
set timing $::env(SIGNOFF_TIMING)
set tolerance $::env(PORT_TOLERANCE_PS)
set corner $::env(COMPARE_CORNER)
set table_file $views/port_comparison_$corner.txt
set ports [rtl_ports $top_rtl]

# Read sign-off's timing facts of the corner
# Sign-off lists each endpoint's worst path, so an input counts only where it starts that path, and its
# figure can lie above its own worst slack. That errs towards the model reading worse, never better.
set facts $timing/func/$corner/sta.tsv
if {![file exists $facts]} {
  error "no $facts"
}
set signoff {}
set delays {}
set uncertainty {}
set signoff_reference ""
set period ""
set channel [open $facts]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    slack {
      lassign $fields - side role on_port slack end start
      set port [expr {$on_port ? $end : $start}]
      if {![dict exists $ports $port]} continue
      set slack [expr {1000.0 * $slack}]
      if {![dict exists $signoff $side $port] || $slack < [dict get $signoff $side $port]} {
        dict set signoff $side $port $slack
      }
    }
    reference {
      lassign $fields - clock pin mean
      if {$clock eq "core_clk"} {
        set signoff_reference $pin
        set signoff_mean [expr {1000.0 * $mean}]
      }
    }
    clock {
      if {[lindex $fields 1] eq "core_clk"} {
        set period [expr {1000.0 * [lindex $fields 2]}]
      }
    }
    sdc {
      set command [lindex $fields 1]
      set sides {max min}
      if {"-max" in $fields || "-setup" in $fields} {
        set sides max
      } elseif {"-min" in $fields || "-hold" in $fields} {
        set sides min
      }
      set value [lsearch -inline -regexp [lrange $fields 2 end] {^-?[0-9.]+$}]
      if {$command eq "set_clock_uncertainty"} {
        foreach side $sides {
          dict set uncertainty $side [expr {1000.0 * $value}]
        }
      } elseif {$command in {set_input_delay set_output_delay}} {
        set port [string range [lindex $fields end] [string length ports:] end]
        foreach side $sides {
          dict set delays $side $port [expr {1000.0 * $value}]
        }
      }
    }
  }
}
close $channel
foreach {name value} [list "slack" [dict size $signoff] "reference pin" $signoff_reference "clock uncertainty" [dict size $uncertainty] \
    "clock period" $period "port delay" [dict size $delays]] {
  if {$value eq "" || $value == 0} {
    error "$facts gives no $name at $corner"
  }
}
puts "views: sign-off gives the slack at [dict size [dict get $signoff max]] ports for setup and [dict size [dict get $signoff min]] for hold at $corner, counted from $signoff_reference"

# Read the reference arrivals that the views recorded
set reference {}
set channel [open $views/${design}_${corner}_reference.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(pin|late_ps|early_ps)\s+(\S+)$} $line -> key value]} {
    dict set reference $key $value
  }
}
close $channel
if {[dict size $reference] != 3} {
  error "$views/${design}_${corner}_reference.txt gives no pin with its late and early arrival"
}
if {[dict get $reference pin] ne $signoff_reference} {
  error "the views counted from [dict get $reference pin] and sign-off from $signoff_reference"
}
set views_mean [expr {([dict get $reference late_ps] + [dict get $reference early_ps]) / 2}]
if {abs($views_mean - $signoff_mean) > 1.0} {
  error [format "the reference pin arrives at %.1f ps in the views' session and %.1f ps in sign-off's" $views_mean $signoff_mean]
}
set arrival [dict create max [dict get $reference late_ps] min [dict get $reference early_ps]]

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
read_liberty $views/${design}_$corner.lib
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${driver_vt}_${corner}_nldm_*.lib*]
read_verilog $wrapper
link_design compare_top

# Read the clock, drivers, loads and global derates of the functional constraints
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

# Count the port budgets from the reference pin's arrival
# Two virtual clocks stand for the pin, as the model has no registers: one with its late arrival for setup and one with its early
# arrival for hold, as sign-off takes them.
foreach {side clock check} {max io_late setup min io_early hold} {
  create_clock -name $clock -period $period
  set_clock_latency [dict get $arrival $side] [get_clocks $clock]
  set_clock_uncertainty -$check [dict get $uncertainty $side] [get_clocks $clock]
  dict for {port delay} [dict get $delays $side] {
    if {![dict exists $ports $port] || $port eq "core_clk"} continue
    if {[dict get $ports $port] eq "input"} {
      set_input_delay -clock $clock -$side -add_delay $delay [get_ports $port]
    } else {
      set_output_delay -clock $clock -$side -add_delay $delay [get_ports $port]
    }
  }
}

# Compare each port
# The model leaves out the 5% derates, so at an input it may read better by 5% of the path's inner delay and of the clock latency.
# The inner delay follows from sign-off's slack, the period, the uncertainty and the budget.
# At an output the model and sign-off must agree within the tolerance both ways, except for hold: the model gives only the late
# clock-to-output time, so hold at an output is listed and not held to a bound. Setup at the outputs of the FF model is compared
# too, because it shows a fast model that took the slow clock-to-output times.
set checks [dict get {SS {max input max output} FF {min input min output max output}} $corner]
set rows {}
set compared 0
foreach {side direction} $checks {
  set label [dict get {max setup min hold} $side]
  foreach port [lsort -dictionary [dict keys $ports]] {
    if {[dict get $ports $port] ne $direction || $port in $unclocked_inputs} continue
    if {![dict exists $signoff $side $port]} {
      lappend rows [list $corner $label $port $direction - - - - "not reported"]
      continue
    }
    set reported [dict get $signoff $side $port]
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $side]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
    }
    if {[llength $ends] == 0} {
      lappend rows [list $corner $label $port $direction - [format %.1f $reported] - - "no arc"]
      fail views "$corner $label: the model gives no path at $port"
      continue
    }
    set model [get_property [lindex $ends 0] slack]
    set difference [expr {$model - $reported}]
    set bound $tolerance
    if {$direction eq "input"} {
      set budget [expr {[dict exists $delays $side $port] ? [dict get $delays $side $port] : 0.0}]
      if {$side eq "max"} {
        set inner [expr {$period - [dict get $uncertainty max] - $budget - $reported}]
      } else {
        set inner [expr {$reported + [dict get $uncertainty min] - $budget}]
      }
      set bound [expr {$tolerance + 0.05 * (max($inner, 0.0) + [dict get $arrival $side])}]
      set verdict [expr {$difference > $bound ? "optimistic" : "ok"}]
    } elseif {$side eq "min"} {
      set bound ""
      set verdict "late only"
    } elseif {$difference > $bound} {
      set verdict optimistic
    } elseif {$difference < -$bound} {
      set verdict pessimistic
    } else {
      set verdict ok
    }
    if {$verdict in {optimistic pessimistic}} {
      fail views [format "%s %s at %s: the model gives %.1f ps, sign-off %.1f ps, more than %.1f ps apart" \
        $corner $label $port $model $reported $bound]
    }
    incr compared
    lappend rows [list $corner $label $port $direction [format %.1f $model] [format %.1f $reported] \
      [format %.1f $difference] [expr {$bound eq "" ? "-" : [format %.1f $bound]}] $verdict]
  }
}

# Write the table
set channel [open $table_file w]
puts $channel "# Written by tests/views/compare_ports.tcl (make check-views)"
puts $channel "# Port slack in ps at $corner from the hand-off model $views/${design}_$corner.lib, timed in OpenSTA with the"
puts $channel "# port budgets counted from $signoff_reference, against sign-off's slack in $facts."
puts $channel "# The model may read better than sign-off by at most the bound, and at an output also no worse."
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
