# Bad inputs for the floorplan and flow checks

source flow/config.tcl
set cases [expr {[info exists ::env(BAD_INPUTS_DIR)] ? $::env(BAD_INPUTS_DIR) : "$build_dir/bad_inputs"}]
file mkdir $cases
set start_odb [expr {[info exists ::env(START_ODB)] ? $::env(START_ODB) : "$build_dir/pdn/pdn.odb"}]
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build_dir/place/global.odb"}]
puts "bad_inputs: breaking copies of $start_odb and $placed_odb into $cases"
set misses 0

# Open a copy of a database
proc open_copy {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

# Write a mutated database and drop it from memory
proc write_copy {db name} {
  global cases
  set path $cases/$name.odb
  odb::write_db $db $path
  odb::dbDatabase_destroy $db
  return $path
}

# Write a flow configuration with one setting changed
proc write_config {name setting value} {
  global cases
  set path $cases/$name.tcl
  set channel [open $path w]
  puts $channel "source flow/config.tcl"
  puts $channel [list set $setting $value]
  close $channel
  return $path
}

# Run a check on a bad input, which must fail on the named item
proc expect_failure {case script environment item} {
  global misses
  puts "bad_inputs: $case"
  set command [list env {*}$environment openroad -no_init -no_splash -exit $script]
  set failed [catch {exec {*}$command 2>@1} output]
  set caught [regexp -line "FAIL +$item" $output]
  if {$failed && $caught} {
    puts "bad_inputs: PASS $case fails on $item"
  } else {
    puts "bad_inputs: MISS $case [expr {$failed ? "failed elsewhere" : "passed"}]"
    incr misses
  }
}

# Find the SRAMs of a database by name
proc srams {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Scan flops of a database in chain order, from a chain's scan input
# A link is followed through the buffers and inverters that repair may have put on it, as the check does.
proc chain_flops {block chain} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next "NULL"
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    if {$next eq "NULL" || $next in $flops} {
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

set floorplan tests/floorplan/check_floorplan.tcl

# Too few cells for the core
set db [open_copy $start_odb]
set count 0
foreach inst [[[$db getChip] getBlock] getInsts] {
  if {![[$inst getMaster] isBlock] && [incr count] % 5 == 0} {
    odb::dbInst_destroy $inst
  }
}
expect_failure sparse_core $floorplan [list START_ODB=[write_copy $db sparse_core]] utilization

# Too many cells for the core
# Enough extra scan flops are added to lift utilization two points above the range.
set db [open_copy $start_odb]
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set wanted [expr {([lindex $core_utilization_range 1] + 0.02) * [$core dx] * double([$core dy])}]
set master [$db findMaster SDFHx1_ASAP7_75t_L]
set extra [expr {int(ceil(($wanted - $used) / ([$master getWidth] * double([$master getHeight]))))}]
for {set index 0} {$index < $extra} {incr index} {
  odb::dbInst_create $block $master extra_flop_$index
}
puts "bad_inputs: added $extra scan flops"
expect_failure dense_core $floorplan [list START_ODB=[write_copy $db dense_core]] utilization

# A flop left without its scan twin
set db [open_copy $start_odb]
set block [[$db getChip] getBlock]
odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] plain_flop
expect_failure plain_flop $floorplan [list START_ODB=[write_copy $db plain_flop]] scan_swap

# Die of the outline before the freeze
set db [open_copy $placed_odb]
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + round(194.40 * $dbu)}] [$die yMax]]
expect_failure old_die $floorplan [list PLACED_ODB=[write_copy $db old_die]] die_aspect

# Die grown by 1% on both sides, at the right ratio
set db [open_copy $placed_odb]
set block [[$db getChip] getBlock]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + round(1.01 * [$die dx])}] \
  [expr {[$die yMin] + round(1.01 * [$die dy])}]]
expect_failure grown_die $floorplan [list PLACED_ODB=[write_copy $db grown_die]] die_size

# Core cut short at the top
set db [open_copy $placed_odb]
set block [[$db getChip] getBlock]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 20000}]]
expect_failure short_core $floorplan [list PLACED_ODB=[write_copy $db short_core]] core_size

