# Synthesis

yosys -import
source flow/config.tcl
set out $build_dir/synth
file mkdir $out/lib

# Unpack the slow-corner libraries
set libs {}
foreach group $lib_groups {
  set name asap7sc7p5t_[format $group $main_vt SS].lib
  set packed $lib_dir/$name
  if {[file exists $packed.gz]} {
    exec gzip -dc $packed.gz > $out/lib/$name
  } else {
    file copy -force $packed $out/lib/$name
  }
  lappend libs $out/lib/$name
}
set seq_lib [lsearch -inline $libs *SEQ*]
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

# Keep out scan flops and clock gates, which later stages place, and DFFHQx4, which has no scan twin
set dont_use_args {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
  lappend dont_use_args -dont_use $cell
}

# Read cells and the SRAM as black boxes
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}
read_liberty -lib $sram_lib

# Elaborate
puts "synth: reading [llength $::env(RTL_FILES)] files"
read_slang --top $design --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Map arrays to one register a word
# Memory inference would otherwise merge write ports into wide words and move address and output registers into read ports, and those flops take names that no RTL register has.
yosys proc
memory -nordff -nowiden

# Keep every register that drives a wire marked keep
# The pass engines copy their hold enable once per lane, and opt_merge would fold the copies into one flop otherwise.
setattr -set keep 1 w:* a:keep %i %ci1 t:\$dff* %i
set kept [tee -q -s result.string select -list t:\$dff* a:keep %i]
puts "synth: [llength [split [string trim $kept] \n]] registers kept"

# Generic synthesis
# Adders take the Kogge-Stone map and no full-adder cells, and ABC runs once below on the mapped libraries.
synth -top $design -flatten -noabc -nofsm -nordff -booth -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Name registers after their signals
# Multi-bit signals are split first, so that each bit's register takes its own bit's name rather than an automatic one.
splitnets
yosys rename -wire t:\$_*DFF*

# Map flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map logic for delay
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
abc -D $clock_period -constr $out/abc.constr {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge

# Drop the keep on wires once mapping is done
# ABC emits every kept wire as an output of its own, and where its logic reads another node the wire gets a driver copy that loads nothing.
setattr -unset keep w:*
opt_clean -purge

# Tie constants
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# Check and report
tee -o $out/check.txt check -assert -mapped
tee -o $out/stat.txt stat {*}$lib_args -liberty $sram_lib
set cells [tee -q -s result.string select -list t:*]
puts "synth: [llength [split [string trim $cells] \n]] cells"
write_verilog -noattr -noexpr -nohex -nodec $out/netlist.v
puts "synth: wrote $out/netlist.v"
