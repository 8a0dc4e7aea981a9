# Top, scan shift mode at 100 MHz; read before hlu_top_common.sdc

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# the tester's budget at every port
set core_budget 4000
set core_load 10
set link_budget 4000
set link_load 10

# scan_en stays free. A constant 1 would stop the clock at every clock gate in the timer, which
# passes no edge through an ICG whose SE is held high, and leave every gated register untimed. Free,
# it times each register on D and SI, each clock gate open and closed, and scan_en's own paths.
