# AVS2 inverse transform partition: the specification's limits
kind = "block"
kit = "asap7"

# Twice the 50,000-cell estimate, as a ceiling, because synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and static IR at the slow corner, with each SRAM counted at 2.0 mW
[power]
corner = "SS"

[power.macro_mw]
fakeregfile_128x64 = 2.0

# Functional clock, and scan shift on the same pin
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Coefficient port, west edge
[[timing.port]]
name = ["coeff_valid", "coeff_data"]
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["coeff_ready"]
modes = ["func"]
output_ns = [0.0, 0.425]

# Residual port, east edge
[[timing.port]]
name = ["residual_valid", "residual_data"]
modes = ["func"]
output_ns = [0.0, 0.613]

[[timing.port]]
name = ["residual_ready"]
modes = ["func"]
input_ns = [0.0, 0.613]

# Status, north edge
[[timing.port]]
name = ["status_idle", "status_error"]
modes = ["func"]
output_ns = [0.0, 0.470]

# Reset and scan pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]

# Every pin during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Neighbouring drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained rates and intra 4x4 latency from the testbench's workload run
[[goal]]
figure = "bench_rate_32x32"
min = 1.0

[[goal]]
figure = "bench_rate_64x64"
min = 4.0

[[goal]]
figure = "bench_latency_4x4"
max = 18

# Outline frozen with the RTL: a 196.992 by 123.12 um die (1.6:1) around the core of 190.08 by 118.80 um sized for 54% utilization
[[goal]]
figure = "die_area_um2"
max = 24254