# Core moved two rows north
set db [open_copy $placed_odb]
set block [[$db getChip] getBlock]
set core [$block getCoreArea]
set step [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
$block setCoreArea [odb::new_Rect [$core xMin] [expr {[$core yMin] + $step}] [$core xMax] [expr {[$core yMax] + $step}]]
expect_failure shifted_core $floorplan [list PLACED_ODB=[write_copy $db shifted_core]] margins

# Row inside an SRAM halo
set db [open_copy $placed_odb]
set block [[$db getChip] getBlock]
set sram [lindex [srams $block] 0]
set row [lindex [$block getRows] 0]
set box [$sram getBBox]
odb::dbRow_create $block halo_row [$row getSite] [expr {[$box xMin] - 1080}] [expr {[$box yMin] - 540}] R0 HORIZONTAL 10 [[$row getSite] getWidth]
expect_failure halo_row $floorplan [list PLACED_ODB=[write_copy $db halo_row]] keep_out

# Halo narrower than the settings ask
expect_failure wide_halo $floorplan [list FLOW_CONFIG=[write_config wide_halo sram_halo {3.0 1.0}]] halo

# Coefficient valid on the east edge
set db [open_copy $placed_odb]
set block [[$db getChip] getBlock]
set bterm [$block findBTerm coeff_valid]
set bpin [lindex [$bterm getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 300}] 50004 [$die xMax] 50028
$bpin setPlacementStatus PLACED
expect_failure east_valid $floorplan [list PLACED_ODB=[write_copy $db east_valid]] pins

# SRAM mirrored to face east
set db [open_copy $placed_odb]
set sram [lindex [srams [[$db getChip] getBlock]] 2]
$sram setPlacementStatus PLACED
$sram setOrient MY
$sram setPlacementStatus FIRM
expect_failure mirrored_sram $floorplan [list PLACED_ODB=[write_copy $db mirrored_sram]] sram_pins

# SRAM off the south edge
set db [open_copy $placed_odb]
set sram [lindex [srams [[$db getChip] getBlock]] 3]
set box [$sram getBBox]
$sram setPlacementStatus PLACED
$sram setLocation [$box xMin] [expr {[$box yMin] + 10000}]
$sram setPlacementStatus FIRM
expect_failure lifted_sram $floorplan [list PLACED_ODB=[write_copy $db lifted_sram]] sram_place

# SRAM in the wrong orientation for its edge
set db [open_copy $placed_odb]
set sram [lindex [srams [[$db getChip] getBlock]] 0]
set box [$sram getBBox]
set corner [list [$box xMin] [$box yMin]]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setLocation {*}$corner
$sram setPlacementStatus FIRM
expect_failure turned_sram $floorplan [list PLACED_ODB=[write_copy $db turned_sram]] sram_orient

# Chain broken in the middle
set db [open_copy $placed_odb]
set block [[$db getChip] getBlock]
set flops [chain_flops $block 3]
[[lindex $flops 100] findITerm SI] disconnect
expect_failure broken_chain $floorplan [list PLACED_ODB=[write_copy $db broken_chain]] chain

# One flop moved from chain 0 to chain 1
set db [open_copy $placed_odb]
set block [[$db getChip] getBlock]
set flops [chain_flops $block 0]
set moved [lindex $flops 10]
[[lindex $flops 11] findITerm SI] connect [[[lindex $flops 9] findITerm QN] getNet]
set flops [chain_flops $block 1]
[$moved findITerm SI] connect [[[lindex $flops 9] findITerm QN] getNet]
[[lindex $flops 10] findITerm SI] connect [[$moved findITerm QN] getNet]
expect_failure unbalanced $floorplan [list PLACED_ODB=[write_copy $db unbalanced]] balance

# Scan enable of one flop tied elsewhere
set db [open_copy $placed_odb]
set block [[$db getChip] getBlock]
set flop [lindex [chain_flops $block 5] 0]
[$flop findITerm SE] connect [[$flop findITerm D] getNet]
expect_failure loose_enable $floorplan [list PLACED_ODB=[write_copy $db loose_enable]] scan_enable

# Signals allowed on M8
expect_failure high_signals $floorplan [list FLOW_CONFIG=[write_config high_signals signal_layers {M2 M8}]] layers

# A port pin on M8
set db [open_copy $placed_odb]
set block [[$db getChip] getBlock]
set bpin [lindex [[$block findBTerm status_idle] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
odb::dbBox_create $bpin [[$db getTech] findLayer M8] [$box xMin] [$box yMin] [expr {[$box xMin] + 200}] [$box yMax]
expect_failure high_pin $floorplan [list PLACED_ODB=[write_copy $db high_pin]] signals

# A signal wire on M8
# The net's own wire, routed or not, is replaced by one M8 segment.
set db [open_copy $placed_odb]
set block [[$db getChip] getBlock]
set net [[$block findBTerm status_idle] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set core [$block getCoreArea]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[$db getTech] findLayer M8] ROUTED
$encoder addPoint [expr {[$core xMin] + 10000}] [expr {[$core yMin] + 10000}]
$encoder addPoint [expr {[$core xMin] + 20000}] [expr {[$core yMin] + 10000}]
$encoder end
expect_failure high_wire $floorplan [list PLACED_ODB=[write_copy $db high_wire]] signals

# Supplies stopping short of the top layer
expect_failure low_supply $floorplan [list FLOW_CONFIG=[write_config low_supply supply_layers {M7 M8}]] supplies

set checks flow/checks.tcl

# Constraint naming a port that does not exist
set sdc $cases/unmatched.sdc
set channel [open $sdc w]
puts $channel "source constraints/func.sdc"
puts $channel {set_load 5 [get_ports no_such_port]}
close $channel
expect_failure unmatched_sdc $checks [list CHECK_SDC=$sdc] "$sdc"

# Residual port left without output delays
set sdc $cases/unconstrained.sdc
set channel [open constraints/func.sdc]
set lines [split [read $channel] \n]
close $channel
set channel [open $sdc w]
puts $channel [join [lsearch -all -inline -not $lines "*residual_valid residual_data*"] \n]
close $channel
expect_failure unconstrained_sdc $checks [list CHECK_SDC=$sdc] "timing setup"

# SRAMs overlapping
set db [open_copy $placed_odb]
lassign [srams [[$db getChip] getBlock]] first second
$second setPlacementStatus PLACED
$second setLocation [expr {[[$first getBBox] xMin] + 2000}] [[$first getBBox] yMin]
$second setPlacementStatus FIRM
expect_failure overlapping_srams $checks [list CHECK_ODB=[write_copy $db overlapping_srams]] ".* overlaps"

# Supply pin left open
set db [open_copy $placed_odb]
set block [[$db getChip] getBlock]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
expect_failure open_supply $checks [list CHECK_ODB=[write_copy $db open_supply]] "supply pin"

if {$misses} {
  puts "bad_inputs: $misses bad inputs were not caught"
  exit 1
}
puts "bad_inputs: every bad input was caught"
