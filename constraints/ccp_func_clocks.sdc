# Functional clocks (times in ps)

# core clock, 1.45 GHz
create_clock -name clk -period 689.6 [get_ports clk]
set_clock_uncertainty -setup 20.7 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock, 100 MHz
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]
