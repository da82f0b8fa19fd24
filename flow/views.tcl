# Hand-off views

source flow/setup.tcl
set odb $::env(VIEWS_ODB)
set out $::env(VIEWS_OUT)
set wires $::env(VIEWS_WIRES)
set view_corner [lindex $corners 0]
set corner_name $corner_tag($view_corner)
file mkdir $out

# Header of a generated view
# The committed copies must equal the built files, so the header names the generator and never a date or a path outside the project.
set generator "Written by flow/views.tcl (make views) from the final database of the flow"

# Read the routed block
puts "views: reading $odb at $corner_name"
read_db $odb

# Extract the wires
# The kit has one set of extraction rules, so the SS and FF files hold the same extraction.
# VIEWS_WIRES=placed estimates wires from the placement, which serves only to try the views on an unrouted database.
if {$wires eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $out/${design}_$corner_name.spef
  write_spef $spef
  read_spef $spef
  puts "views: wrote $spef"
} elseif {$wires eq "placed"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "views: wires estimated from the placement, no SPEF written"
} else {
  error "VIEWS_WIRES is extract or placed, not $wires"
}

# Drop the inputs' driving cell and the hold of scan_enable from the constraints
# write_timing_model counts the clock port's driving cell into every arc, so the chip's own clock driver would be counted twice.
# scan_enable is left free so that the model gives its setup and hold arcs, which the chip's shift mode times and its
# functional mode disables by holding the pin at 0.
set channel [open constraints/func.sdc]
set sdc_text [read $channel]
close $channel
if {[regexp -line {^\s*(set_driving_cell|set_case_analysis).*\\$} $sdc_text]} {
  error "constraints/func.sdc continues a set_driving_cell or set_case_analysis line, which this filter cannot drop"
}
set dropped 0
set channel [open $out/views.sdc w]
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_case_analysis\s+0\s+\[get_ports scan_enable\]\s*$} $line]} {
    incr dropped
  } elseif {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $channel $line
  }
}
close $channel
if {$dropped != 1} {
  error "constraints/func.sdc holds scan_enable $dropped times, expected once"
}
set ::clock_tree_built 1
read_sdc $out/views.sdc

# Write the timing model of this corner
# Each corner is written in a session of its own, because with several corners loaded the fast model takes the slow clock-to-output times.
set lib $out/${design}_$corner_name.lib
write_timing_model -library_name ${design}_$corner_name $lib
set channel [open $lib]
set text [read $channel]
close $channel

# Make the supply pins supply pins
# The writer gives VDD and VSS as signal inputs, which a chip netlist would then have to drive.
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "$lib states no nominal voltage"
}
foreach {net type level} [list VDD primary_power $voltage VSS primary_ground 0] {
  set pin_pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \\S+;\\s*\\}"
  set supply_pin "pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}"
  if {[regsub $pin_pattern $text $supply_pin text] != 1} {
    error "$lib has no plain pin $net to turn into a supply pin"
  }
  set text [regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1  voltage_map ($net, $level);\n"]
}

set channel [open $lib w]
puts $channel "/* $generator, at $corner_name */"
puts -nonewline $channel $text
close $channel
puts "views: wrote $lib"

# Record the clock arrival that sign-off counts the port budgets from
# Sign-off counts each port delay from the register clock pin nearest the mean arrival, chosen with the inputs' driving cells in place.
# Applying those cells now, after the model, leads to the same pin, whose late and early arrivals the comparison with sign-off needs.
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    eval $line
  }
}
array unset ::clock_arrival::chosen
at_mean_arrival core_clk
set chosen [array names ::clock_arrival::chosen]
if {[llength $chosen] != 1} {
  error "expected one reference pin for core_clk, found [llength $chosen]"
}
set reference $::clock_arrival::chosen([lindex $chosen 0])
set channel [open $out/${design}_${corner_name}_reference.txt w]
puts $channel "pin [get_full_name $reference]"
puts $channel [format "late_ps %.3f" [get_property $reference arrival_max_rise]]
puts $channel [format "early_ps %.3f" [get_property $reference arrival_min_rise]]
close $channel
puts "views: reference clock pin [get_full_name $reference]"

# Write the corner-free views once, in the SS session
if {$view_corner eq "ss"} {
  write_verilog -remove_cells {FILLER* TAPCELL*} $out/$design.v
  puts "views: wrote $out/$design.v"
  foreach mode {func shift} {
    exec cp constraints/$mode.sdc $out/${design}_$mode.sdc
  }
  puts "views: wrote the constraints of both modes"

  # Write the LEF abstract
  # The abstract covers each signal layer with one obstruction. M8 and M9 carry the chip's mesh, whose straps are the block's supply pins, so they stay open.
  # The implant layers that the writer also covers are dropped, since no router reads them.
  set lef $out/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set obstructed {M1 M2 M3 M4 M5 M6 M7}
  set kept {}
  set layer ""
  set in_obstruction 0
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set layer ""
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$layer ni $obstructed} continue
    } elseif {$in_obstruction && $layer ni $obstructed} {
      continue
    }
    lappend kept $line
  }
  set channel [open $lef w]
  puts $channel "# $generator"
  puts $channel [join $kept \n]
  close $channel
  puts "views: wrote $lef"
}
