# core_clk arriving 300 ps late at its port, as a late chip tree would
set_clock_latency -source 300.0 [get_clocks core_clk]
