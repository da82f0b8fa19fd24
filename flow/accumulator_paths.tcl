# Accumulator loop paths

source flow/setup.tcl
set odb $::env(PATHS_ODB)
set spef $::env(PATHS_SPEF)
set out $::env(PATHS_OUT)
set count 50
set ::clock_tree_built 1
file mkdir [file dirname $out]

# Read the layout and its wires
# Without a SPEF the wires are estimated from the placement, which is fit only for trying the script.
puts "paths: reading $odb"
read_db $odb
if {$spef eq "estimate"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "wires estimated from the placement (estimate_parasitics -placement), not extracted"
} else {
  if {![file exists $spef]} {
    error "no parasitics at $spef"
  }
  read_spef $spef
  set wires "parasitics from $spef"
}
puts "paths: $wires"
read_sdc constraints/func.sdc
report_worst_slack -max > /dev/null

# Find the lane registers
# Flat synthesis keeps the lane and the register in each flop's name.
set pattern {^(u_first_pass|u_second_pass)\.g_lane\[(\d+)\]\.u_lane\.(accumulator|product|product_hold|product_load|product_add)(?:\[(\d+)\])?\$}
set accumulators {}
set launch {}
foreach cell [get_cells -hierarchical *.u_lane.*] {
  set name [get_full_name $cell]
  if {![regexp $pattern $name -> engine lane register bit]} continue
  set clock_pin [sta::find_pin $name/CLK]
  if {$clock_pin eq "NULL"} continue
  if {$register eq "accumulator"} {
    lappend accumulators [list $engine $lane $bit $name]
  } elseif {$register eq "product"} {
    dict lappend launch "$engine $lane product" $clock_pin
  } else {
    dict lappend launch "$engine $lane enable" $clock_pin
  }
}
puts "paths: [llength $accumulators] accumulator registers"
if {[llength $accumulators] == 0} {
  error "no accumulator register found in $odb"
}

# Slack in ps with one decimal, or a dash
proc ps_text {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

# Slack of the worst path from some registers to a data pin, or an empty string
proc worst_slack {from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# Time each loop and its two other inputs
set loops {}
set untimed {}
foreach accumulator $accumulators {
  lassign $accumulator engine lane bit name
  set clock_pin [sta::find_pin $name/CLK]
  set data_pin [sta::find_pin $name/D]
  set ends [find_timing_paths -from $clock_pin -to $data_pin -path_delay max]
  if {[llength $ends] == 0} {
    lappend untimed $name
    continue
  }
  # Take what is needed from the path first, because the next search frees it
  set end [lindex $ends 0]
  set slack [get_property $end slack]

  # Count the cells on the loop by threshold voltage
  set cells {}
  foreach point [get_property $end points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    dict set cells [get_full_name $cell] [get_property $cell ref_name]
  }
  set vt {L 0 SL 0 other 0}
  dict for {cell master} $cells {
    if {[regexp {_ASAP7_75t_(L|SL)$} $master -> tag]} {
      dict incr vt $tag
    } else {
      dict incr vt other
    }
  }

  # Compare the hold enable with the product bus
  set enable ""
  set product ""
  if {[dict exists $launch "$engine $lane enable"]} {
    set enable [worst_slack [dict get $launch "$engine $lane enable"] $data_pin]
  }
  if {[dict exists $launch "$engine $lane product"]} {
    set product [worst_slack [dict get $launch "$engine $lane product"] $data_pin]
  }
  if {$enable eq "" && $product eq ""} {
    set critical none
  } elseif {$product eq "" || ($enable ne "" && $enable <= $product)} {
    set critical enable
  } else {
    set critical product
  }
  lappend loops [list $slack $engine $lane $bit [dict size $cells] \
    [dict get $vt L] [dict get $vt SL] [dict get $vt other] $critical $enable $product $name]
}
set loops [lsort -real -index 0 $loops]
puts "paths: [llength $loops] loops timed, [llength $untimed] without a path"
if {[llength $untimed]} {
  error "no loop path through [llength $untimed] accumulator registers, the first [lindex $untimed 0]"
}

# Count SLVT in the block
# Fill and tap cells are left out, because the filler beside each cell takes that cell's flavour.
set block_cells 0
set block_slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]} continue
  incr block_cells
  if {[string match *_SL $master]} {
    incr block_slvt
  }
}

