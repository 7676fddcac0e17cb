# The SDC is read again on the built tree, so that port budgets take the mean
# clock arrival at the registers, and then setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(CCP_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
