# Hand-off Liberty in Yosys

source flow/config.tcl
source tests/views/ports.tcl
set views $::env(VIEWS_DIR)
set ports [rtl_ports $top_rtl]

foreach corner {SS FF} {
  set lib $views/${design}_$corner.lib
  set stub $views/yosys_${corner}_stub.v

  # Read the model and write its cell back as a Verilog stub
  yosys design -reset
  if {[catch {yosys read_liberty -lib $lib} message]} {
    fail views "Yosys cannot read $lib: $message"
    continue
  }
  if {[catch {yosys write_verilog -blackboxes $stub} message]} {
    fail views "Yosys cannot write the cell of $lib: $message"
    continue
  }

  # Compare the stub's ports with the RTL's
  set channel [open $stub]
  set text [read $channel]
  close $channel
  if {![regexp "module $design\\s*\\(" $text]} {
    fail views "$corner model has no cell $design in Yosys"
    continue
  }
  set found {}
  foreach {line direction msb lsb name} [regexp -all -inline -line {^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;} $text] {
    if {$msb eq ""} {
      dict set found $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set found "$name\[$bit\]" $direction
      }
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $found $name]} {
      fail views "$corner model in Yosys has no port $name"
    } elseif {[dict get $found $name] ne $direction} {
      fail views "$corner model in Yosys has $name as [dict get $found $name], the RTL port is $direction"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $ports $name]} {
      fail views "$corner model in Yosys has a port $name that the RTL does not"
    }
  }
  puts "views: $corner model read by Yosys, [dict size $found] port bits"
}

if {$failures} {
  puts "views: $failures failures in Yosys"
  exit 1
}
puts "views: both timing models pass in Yosys"
