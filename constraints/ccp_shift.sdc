# Meissa-CCP, scan shift mode (times in ps, loads in fF)

# core clock as the shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock, 100 MHz
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

source constraints/ccp_common.sdc

# The tester drives scan_en with the shift clock, so scan_en takes half of
# clk's period outside the block.
set scan_enable_budget 0.5
set_input_delay {*}[at_mean_arrival clk] -max [expr {$scan_enable_budget * [get_property [get_clocks clk] period]}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

# To the reg_clk registers and clock gates scan_en crosses from clk, so it is
# bounded like the register crossings, by one reg_clk period from the port.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk] [get_property [get_clocks reg_clk] period]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks reg_clk]
