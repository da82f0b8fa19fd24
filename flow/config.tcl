# Flow settings

# Design
set design avs2_inverse_transform
set clock_period 943
set platform_dir $::env(PLATFORM_DIR)
set build_dir build/flow

# Libraries
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set sram_master fakeregfile_128x64
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib
set lib_groups {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123 SIMPLE_%s_%s_nldm_211120}

# Threshold voltages
# LVT is mapped by synthesis. SLVT is left to timing repair, and RVT is read only for the ports' driver.
set main_vt LVT
set repair_vt SLVT
set driver_vt RVT
set vt_tag {LVT L RVT R SLVT SL}

# Corners
set corners {ss ff}

# Load one corner alone where a stage asks for it
if {[info exists ::env(FLOW_CORNER)]} {
  set corners [list $::env(FLOW_CORNER)]
}
set corner_tag(ss) SS
set corner_tag(ff) FF

# Outline, frozen with the RTL
# The core was sized once for 54% utilization at 1.6:1, and the die adds 64 sites on each side and 8 rows at the top and bottom, so the die is 1.6:1 too.
set die_size {196.992 123.12}
set core_size {190.08 118.80}
set die_aspect 1.6
set core_utilization_range {0.50 0.58}
set sram_orientation {north MX south R0}
set sram_halo {2.0 1.0}

# Pin edges
set pin_edges {
  west {coeff_valid coeff_data* coeff_ready}
  east {residual_valid residual_data* residual_ready}
  north {core_clk core_rst_n status_idle status_error}
  south {scan_enable scan_in* scan_out*}
}

# Layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layers {M4 M5}
set supply_layers {M8 M9}

# Scan
set scan_chains 16
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
