# Giewont-HLU top: the specification's limits for the assembled strip of eight slices and the shared spine.
kind = "block"
kit = "asap7"

# planned 15,000 cells of the top's own; the bar is twice that
cells = 30000

[limits]
# 3% per rail in all, shared out: 2.2% from the bumps to the slice pins, 0.8% inside each slice
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# shader clock, 1.1 GHz in functional and at-speed MBIST mode
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# core links: one per slice, each core abuts its slice
[[timing.port]]
name = ["core*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# dispatch link, reset and every other port: the cluster scheduler is far away
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# scan shift from the tester at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# sustained interior windows on every slice without contention
[[goal]]
figure = "bench_window_cycles"
max = 9.0

# MBIST of all 64 macros, from the launch packet to the last per-macro result
[[goal]]
figure = "bench_mbist_cycles"
max = 6000

# outline from eight slices at 56% utilization in one row with 5 um channels, the
# north port strip and the south spine: about 1,038.4 x 138.2 um, with 1% to spare
[[goal]]
figure = "die_area_um2"
max = 145000
