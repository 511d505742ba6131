# Steerage-ME low-power grade after its metal-only ECO: the low-power
# grade's limits, at the same power, rate, outline and pins

kind = "block"
kit = "asap7"

# Ceiling: as the row width 8 grade, twice its 88,430 cells at first synthesis
cells = 176860

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power assumed by the specification (estimates)
[power.macro_mw]
fakeram_256x64 = 1.2
fakeram7_128x64 = 0.8

# Clocks

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 1.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# North interfaces, each budget for both directions of its handshake

[[timing.port]]
name = ["win_*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["cur_*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["ivec_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["pred_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# West edge

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.99]
output_ns = [0.0, 0.99]

[[timing.port]]
name = ["ctl_clk_en"]
modes = ["func"]
input_ns = [0.0, 0.40]

# Test ports in every mode, and every port in scan shift

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput: the row width 8 grade's 353 cycles a macroblock, within the
# specification's 512

[[goal]]
figure = "bench_row_width"
min = 8
max = 8

[[goal]]
figure = "bench_cycles_per_mb"
max = 353

# Power: 10% below the row width 8 grade's 79.4 mW at TT on the workload

[[goal]]
figure = "power_mw"
max = 71.5

# Energy a macroblock in nJ over the workload run's 32 macroblocks, recorded

[[goal]]
figure = "energy_per_mb_nj"
value = "workload_energy_nj / 32"

# The row width 8 grade's outline: a 265.30 x 159.30 um die

[[goal]]
figure = "die_area_um2"
min = 42262
max = 42264
