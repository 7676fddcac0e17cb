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

# scan_en takes half of each clock's period outside the block, so the tree to
# every SE pin and clock gate test enable is timed in both domains.
set scan_enable_budget 0.5
set_input_delay {*}[at_mean_arrival clk] -max [expr {$scan_enable_budget * [get_property [get_clocks clk] period]}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival reg_clk] -max [expr {$scan_enable_budget * [get_property [get_clocks reg_clk] period]}] [get_ports scan_en] -add_delay
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 [get_ports scan_en] -add_delay