# Write the table
set worst [lrange $loops 0 [expr {$count - 1}]]
set text [open $out.txt w]
set csv [open $out.csv w]
puts $text "# Written by flow/accumulator_paths.tcl (make accumulator-paths) from $odb"
puts $text "# Setup at SS with the functional constraints (5% derates, 30 ps uncertainty, propagated clock), $wires"
puts $text "# Cells are those on the loop path, the accumulator flop included. Critical input is the lane's hold enable"
puts $text "# (product_hold, product_load, product_add) or its product bus, whichever has the smaller slack into the same pin."
puts $text ""
puts $text [format "%4s %-13s %4s %3s %8s %5s %4s %4s %5s %8s %10s %11s" \
  rank engine lane bit slack_ps cells LVT SLVT other critical enable_ps product_ps]
puts $csv "rank,engine,lane,bit,slack_ps,cells,lvt,slvt,other,critical_input,enable_slack_ps,product_slack_ps,register"
set rank 0
foreach loop $worst {
  incr rank
  lassign $loop slack engine lane bit cells lvt slvt_cells other critical enable product name
  puts $text [format "%4d %-13s %4d %3d %8.1f %5d %4d %4d %5d %8s %10s %11s" \
    $rank $engine $lane $bit $slack $cells $lvt $slvt_cells $other $critical [ps_text $enable] [ps_text $product]]
  puts $csv [join [list $rank $engine $lane $bit [format %.1f $slack] $cells $lvt $slvt_cells $other $critical \
    [ps_text $enable] [ps_text $product] $name] ,]
}
close $csv

# Summarize the worst paths by lane
set lanes {}
set path_cells 0
set path_slvt 0
set enable_critical 0
foreach loop $worst {
  lassign $loop slack engine lane bit cells lvt slvt_cells other critical
  dict incr lanes "$engine g_lane\[$lane\]"
  incr path_cells $cells
  incr path_slvt $slvt_cells
  if {$critical eq "enable"} {
    incr enable_critical
  }
}
set lanes [lsort -stride 2 -index 1 -integer -decreasing $lanes]
set worst_slack [lindex $loops 0 0]
set worst_lane "[lindex $loops 0 1] g_lane\[[lindex $loops 0 2]\]"
set worst_engines {}
foreach loop $worst {
  dict incr worst_engines [lindex $loop 1]
}
set slvt_block [expr {100.0 * $block_slvt / $block_cells}]
set slvt_paths [expr {100.0 * $path_slvt / $path_cells}]

puts $text ""
puts $text "Loops timed: [llength $loops]"
puts $text "Worst loop slack: [format %.1f $worst_slack] ps, in $worst_lane"
puts $text "Lanes among the $count worst loops:"
dict for {lane number} $lanes {
  puts $text [format "  %-26s %3d" $lane $number]
}
puts $text "Critical input among them: hold enable $enable_critical, product bus [expr {[llength $worst] - $enable_critical}]"
puts $text [format "SLVT on these paths: %d of %d cells (%.1f%%)" $path_slvt $path_cells $slvt_paths]
puts $text [format "SLVT in the block: %d of %d cells without fill and taps (%.1f%%), against a cap of 25%%" $block_slvt $block_cells $slvt_block]

# Read the figures in a paragraph
if {[dict size $worst_engines] == 1} {
  set engines "all [llength $worst] are in [lindex $worst_engines 0]"
} else {
  set engines [join [lmap {engine number} $worst_engines {format "%d are in %s" $number $engine}] " and "]
}
set first_lanes [join [lmap {lane number} [lrange $lanes 0 5] {format "%s (%d)" $lane $number}] ", "]
puts $text ""
puts $text [format "The worst accumulator loop has %.1f ps of slack at SS with 5%% OCV, in %s. Of the %d worst loops, %s. The lanes with most of them are %s. The hold enable is the critical input on %d of these paths and the product bus on %d. SLVT makes up %.1f%% of the cells on them, and %.1f%% of the block's cells against the cap of 25%%." \
  $worst_slack $worst_lane [llength $worst] $engines $first_lanes $enable_critical [expr {[llength $worst] - $enable_critical}] $slvt_paths $slvt_block]
close $text

# Report the worst loop in full, with its two inputs
lassign [lindex $loops 0] slack engine lane bit
set name [lindex $loops 0 end]
set fields {fanout cap slew}
set clock_pin [sta::find_pin $name/CLK]
set data_pin [sta::find_pin $name/D]
report_checks -from $clock_pin -to $data_pin -path_delay max -fields $fields -digits 1 > ${out}_worst.txt
foreach input {enable product} {
  if {[dict exists $launch "$engine $lane $input"]} {
    report_checks -from [dict get $launch "$engine $lane $input"] -to $data_pin -path_delay max -fields $fields -digits 1 >> ${out}_worst.txt
  }
}

puts [format "paths: worst loop %.1f ps in %s, SLVT %.1f%% of the block" $worst_slack $worst_lane $slvt_block]
puts "paths: wrote $out.txt, $out.csv and ${out}_worst.txt"
