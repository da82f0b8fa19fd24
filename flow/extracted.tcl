# Timing on extracted wires

# Open a routed database without constraints
proc open_routed {odb} {
  global platform_dir dont_use
  puts "eco: reading $odb"
  read_db $odb
  set_dont_use $dont_use
  source $platform_dir/setRC.tcl
}

# Extract the routed wires with the kit's rules
# The kit has one set of rules, so one SPEF serves every corner.
proc extract_wires {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  puts "eco: wrote $spef"
}

# Annotate every corner and read a mode's constraints on the extracted clock tree
# The port budgets follow the mean clock arrival, so the constraints are read once the clock nets carry their wires.
# The SPEF is then read again, because an output load that the constraints set after it is timed wrongly until then.
proc read_extracted {spef mode} {
  global corners
  foreach pass {clock loads} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    if {$pass eq "clock"} {
      read_sdc constraints/$mode.sdc
    }
  }
  puts "eco: annotated [join $corners {, }] from $spef, $mode mode"
}

# Give the worst and total slack at one corner, in ps
proc slack {corner side} {
  set scene [sta::find_scene $corner]
  return [format "%.1f (total %.1f)" [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
}

# Count slew, capacitance and fanout violations at both corners
# Every line of the report must be a heading or a violation, so a change of format stops the stage.
proc violations {mode file} {
  set counts {}
  foreach corner {ss ff} {
    tee -quiet -variable text [list report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner]
    set channel [open $file a]
    puts $channel "Violations ($mode) at [string toupper $corner]"
    puts $channel $text
    close $channel
    set found {slew 0 capacitance 0 fanout 0}
    set kind ""
    foreach line [split $text \n] {
      set line [string trim $line]
      if {$line eq "" || [string match Pin* $line] || [regexp {^-+$} $line]} {
        continue
      }
      if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
        continue
      }
      if {$kind eq "" || ![string match "*(VIOLATED)" $line]} {
        error "unparsed line in the violation report: $line"
      }
      dict incr found $kind
    }
    lappend counts "[string toupper $corner] [join [dict values $found] /]"
  }
  return "slew/cap/fanout misses [join $counts {, }]"
}

# Write a line of figures to the log and the report
proc record {line} {
  global build_dir
  puts "eco: $line"
  set channel [open $build_dir/eco/report.txt a]
  puts $channel $line
  puts $channel ""
  close $channel
}

# Report setup, hold and the electrical limits under the functional constraints
# Hold is then read again with scan_enable free, as hold repair sees it, which times the scan paths of every register.
proc report_extracted {label} {
  global build_dir
  set file $build_dir/eco/report.txt
  set figures [list "setup SS [slack ss max]" "hold FF [slack ff min]" "hold SS [slack ss min]" [violations func $file]]
  record "$label, func: [join $figures {, }]"
  unset_case_analysis [get_ports scan_enable]
  set figures [list "hold FF [slack ff min]" "hold SS [slack ss min]" [violations "free enable" $file]]
  set_case_analysis 0 [get_ports scan_enable]
  record "$label, scan_enable free: [join $figures {, }]"
}

# Report hold and the electrical limits under the shift constraints, and how many registers they clock
proc report_shift {label} {
  global build_dir
  set pins [all_registers -edge_triggered -clock_pins]
  set clocked 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      incr clocked
    }
  }
  set figures [list "hold FF [slack ff min]" "hold SS [slack ss min]" [violations shift $build_dir/eco/report.txt]]
  record "$label, shift: [join $figures {, }], $clocked of [llength $pins] registers clocked"
}
