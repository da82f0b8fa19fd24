# Placement of one unit

source flow/setup.tcl
set odb $::env(UNIT_ODB)
set unit $::env(UNIT_NAME)
set out $::env(UNIT_REPORT)
file mkdir [file dirname $out]
open_stage $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Unit of a register or gate by its name
# Flat synthesis keeps the unit in register names, except for the registers behind a unit's output ports, which take the signal's name at the top.
# A ready is driven by the unit that receives the data.
set top_names {
  coeff_ready u_intake main_ready u_line_buffer small_ready u_transform_4x4 corner_ready u_secondary
  turned_ready u_line_buffer first_line_ready u_first_pass first_result_ready u_transpose
  second_line_ready u_second_pass second_result_ready u_wavelet main_residual_ready u_output
  small_residual_ready u_output main_block_done u_output output_empty u_output order_pop u_output
  residual_valid u_output residual_data u_output transform_4x4_busy u_transform_4x4
  coeff_ u_intake main_ u_intake small_residual_ u_transform_4x4 small_ u_intake status_ u_intake
  order_ u_intake corner_ u_line_buffer first_line_ u_line_buffer turned_ u_secondary
  first_result_ u_first_pass first_pass_ u_first_pass second_line_ u_transpose
  second_result_ u_second_pass second_pass_ u_second_pass main_residual_ u_wavelet wavelet_ u_wavelet
  unit_reset u_reset
}
set gate_units {
  u_gate_4x4 u_transform_4x4 u_gate_first_pass u_first_pass u_gate_second_pass u_second_pass
  u_gate_wavelet u_wavelet
}
proc register_unit {name} {
  global top_names gate_units
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> prefix]} {
    if {[dict exists $gate_units $prefix]} {
      return [dict get $gate_units $prefix]
    }
    return $prefix
  }
  foreach {pattern owner} $top_names {
    if {[string match $pattern* $name]} {
      return $owner
    }
  }
  return top
}

# Sort cells into registers, macros and logic
set registers {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set owner($id) u_transpose
    lappend macros $inst
  } elseif {[$master isSequential]} {
    set owner($id) [register_unit [$inst getName]]

    # Give a register that synthesis left unnamed to the unit whose clock gate drives it
    set clock [$inst findITerm CLK]
    if {$owner($id) eq "top" && $clock ne "NULL" && [$clock getNet] ne "NULL" && [[$clock getNet] getFirstOutput] ne "NULL"} {
      set gate [[[$clock getNet] getFirstOutput] getInst]
      if {[regexp {^(u_gate_[a-z0-9_]+)\.} [$gate getName] -> prefix] && [dict exists $gate_units $prefix]} {
        set owner($id) [dict get $gate_units $prefix]
      }
    }
    dict lappend registers $owner($id) $inst
  }
}
if {![dict exists $registers $unit]} {
  error "unit: no register belongs to $unit"
}
puts "unit: [dict size $registers] units, [llength [dict get $registers $unit]] registers in $unit"

# Trace each unit's register inputs back through logic to registers and ports
# Scan and clock pins are left out, so that only the function counts.
proc data_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      lappend pins $iterm
    }
  }
  return $pins
}
foreach sink [dict keys $registers] {
  set queue [concat {*}[lmap inst [dict get $registers $sink] {data_inputs $inst}]]
  set seen [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [[lindex $queue $index] getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      dict set fanin $sink port:[$bterm getName] 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set id [$inst getId]
    if {[info exists owner($id)]} {
      dict set fanin $sink register:[$inst getName] $inst
      continue
    }
    if {[dict exists $seen $id]} continue
    dict set seen $id 1
    lappend labels($id) $sink
    lappend queue {*}[data_inputs $inst]
  }
}

puts "unit: traced the inputs of [dict size $registers] units"

# Gather the unit's cells
# Logic belongs to the unit when it feeds no other unit's registers.
set members {}
set inside [dict create]
set shared 0
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[info exists owner($id)]} {
    if {$owner($id) eq $unit} {
      lappend members $inst
      dict set inside $id 1
    }
  } elseif {[info exists labels($id)]} {
    set sinks [lsort -unique $labels($id)]
    if {$sinks eq [list $unit]} {
      lappend members $inst
      dict set inside $id 1
    } elseif {$unit in $sinks} {
      incr shared
    }
  }
}

