# Clock tree report

source flow/setup.tcl
set odb $::env(CLOCK_ODB)
set out $::env(CLOCK_REPORT)
set ::clock_tree_built 1
open_stage $odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set failures 0

# Record a miss
proc fail {message} {
  global failures
  puts "clock: FAIL $message"
  incr failures
}

# Take parasitics from the routed wires where there are any
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "clock: extracting the routed wires"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $out].spef
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  puts "clock: estimating wires from the placement"
  estimate_parasitics -placement
}
read_sdc constraints/func.sdc
report_worst_slack -max > /dev/null

# A tree must be there
set clock_pins [all_registers -edge_triggered -clock_pins]
set buffers [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^(clkbuf|delaybuf)}]]
if {$buffers == 0} {
  fail "no clock tree buffers in $odb"
}

# Sort the clock pins
# Flops are the register tree, and clock gates are inner points of it. SRAM clock pins are judged apart.
set flops {}
foreach pin $clock_pins {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $master] && ![string match fakeregfile* $master]} {
    lappend flops $pin
  }
}
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend srams [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      dict set sram_nets "[$inst getName]/[[$iterm getMTerm] getName]" [[$iterm getNet] getName]
    }
  }
}
puts "clock: [llength $flops] flops and [llength $srams] SRAM clock pins"
if {[llength $srams] != 8} {
  fail "expected 8 SRAM clock pins, found [llength $srams]"
}

# Registers at the ports
# The scan enable reaches every flop and is held in operation, so it is left out.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_enable"} {
    lappend inputs $port
  }
}
set port_registers {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
set port_pins {}
foreach pin $flops {
  if {[get_full_name [get_cells -of_objects $pin]] in $port_registers} {
    lappend port_pins $pin
  }
}
puts "clock: [llength $port_pins] registers at the ports"

# Fine gates and their flops
# A fine gate drives its flops directly, and the flops that hang on leaf buffers give the spread that they must keep.
set fine_gates {}
set fine_flop_pins {}
foreach inst [$block getInsts] {
  if {![fine_gate $inst]} continue
  set pins {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend pins $pin
      dict set fine_flop_pins [get_full_name $pin] [$inst getName]
    }
  }
  lappend fine_gates [list $inst $pins]
}
set leaf_flops [lmap pin $flops {expr {[dict exists $fine_flop_pins [get_full_name $pin]] ? [continue] : $pin}}]
puts "clock: [llength $fine_gates] fine gates with [dict size $fine_flop_pins] flops, [llength $leaf_flops] flops on leaf buffers"

# A port register must not sit behind a fine gate, on its output or further down
proc behind_fine_gate {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[fine_gate $inst]} {
      return [$inst getName]
    }
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
      break
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  return ""
}

# Take every register that a functional port reaches or is reached from, not only the worst path's, and leave out
# the scan ports, which reach whichever flops the chains begin and end with.
set scan_ports [get_ports -quiet {scan_in* scan_out*}]
set functional {}
set ends [get_fanout -flat -endpoints_only -only_cells -from [lmap port $inputs {expr {$port in $scan_ports ? [continue] : $port}}]]
set starts [get_fanin -flat -startpoints_only -only_cells -to [lmap port [all_outputs] {expr {$port in $scan_ports ? [continue] : $port}}]]
foreach cell [concat $ends $starts] {
  dict set functional [get_full_name $cell] 1
}
set functional_pins [lmap pin $flops {expr {[dict exists $functional [get_full_name [get_cells -of_objects $pin]]] ? $pin : [continue]}}]
puts "clock: [llength $functional_pins] flops on paths from or to functional ports"
foreach pin $functional_pins {
  set gate [behind_fine_gate $pin]
  if {$gate ne ""} {
    fail "port register [get_full_name [get_cells -of_objects $pin]] is clocked behind the fine gate $gate"
  }
}

