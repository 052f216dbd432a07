# Setup uncertainty of half the core_clk period, which no path meets
set_clock_uncertainty -setup 470.0 [get_clocks core_clk]