# Report the spread of a list of cells
proc center {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
proc area {inst} {
  global dbu
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
proc spread {name cells} {
  set total [tcl::mathop::+ 0.0 {*}[lmap inst $cells {area $inst}]]
  set xs [lsort -real [lmap inst $cells {lindex [center $inst] 0}]]
  set ys [lsort -real [lmap inst $cells {lindex [center $inst] 1}]]
  set count [llength $xs]
  if {$count == 0} {
    return [format "%-38s none" $name]
  }
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set low [expr {$count / 10}]
  set high [expr {$count - 1 - $count / 10}]
  format "%-38s %6d cells, %6.0f um2, centroid %6.1f %6.1f, box %6.1f %6.1f to %6.1f %6.1f, 80%% within x %6.1f to %6.1f, y %6.1f to %6.1f" \
    $name $count $total $mean_x $mean_y [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end] \
    [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]
}

puts "unit: $unit has [llength $members] cells, and shares $shared more with other units"
set report [open $out w]
puts $report "unit $unit in $odb"
puts $report ""
puts $report [spread "$unit registers" [dict get $registers $unit]]
puts $report [spread "$unit registers and own logic" $members]
puts $report "logic shared with other units: $shared cells"
foreach other [lsort [dict keys $registers]] {
  if {$other ne $unit} {
    puts $report [spread "$other registers" [dict get $registers $other]]
  }
}

# Count the unit's cells in the channel between the SRAM pairs and in the north and south bands
set core [$block getCoreArea]
set west [expr {[tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] xMin}]] / double($dbu)}]
set east [expr {[tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] xMax}]] / double($dbu)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set channel_bottom [expr {[tcl::mathfunc::max {*}[lmap macro $macros {
  expr {[[$macro getBBox] yMax] < $middle ? [[$macro getBBox] yMax] : 0}
}]] / double($dbu)}]
set channel_top [expr {[tcl::mathfunc::min {*}[lmap macro $macros {
  expr {[[$macro getBBox] yMin] > $middle ? [[$macro getBBox] yMin] : 1e12}
}]] / double($dbu)}]
set bands {channel 0 north 0 south 0 middle 0}
foreach inst $members {
  lassign [center $inst] x y
  if {$y >= $channel_top} {
    dict incr bands north
  } elseif {$y <= $channel_bottom} {
    dict incr bands south
  } elseif {$x >= $west && $x <= $east} {
    dict incr bands channel
  } else {
    dict incr bands middle
  }
}
puts $report ""
puts $report [format "channel between the SRAM pairs: x %.1f to %.1f, y %.1f to %.1f" $west $east $channel_bottom $channel_top]
puts $report "unit cells by band: [join [lmap {band count} $bands {format "%s %d" $band $count}] {, }]"

# Sum the cell area in the channel by unit
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  lassign [center $inst] x y
  if {$x < $west || $x > $east || $y < $channel_bottom || $y > $channel_top} continue
  set id [$inst getId]
  if {[info exists owner($id)]} {
    set group $owner($id)
  } elseif {[info exists labels($id)] && [llength [lsort -unique $labels($id)]] == 1} {
    set group [lindex $labels($id) 0]
  } elseif {[info exists labels($id)]} {
    set group shared
  } else {
    set group other
  }
  dict set occupied $group [expr {([dict exists $occupied $group] ? [dict get $occupied $group] : 0.0) + [area $inst]}]
}
puts $report [format "channel area %.0f um2, of which cells %.0f um2: %s" \
  [expr {($east - $west) * ($channel_top - $channel_bottom)}] [tcl::mathop::+ 0.0 {*}[dict values $occupied]] \
  [join [lmap group [lsort [dict keys $occupied]] {format "%s %.0f" $group [dict get $occupied $group]}] {, }]]

# Show where the unit's cells lie on a grid of 10 by 5 bins, north at the top
set die [$block getDieArea]
set columns 10
set rows 5
foreach inst $members {
  lassign [center $inst] x y
  set column [expr {min($columns - 1, int($x * $dbu / [$die dx] * $columns))}]
  set row [expr {min($rows - 1, int($y * $dbu / [$die dy] * $rows))}]
  dict incr grid $row,$column
}
puts $report "unit cells on a 10 by 5 grid of the die:"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line ""
  for {set column 0} {$column < $columns} {incr column} {
    append line [format %6d [expr {[dict exists $grid $row,$column] ? [dict get $grid $row,$column] : 0}]]
  }
  puts $report $line
}

