# Placed timing report

source flow/setup.tcl
set odb $::env(REPORT_ODB)
set out $::env(REPORT_DIR)
file mkdir $out
open_stage $odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Hold the scan enable as the functional mode does
# open_stage frees it for repair, and the paths it starts are false in this mode.
set_case_analysis 0 [get_ports scan_enable]
estimate_parasitics -placement

# Summarize setup and hold
set summary [open $out/summary.txt w]
puts $summary "worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
puts $summary "total negative setup slack [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
puts $summary "worst hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
close $summary
puts "report: wrote $out/summary.txt"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.txt

# List the accumulator loops
# Each accumulator bit has one path from its own clock pin back to its own data pin.
set loops {}
foreach inst [get_cells -hierarchical *u_lane.accumulator*] {
  set name [get_full_name $inst]
  set ends [find_timing_paths -from [get_pins $name/CLK] -to [get_pins $name/D] -path_delay max]
  if {[llength $ends] == 0} continue
  set end [lindex $ends 0]
  set cells {}
  foreach point [get_property $end points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    dict set cells [get_full_name $cell] [get_property $cell ref_name]
  }
  set vt {L 0 R 0 SL 0}
  dict for {cell master} $cells {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} {
      dict incr vt $tag
    }
  }
  lappend loops [list [get_property $end slack] $name [dict get $vt L] [dict get $vt R] [dict get $vt SL]]
}
set loops [lsort -real -index 0 $loops]
set file [open $out/accumulator_loops.txt w]
puts $file "slack_ps register LVT_cells RVT_cells SLVT_cells"
foreach loop [lrange $loops 0 49] {
  lassign $loop slack name lvt rvt slvt
  puts $file "[format %.1f $slack] $name $lvt $rvt $slvt"
}
close $file
puts "report: [llength $loops] accumulator loops, worst [format %.1f [lindex $loops 0 0]] ps"
puts "report: wrote $out"
