# Meissa-CCP, functional mode as synthesis and layout see it (times in ps, loads in fF).
# scan_en is not held here but timed against the core clock, so that repair
# also builds the scan enable tree and fixes hold on the SI pins, which the
# functional mode's case analysis switches off. scan_en is static in this mode,
# so its tree gets the whole period.

source constraints/ccp_func_clocks.sdc
source constraints/ccp_common.sdc

set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

# Only the shift mode, where both clocks run at 100 MHz, times scan_en into the
# reg_clk domain (flops and clock gates); here that path would cross between
# unrelated periods.
set_false_path -from [get_ports scan_en] -to [get_clocks reg_clk]