# Sum the wire length of the unit's nets by cell centers, without scan and clock pins
proc net_length {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {SI SE CLK}} continue
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
set nets [dict create]
foreach inst $members {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {SI SE CLK}} {
      dict set nets [$net getName] $net
    }
  }
}
set internal 0
set internal_length 0.0
set boundary [dict create]
set boundary_length [dict create]
dict for {name net} $nets {
  set others {}
  foreach iterm [$net getITerms] {
    set id [[$iterm getInst] getId]
    if {[[$iterm getMTerm] getName] in {SI SE CLK} || [dict exists $inside $id]} continue
    if {[info exists owner($id)]} {
      lappend others $owner($id)
    } elseif {[info exists labels($id)]} {
      lappend others [join [lsort -unique $labels($id)] +]
    } else {
      lappend others other
    }
  }
  foreach bterm [$net getBTerms] {
    lappend others port
  }
  set length [net_length $net]
  if {[llength $others] == 0} {
    incr internal
    set internal_length [expr {$internal_length + $length}]
    continue
  }
  set side [join [lsort -unique $others] ,]
  dict incr boundary $side
  dict set boundary_length $side [expr {([dict exists $boundary_length $side] ? [dict get $boundary_length $side] : 0.0) + $length}]
}
puts $report ""
puts $report [format "unit nets: %d, %.0f um" [dict size $nets] [expr {$internal_length + [tcl::mathop::+ 0.0 {*}[dict values $boundary_length]]}]]
puts $report [format "  inside the unit: %d nets, %.0f um" $internal $internal_length]
foreach side [lsort [dict keys $boundary]] {
  puts $report [format "  to %s: %d nets, %.0f um" $side [dict get $boundary $side] [dict get $boundary_length $side]]
}

# Sum the wire length of the whole design the same way
set total 0.0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    set total [expr {$total + [net_length $net]}]
  }
}
puts $report [format "design nets without scan and clock pins: %.0f um" $total]
puts [format "unit: %d nets of the unit, %.0f um of the design's wire" [dict size $nets] $total]

# List the registers and ports that feed the unit, and those that it feeds
puts $report ""
set from_units [dict create]
set to_units [dict create]
dict for {key inst} [dict get $fanin $unit] {
  if {![string match port:* $key] && $owner([$inst getId]) ne $unit} {
    dict lappend from_units $owner([$inst getId]) $inst
  }
}
foreach other [lsort [dict keys $from_units]] {
  puts $report [spread "fed by $other" [dict get $from_units $other]]
}
set ports [lsort [lmap key [dict keys [dict get $fanin $unit]] {expr {[string match port:* $key] ? [string range $key 5 end] : [continue]}}]]
puts $report "ports feeding the unit: [expr {[llength $ports] ? $ports : "none"}]"
dict for {sink entries} $fanin {
  if {$sink eq $unit} continue
  dict for {key inst} $entries {
    if {[string match register:* $key] && $owner([$inst getId]) eq $unit} {
      dict lappend to_units $sink $inst
    }
  }
}
foreach other [lsort [dict keys $to_units]] {
  puts $report [spread "$unit registers feeding $other" [dict get $to_units $other]]
}

# Follow the scan chains through the unit
set links 0
set outside_links 0
foreach inst [dict get $registers $unit] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  set driver [[$si getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  incr links
  set id [[$driver getInst] getId]
  if {![dict exists $inside $id]} {
    incr outside_links
  }
}
puts $report ""
puts $report "scan links into the unit's registers: $links, of which $outside_links come from outside the unit"

# Time the paths into and out of the unit at the slow corner
puts "unit: timing at SS on estimated wires"
set_case_analysis 0 [get_ports scan_enable]
estimate_parasitics -placement
set names [dict create]
foreach inst [dict get $registers $unit] {
  dict set names [string map {\\ ""} [$inst getName]] 1
}
set unit_cells [lmap cell [get_cells *] {
  expr {[dict exists $names [string map {\\ ""} [get_full_name $cell]]] ? $cell : [continue]}
}]
if {[llength $unit_cells] != [dict size $names]} {
  error "unit: [llength $unit_cells] of [dict size $names] registers found for timing"
}
set data_pins [lmap pin [get_pins -of_objects $unit_cells] {
  expr {[get_property $pin lib_pin_name] in {D ENA} && [get_property $pin direction] eq "input" ? $pin : [continue]}
}]

# Leave out the scan inputs, whose paths are false in the functional mode
puts $report ""
foreach {label direction objects} [list "into the unit's registers" -to $data_pins "from the unit's registers" -from $unit_cells] {
  set paths [find_timing_paths $direction $objects -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1]
  set slacks [lsort -real [lmap path $paths {
    expr {[get_property [get_property $path endpoint] lib_pin_name] eq "SI" ? [continue] : [get_property $path slack]}
  }]]
  if {[llength $slacks] == 0} {
    error "unit: no setup path $label"
  }
  set failing [llength [lmap slack $slacks {expr {$slack < 0 ? 1 : [continue]}}]]
  puts $report [format "worst setup slack at SS %s: %.1f ps, %d of %d endpoints failing" $label [lindex $slacks 0] $failing [llength $slacks]]
}
puts $report [format "design worst setup slack at SS: %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $report

# Estimate power at the slow corner with the tool's default activity
tee -file $out -append {report_power -corner ss}
puts "unit: wrote $out"
