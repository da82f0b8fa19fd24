# Flow checks after global placement

source flow/setup.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/place/global.odb"}]
set modes [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc constraints/shift.sdc"}]
read_db $odb
set block [ord::get_db_block]
set failures 0

# Record a failed check
proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

# Constraints that match nothing
# Every mode is read in turn, and any warning or error while reading fails the check.
foreach sdc $modes {
  puts "check: reading $sdc"
  if {[catch {tee -variable sdc_log [list read_sdc $sdc]} error]} {
    fail "$sdc does not read: $error"
    continue
  }
  foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      fail "$sdc: $line"
    }
  }
}

# Unconstrained endpoints in each mode
foreach sdc $modes {
  puts "check: timing $sdc"
  read_sdc $sdc
  tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  foreach line [split [string trim $setup_log] "\n"] {
    if {$line ne ""} {
      fail "timing setup in $sdc: $line"
    }
  }
}
read_sdc [lindex $modes 0]

# Macro placement
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
puts "check: [llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] \
        && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      fail "$name lies on row [$row getName]"
      break
    }
  }
}

# Supply pins
# Every supply pin sits on a net of its own kind, and each supply net forms one connected grid with the fixed cells.
# Placed cells are not yet legal here, so the grid check leaves them to the sign-off run.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "[expr {$open_pins - 10}] more supply pins are open"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} error]} {
    fail "supply net $net: $error"
  }
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all flow checks pass"
