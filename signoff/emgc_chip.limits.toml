# lanciano-emgc, whole chip with pad ring: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# About 31,000 cells planned; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

[limits]
# 2% per rail at 1.25 times the peak power; static drop scales with current, so 1.6% at the workload's power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 9.765625

[[timing.clock]]
name = ["clk_fe", "clk_fe_o*"]
modes = ["func", "mbist"]
period_ns = 78.125

[[timing.clock]]
name = ["clk_ul", "clk_ul_o"]
modes = ["func", "mbist"]
period_ns = 19.53125

[[timing.clock]]
name = ["clk_dl"]
modes = ["func", "shift", "mbist"]
period_ns = 40.0

[[timing.clock]]
name = ["clk_jtag"]
modes = ["func", "shift", "mbist"]
period_ns = 100.0

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0

# Ports
[[timing.port]]
name = ["tdi_i", "tms_i"]
modes = ["func", "shift", "mbist"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["tdo_o"]
modes = ["func", "shift", "mbist"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["fe_data_i*"]
modes = ["func", "mbist"]
input_ns = [2.0, 35.0]

[[timing.port]]
name = ["dl_data_i*", "dl_valid_i"]
modes = ["func", "mbist"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["ul_data_o*", "ul_valid_o"]
modes = ["func", "mbist"]
output_ns = [-1.0, 9.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "mbist"]
load_ff = 5000.0

# Throughput: every block's spatial pass and coding fit in the block period
[[goal]]
figure = "bench_block_cycles"
max = 81920

# Outline at RTL freeze: core utilization 52% gives a 3420.9 um square die
[[goal]]
figure = "die_area_um2"
max = 11710000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.8333
max = 1.2
