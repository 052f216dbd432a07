# A clock-path slew limit of 10 ps on core_clk, which no tree meets
set_max_transition 10.0 -clock_path [get_clocks core_clk]
