# Giewont-HLU loader slice: the specification's limits for the hardened partition.
kind = "block"
kit = "asap7"

# planned 26,000 cells; the bar is twice that, since synthesis settings alone move the count by half
cells = 52000

[limits]
# 3% per rail in all, shared out: 0.8% inside the slice, 2.2% from the bumps to the slice pins
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 3.0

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

# core link: halo output and write input, the core abuts the slice's north edge
[[timing.port]]
name = ["core_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# halo latency from a wave request at the slice port to its first beat at the core port, no contention
[[goal]]
figure = "bench_halo_latency_cycles"
max = 8

# sustained interior windows without contention: one window every 9 beats
[[goal]]
figure = "bench_window_cycles"
max = 9.0

# outline at 56% utilization: 7,626 um2 of cells, taps and macros in the frozen routed
# slice give a 13,618 um2 core, 121.83 x 111.78 um, and a die of about 123.99 x 116.1 um
[[goal]]
figure = "die_area_um2"
max = 14400