# Summarize a set of clock pins against a mean
proc summary {label pins side mean} {
  set times [lmap pin $pins {get_property $pin arrival_${side}_rise}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offset [expr {max(abs($low - $mean), abs($high - $mean))}]
  return [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f %12.1f" $label [llength $times] $low $average $high [expr {$high - $low}] $offset]
}

set report [open $out w]
puts $report "Clock arrival at core_clk's registers, in ps, from [file tail $odb]"
puts $report "Late arrival is taken at the slow corner and early arrival at the fast corner, with the 5% derates."
puts $report ""

# Insertion delay and skew
foreach side {max min} corner {"slow, late" "fast, early"} {
  set times [lmap pin $flops {get_property $pin arrival_${side}_rise}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $side $mean
  puts $report "Corner $corner: flop mean [format %.1f $mean]"
  puts $report [format "%-22s %6s %8s %8s %8s %8s %12s" set pins min mean max skew "off mean"]
  puts $report [summary "flops" $flops $side $mean]
  puts $report [summary "port registers" $port_pins $side $mean]
  puts $report [summary "SRAM clock pins" $srams $side $mean]
  puts $report [summary "flops on leaf buffers" $leaf_flops $side $mean]
  if {[dict size $fine_flop_pins]} {
    puts $report [summary "flops on fine gates" [concat {*}[lmap entry $fine_gates {lindex $entry 1}]] $side $mean]
  }
  puts $report ""
  puts [format "clock: %s corner, flop insertion %s, mean %.1f" $corner [lrange [summary flops $flops $side $mean] 2 4] $mean]
}

# Each SRAM clock pin
# The SRAM view limits its clock pins to 227 ps of transition, and the pin's driver has its own capacitance limit.
# An SRAM pin must arrive within the flops' own spread at both corners.
set transition_limit 227.0
puts $report "SRAM clock pins"
puts $report [format "%-34s %9s %9s %11s %11s %9s %9s %9s" pin "late" "early" "late off" "early off" "slew" "load fF" "limit fF"]
foreach pin $srams {
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set slew [get_property $pin slew_max]
  set net [dict get $sram_nets $name]
  set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
  tee -quiet -variable check_report [list report_check_types -max_capacitance -net $net -verbose]
  if {![regexp {max capacitance\s+([0-9.]+)\s+capacitance\s+([0-9.]+)} $check_report -> limit load]} {
    fail "$name: no capacitance check for the net $net"
    continue
  }
  puts $report [format "%-34s %9.1f %9.1f %11.1f %11.1f %9.1f %9.2f %9.2f" $name $late $early \
    [expr {$late - [dict get $means max]}] [expr {$early - [dict get $means min]}] $slew $load $limit]
  if {$slew > $transition_limit} {
    fail "$name: transition [format %.1f $slew] ps above $transition_limit ps"
  }
  if {$load > $limit} {
    fail "$name: driver load [format %.2f $load] fF above its limit [format %.2f $limit] fF"
  }
  foreach side {max min} value [list $late $early] {
    set times [lmap flop $flops {get_property $flop arrival_${side}_rise}]
    if {$value < [tcl::mathfunc::min {*}$times] || $value > [tcl::mathfunc::max {*}$times]} {
      fail "$name: arrival [format %.1f $value] ps outside the flops' spread at the $side side"
    }
  }
}

# Each fine gate's branch
# Its flops must arrive within the spread of the flops on leaf buffers at both corners, and the gate's output is held
# to the clock slew limit. The transition is taken at the slow corner, which is above the typical one of the limit.
set clock_slew_limit 60.0
foreach side {max min} {
  set times [lmap pin $leaf_flops {get_property $pin arrival_${side}_rise}]
  dict set leaf_range $side [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
puts $report ""
puts $report "Fine gates, arrival against the flop mean (late at SS, early at FF)"
puts $report [format "%-64s %-20s %5s %7s %7s %7s %7s %7s %7s %7s" gate cell flops "SS min" "SS mean" "SS max" "FF min" "FF mean" "FF max" slew]
set worst_offset 0.0
set worst_slew 0.0
foreach entry $fine_gates {
  lassign $entry inst pins
  set name [$inst getName]
  if {[llength $pins] == 0} {
    fail "$name drives no flop"
    continue
  }
  set figures {}
  foreach side {max min} {
    set times [lmap pin $pins {get_property $pin arrival_${side}_rise}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [dict get $means $side]
    lappend figures [expr {$low - $mean}] [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}] [expr {$high - $mean}]
    lassign [dict get $leaf_range $side] range_low range_high
    if {$low < $range_low || $high > $range_high} {
      fail [format "%s: flops at %.1f to %.1f ps, outside the leaf flops' %.1f to %.1f ps at the %s side" $name $low $high $range_low $range_high $side]
    }
    set worst_offset [expr {max($worst_offset, abs($low - $mean), abs($high - $mean))}]
  }
  set slew [get_property [get_pins "$name/GCLK"] slew_max]
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$slew > $clock_slew_limit} {
    fail [format "%s: transition %.1f ps above %.1f ps" $name $slew $clock_slew_limit]
  }
  puts $report [format "%-64s %-20s %5d %+7.1f %+7.1f %+7.1f %+7.1f %+7.1f %+7.1f %7.1f" $name \
    [string map {_ASAP7_75t_L ""} [[$inst getMaster] getName]] [llength $pins] {*}$figures $slew]
}
if {[llength $fine_gates]} {
  puts [format "clock: fine gates' flops at most %.1f ps off the mean, worst transition %.1f ps" $worst_offset $worst_slew]
}
close $report
puts "clock: wrote $out"

if {$failures} {
  puts "clock: $failures failures"
  exit 1
}
puts "clock: every SRAM clock pin and fine gate within its limits and the flops' spread, and no port register behind a fine gate"
