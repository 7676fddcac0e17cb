# Scan shift mode for the timing views: ports undriven (times in ps, loads in fF)

set ::views_without_drivers 1
source constraints/ccp_shift.sdc
