# ECO 1 intake slack on extracted wires

source flow/setup.tcl
source flow/extracted.tcl
set ::clock_tree_built 1
set mode $::env(INTAKE_MODE)
set report $::env(INTAKE_REPORT)
open_routed $::env(INTAKE_ODB)
read_extracted $::env(INTAKE_SPEF) $mode

# Collect the intake's registers and their data pins
set cells [get_cells -quiet {u_intake.* status_error$* coeff_ready$*}]
set pins {}
foreach pin [get_pins -of_objects $cells] {
  if {[get_property $pin direction] eq "input" && [get_name $pin] in {D SI}} {
    lappend pins $pin
  }
}
puts "eco: [llength $cells] intake registers, [llength $pins] data pins"

# Report the worst path into and out of the intake at each corner
# Each search's slack is read before the next search, which frees its paths.
set channel [open $report a]
foreach {corner side} {ss max ff min ss min} {
  if {$mode eq "shift" && $side eq "max"} {
    continue
  }
  set worst ""
  foreach direction {-to -from} objects [list $pins $cells] {
    foreach path [find_timing_paths -path_delay $side -scenes $corner $direction $objects -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      }
    }
  }
  if {$worst eq ""} {
    error "no timed path into or out of the intake at $corner"
  }
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  set line [format "%s, %s: intake %s at %s %.1f ps, %s" [file tail $::env(INTAKE_ODB)] $mode $kind [string toupper $corner] $worst $ends]
  puts "eco: $line"
  puts $channel $line
}
close $channel
