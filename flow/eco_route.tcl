# Post-route repair, detailed route

source flow/setup.tcl
source flow/guards.tcl
set ::clock_tree_built 1
open_stage $build_dir/eco/repaired.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set out $build_dir/eco
set block [ord::get_db_block]

# Route the nets left open by the repair
# An incremental route can stop on a pin without access point (DRT-1231) of a net that the repair did not touch. The
# wires of that net are then removed too, and the database is written back for a new session to route (exit status 3).
# A second route in the same session, tried in run 10, stayed at 104 violations for 64 iterations without working on them.
set route [list detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -drc_report_iter_step 5 -verbose 1]
set guards [guard_fine_gate_cuts]
if {[catch {tee -variable route_log $route} message]} {
  release_fine_gate_cuts $guards
  set stuck [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$message ne "DRT-1231" || ![llength $stuck]} {
    error "detailed routing stopped: $message"
  }
  foreach {match pin} $stuck {
    set separator [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
    if {[$net getWire] eq "NULL"} {
      error "$pin has no access point and its net [$net getName] has no wires to remove"
    }
    odb::dbWire_destroy [$net getWire]
    puts "eco: $pin has no access point, removed the wires of [$net getName]"
  }
  write_db $out/repaired.odb
  puts "eco: wrote $out/repaired.odb for a new routing session"
  exit 3
}
unset route_log
release_fine_gate_cuts $guards

# Stop on what the router left
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"
if {$violations > 0} {
  write_db $out/violations.odb
  error "detailed routing left $violations violations, listed in $out/drc.rpt and kept in $out/violations.odb"
}
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "[llength $open] nets left unrouted, among them [lrange $open 0 9]"
}
puts "eco: every net with two or more pins is routed"
check_antennas -report_file $out/antennas.txt

save_stage eco eco.odb
