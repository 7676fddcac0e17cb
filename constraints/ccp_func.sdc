# Meissa-CCP, functional mode (times in ps, loads in fF)

source constraints/ccp_func_clocks.sdc

# scan_en is held low in the functional mode, so the SI pins and the test
# enables of the clock gates carry no functional path.
set_case_analysis 0 [get_ports scan_en]

source constraints/ccp_common.sdc
