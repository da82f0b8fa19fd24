# ECO 1 detailed route

source flow/setup.tcl
source eco/eco1_procs.tcl

# Open the placed database with its global routes
set routed $::env(ECO_ROUTED)
set out [file dirname $routed]
file mkdir $out
set retry $out/retry.odb
set placed [expr {[file exists $retry] ? $retry : $::env(ECO_PLACED)}]
puts "eco: reading $placed"
read_db $placed
set_dont_use $dont_use
routing_setup
set block [ord::get_db_block]

# Route the open nets
# An incremental route can stop on a pin without access point (DRT-1231) of a net that the edit did not touch. The
# wires of that net are then removed too, and the database is written back for a new session to route (exit status 3).
set route [list detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -drc_report_iter_step 5 -verbose 1]
if {[catch {tee -variable route_log $route} message]} {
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
  write_db $retry
  puts "eco: wrote $retry for a new routing session"
  exit 3
}
unset route_log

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

# Check antennas
# The frozen flow only checks, since its routes have never broken the rule. A miss stops the step here.
tee -variable antenna_log [list check_antennas -report_file $out/antennas.txt]
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
  error "no count of antenna violations"
}
puts "eco: $antenna_nets nets break the antenna rule"
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rule, listed in $out/antennas.txt"
}
write_db $routed
puts "eco: wrote $routed"
