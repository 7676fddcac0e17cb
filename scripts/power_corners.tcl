# Power of the final layout per mode and corner, for the integration notes.
# Run from the project's root with DEF_FILE, SPEF_FILE, POWER_CORNER (slow,
# typical or fast), POWER_MODE (func or shift) and, for func, ACTIVITY_FILE,
# the activity of the testbench's workload that sign-off's power check wrote.
# Shift has no testbench run: every net there toggles in half of the cycles,
# which is the worst case of scan data and an estimate.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set corner $::env(POWER_CORNER)
set libraries [dict create slow SLOW_LIB_FILES fast FAST_LIB_FILES]
if {$corner eq "typical"} {
  set files [lmap lib $::env(SLOW_LIB_FILES) {string map {_SS_ _TT_} $lib}]
} else {
  set files $::env([dict get $libraries $corner])
}
foreach lib $files {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc constraints/ccp_$::env(POWER_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

if {$::env(POWER_MODE) eq "func"} {
  if {![file exists $::env(ACTIVITY_FILE)]} {
    puts "FAIL power_corners: no activity file $::env(ACTIVITY_FILE)"
    exit 1
  }
  namespace eval ::so {}
  source $::env(ACTIVITY_FILE)
} else {
  set_power_activity -global -activity 0.5 -duty 0.5
}

set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] < 4} {
  puts "FAIL power_corners: no power figures"
  exit 1
}
lassign $power internal switching leakage total
puts [format "POWER %s %s total %.2f mW internal %.2f switching %.2f leakage %.3f" $::env(POWER_MODE) $corner \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
