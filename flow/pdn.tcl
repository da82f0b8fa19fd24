# Power grid

source flow/setup.tcl
read_db $build_dir/scan/scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5 to M7, and the chip mesh on M8 and M9, whose straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 8.64 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7 -extend_to_boundary

# Vias
# The deck wants V6 cuts 45 nm apart and V8 cuts wider apart than pdngen's default arrays, so both get a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The SRAM supply pins are M4 bars across the macro, and the core M5 straps run over it.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo [concat $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check the supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn pdn.odb
report_stage pdn/report
