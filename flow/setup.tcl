# Tool setup

source flow/config.tcl
set_thread_count $::env(THREADS)

# Libraries by corner
suppress_message STA 1212
define_corners {*}$corners
# RVT is read whole, for the ports' driver and for the power recovery after timing repair.
foreach corner $corners {
  foreach vt [list $main_vt $repair_vt $driver_vt] {
    foreach group $lib_groups {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_[format $group $vt $corner_tag($corner)].lib*]
    }
  }

  # The SRAM has one typical view. OpenSTA takes a library name once, so each later corner reads a renamed run-time copy.
  if {$corner eq [lindex $corners 0]} {
    read_liberty -corner $corner $sram_lib
  } else {
    set channel [open $sram_lib]
    set text [read $channel]
    close $channel
    file mkdir $build_dir/lib
    set copy $build_dir/lib/${sram_master}_$corner.lib
    set channel [open $copy w]
    puts -nonewline $channel [regsub "library\\($sram_master\\)" $text "library(${sram_master}_$corner)"]
    close $channel
    read_liberty -corner $corner $copy
  }
}

# Cells kept out
# SLVT waits for timing repair, and RVT for the power recovery after it.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_R *_SL}

# Open a stage's database with its constraints and wire model
proc open_stage {odb} {
  global platform_dir dont_use
  puts "flow: reading $odb"
  read_db $odb
  set_dont_use $dont_use
  read_sdc constraints/func.sdc
  source $platform_dir/setRC.tcl

  # Estimate clock wires as M5, where the tree will run, rather than at the kit's average of all layers
  set_wire_rc -clock -layer M5

  # The kit gives M8 and M9 no resistance, which stops the grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Save a stage
proc save_stage {stage name} {
  global build_dir
  set path $build_dir/$stage/$name
  file mkdir [file dirname $path]
  write_db $path
  puts "flow: wrote $path"
}

# Report cells, area and timing
proc report_stage {name} {
  global build_dir
  set file $build_dir/$name.txt
  set masters [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]
  set cells [llength $masters]
  set slvt [llength [lsearch -all $masters *_SL]]
  set channel [open $file w]
  puts $channel [format "cells %d, of which SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
  close $channel
  tee -file $file -append {report_design_area}
  tee -file $file -append {report_cell_usage}
  puts [format "flow: %d cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]
  if {[llength [all_clocks]]} {
    tee -file $file -append {report_worst_slack -max -digits 1}
    tee -file $file -append {report_tns -max -digits 1}
    tee -file $file -append {report_checks -path_delay max -group_path_count 20 -format end -digits 1}
    tee -file $file -append {report_checks -path_delay max -fields {fanout cap slew} -digits 1}
    puts [format "flow: worst setup slack %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  }
  puts "flow: report in $file"
}

# Clock gates that stand in for leaf buffers
# A register group's own gate uses a strong ICG and drives its flops directly. The unit and SRAM gates use ICGx1.
set fine_gate_masters {ICGx8DC_ASAP7_75t_L ICGx4DC_ASAP7_75t_L}
proc fine_gate {inst} {
  global fine_gate_masters
  return [expr {[[$inst getMaster] getName] in $fine_gate_masters}]
}

# Scan twin of a flop master, or nothing
proc scan_twin {master} {
  global scan_twins
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $master -> function suffix]} {
    return ""
  }
  if {![dict exists $scan_twins $function]} {
    return ""
  }
  return [dict get $scan_twins $function]$suffix
}
