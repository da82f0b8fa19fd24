# Ports of the top module

# Read each port bit and its direction from the RTL's port list
proc rtl_ports {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set ports {}
  set pattern {^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$}
  foreach {line direction msb lsb name} [regexp -all -inline -line $pattern $text] {
    if {$msb eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  if {[dict size $ports] == 0} {
    error "no port found in $file"
  }
  return $ports
}

# Top RTL that the ports are read from
set top_rtl [expr {[info exists ::env(VIEWS_RTL)] ? $::env(VIEWS_RTL) : "rtl/$design.sv"}]

# Inputs that the timing model leaves without a check
set unclocked_inputs {core_clk}

# Record a miss and go on
set failures 0
proc fail {tag message} {
  global failures
  puts "$tag: FAIL $message"
  incr failures
}
