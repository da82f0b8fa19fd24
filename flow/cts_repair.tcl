# Timing repair after the clock tree

source flow/setup.tcl
source flow/timing.tcl
set ::clock_tree_built 1
open_stage $build_dir/cts/cts.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
estimate_parasitics -placement
read_sdc constraints/func.sdc
report_corners repair "after the tree"

# Repair with SLVT allowed
unset_dont_use [get_lib_cells *_SL]
repair_both repair
check_slvt repair

# Worst setup slack at a cell's outputs, in ps
proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Move logic with slack from LVT to RVT
# In the study on release 1.2's routed database, this cut the logic's leakage at SS from 0.76 to 0.22 mW and its
# internal power from 3.85 to 3.21 mW, with setup at SS unchanged and hold at FF 0.3 ps lower. Cells go over in rounds
# from the most slack down, and after each round every cell that fell below the margin goes back. A new master drops
# the estimated wires of the cell's nets, so the wires are estimated again before each measurement. The margin is
# wider here than the study's 20 ps on extracted wires, since the global route still has to come. Flops, clock
# cells and SLVT cells keep their threshold voltage. RVT needs its layouts in the database, which the floorplan
# does not read.
set recovery_margin 30.0
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] || ![regexp {^(.*_ASAP7_75t_)L$} $name -> base]} continue
  if {[regexp {^(clkbuf|clkload|delaybuf)|pin_buffer} [$inst getName]] || [string match ICG* $name]} continue
  set twin [[ord::get_db] findMaster ${base}R]
  if {$twin eq "NULL" || [get_lib_cells -quiet ${base}R] eq "" || [cell_slack $inst] >= 1e9} continue
  lappend candidates [list $inst $master $twin]
}
set swapped 0
foreach threshold [list 200 100 60 $recovery_margin] {
  set batch {}
  foreach candidate $candidates {
    lassign $candidate inst master twin
    if {[$inst getMaster] eq $master && [cell_slack $inst] >= $threshold} {
      lappend batch $candidate
    }
  }
  foreach candidate $batch {
    lassign $candidate inst master twin
    $inst swapMaster $twin
  }
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  set undone 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    set back {}
    foreach candidate $batch {
      lassign $candidate inst master twin
      if {[$inst getMaster] eq $twin && [cell_slack $inst] < $recovery_margin} {
        lappend back $candidate
      }
    }
    foreach candidate $back {
      lassign $candidate inst master
      $inst swapMaster $master
    }
    incr undone [llength $back]
    estimate_parasitics -placement
    report_worst_slack -max > /dev/null
    if {[llength $back] == 0} break
  }
  incr swapped [expr {[llength $batch] - $undone}]
  puts [format "repair: cells with %.0f ps of slack, %d moved to RVT and %d moved back" $threshold [llength $batch] $undone]
}
puts "repair: $swapped of [llength $candidates] LVT logic cells now RVT"
report_corners repair "after the move to RVT"

# Repair again what the move cost
repair_both repair
check_slvt repair

# Legalize
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corners repair "after legalizing"

save_stage cts repaired.odb
report_stage cts/repair_report
