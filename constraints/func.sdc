# Functional mode

# Clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it takes twice the derate of the kit cells, on its delays and on its checks.
# A check's early derate lengthens it too, so that hold at the SRAM pins keeps the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# Scan enable is held low in operation, which opens every clock gate to its own enable.
set_case_analysis 0 [get_ports scan_enable]

# Neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Coefficient port
set_input_delay {*}$outside -max 425 [get_ports {coeff_valid coeff_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {coeff_valid coeff_data[*]}]
set_output_delay {*}$outside -max 425 [get_ports coeff_ready]
set_output_delay {*}$outside -min 0 [get_ports coeff_ready]

# Residual port
set_output_delay {*}$outside -max 613 [get_ports {residual_valid residual_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {residual_valid residual_data[*]}]
set_input_delay {*}$outside -max 613 [get_ports residual_ready]
set_input_delay {*}$outside -min 0 [get_ports residual_ready]

# Status
set_output_delay {*}$outside -max 470 [get_ports {status_idle status_error}]
set_output_delay {*}$outside -min 0 [get_ports {status_idle status_error}]

# Reset and scan pins
set_input_delay {*}$outside -max 425 [get_ports {core_rst_n scan_enable scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n scan_enable scan_in[*]}]
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
