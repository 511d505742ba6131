# Steerage-ME speed grade at 1.25 GHz: the block's function, place on the
# chip and port budgets, at least 10% more macroblocks a second and at most
# 10% more energy a macroblock

kind = "block"
kit = "asap7"

# Ceiling: twice the grade's planned 65,000 cells, held at synthesis
cells = 130000

[limits]
size_ratio = 1.0
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power assumed by the specification at 1.111 GHz, scaled to 1.25 GHz
# (estimates)
[power.macro_mw]
fakeram_256x64 = 1.35
fakeram7_128x64 = 0.9

# Clocks

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# North interfaces, each budget for both directions of its handshake; the
# specification's budgets in ps, since their distance terms don't scale with
# the period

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

# Throughput: row width 4, within the specification's 4,096 / ROW_WIDTH
# cycles a macroblock, and at least 2.04 million macroblocks a second, 10%
# above the block's 600 cycles at 900 ps

[[goal]]
figure = "bench_row_width"
min = 4
max = 4

[[goal]]
figure = "mb_rate_product"
value = "bench_cycles_per_mb * bench_row_width"
max = 4096

[[goal]]
figure = "mb_per_us"
value = "1000 / (period_ns * bench_cycles_per_mb)"
min = 2.04

# The same floor where a window mode wins every macroblock, since the
# workload is partly GMC: the bench's run of frame-only, four-vector and
# field pictures, every port at full rate, prints FIGURE
# window_cycles_per_mb, the worst steady-state mean within a picture row

[[goal]]
figure = "mb_per_us_window_modes"
value = "1000 / (period_ns * bench_window_cycles_per_mb)"
min = 2.04

# The same floor on window-mode content whose integer vectors lie at the
# left end of their range: frame-only pictures, and pictures in which
# four-vector and field win, in which every macroblock's integer vectors
# have x of -48 to -40, every port at full rate. The bench prints FIGURE
# window_far_cycles_per_mb, the worst steady-state mean within a picture row

[[goal]]
figure = "mb_per_us_window_far_vectors"
value = "1000 / (period_ns * bench_window_far_cycles_per_mb)"
min = 2.04

# The same floor where a pass reads the columns of a strip that is still to
# come: frame-only pictures, and pictures in which four-vector and field
# win, every port at full rate, of three kinds: macroblocks whose integer
# vectors have x of -48 to -40 in turn with ones whose vectors have x of 39
# to 47 (47 for blocks 0 and 2) and y of 40 to 47 (fields 20 to 23);
# macroblocks whose frame vector lies so right and low while their block
# and field vectors have x of -48 to -40; and the other way round. The
# bench prints FIGURE window_reach_cycles_per_mb, the worst steady-state
# mean within a picture row over these pictures

[[goal]]
figure = "mb_per_us_window_reach"
value = "1000 / (period_ns * bench_window_reach_cycles_per_mb)"
min = 2.04

# Energy a macroblock over the workload run's 32 macroblocks: at most 10%
# above the block's 44.6 nJ (72.85 mW over 21,786 cycles of 0.9 ns)

[[goal]]
figure = "energy_per_mb_nj"
value = "workload_energy_nj / 32"
max = 49.1

# The frozen block's outline: a 241.92 x 145.26 um die

[[goal]]
figure = "die_area_um2"
min = 35140
max = 35143
