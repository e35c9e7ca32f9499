# ==============================================================================
# eq_bank.limits.toml : sign-off limits of the equalizer bank
# ==============================================================================
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.34]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "timing_*"
modes = ["func"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "symbol_*"
modes = ["func"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]

[[goal]]
figure = "bench_lane_cycles_per_symbol"
max = 60

[[goal]]
figure = "bench_symbol_latency_cycles"
max = 64

# Outline fixed at RTL freeze: die 3,959.04 x 1,992.06 um.
[[goal]]
figure = "die_area_um2"
min = 7886000
max = 7887300

# Built with one MAC lane. The worst-case burst of 240 calls spills into
# the second 125 us frame and must end within it (2 x 10,937 cycles).
[[goal]]
figure = "bench_burst_cycles"
max = 21874
