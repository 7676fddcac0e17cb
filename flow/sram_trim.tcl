# SRAM clock lead, trimmed on the routed layout
# The taps are chosen on the global routes, and routing moved some leads by
# up to 6 ps, out of the 30 to 40 ps window (run power-9). A macro's lead is
# set again here by the threshold voltage of its gate and of the buffer that
# drives its pin, which share their footprints across RVT, LVT and SLVT, so
# no wire moves. The lead counts from the mean clock of the registers that
# the macro talks to, which these swaps leave alone.
source [file join [file dirname [info script]] sram_clock.tcl]

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set lead 35.0
set window {31.0 39.0}
set trimmed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set name [$macro getName]
  set registers [ccp::macro_registers $block $name]
  set target [expr {[ccp::mean_late $registers] - $lead}]
  set offset [expr {[ccp::late $name/clk] - [ccp::mean_late $registers]}]
  if {-$offset >= [lindex $window 0] && -$offset <= [lindex $window 1]} continue

  set gate [ccp::sram_gate $block $name]
  set driver [$block findInst ${name}_sram_clock_buffer]
  set cells [list [$gate getName] [[$gate getMaster] getName] [$driver getName] [[$driver getMaster] getName]]
  set best [list [expr {abs([ccp::late $name/clk] - $target)}] [lindex $cells 1] [lindex $cells 3]]
  foreach gate_vt {R L SL} {
    foreach driver_vt {R L SL} {
      set gate_master [regsub {_(R|L|SL)$} [lindex $cells 1] _$gate_vt]
      set driver_master [regsub {_(R|L|SL)$} [lindex $cells 3] _$driver_vt]
      replace_cell [get_cells [lindex $cells 0]] [get_lib_cells */$gate_master]
      replace_cell [get_cells [lindex $cells 2]] [get_lib_cells */$driver_master]
      set enable_slack [get_property [get_pins [lindex $cells 0]/ENA] slack_max]
      set miss [expr {abs([ccp::late $name/clk] - $target)}]
      if {$enable_slack >= 5.0 && $miss < [lindex $best 0]} {
        set best [list $miss $gate_master $driver_master]
      }
    }
  }
  replace_cell [get_cells [lindex $cells 0]] [get_lib_cells */[lindex $best 1]]
  replace_cell [get_cells [lindex $cells 2]] [get_lib_cells */[lindex $best 2]]
  if {[sta::worst_slack_cmd max] < 0.0} {
    replace_cell [get_cells [lindex $cells 0]] [get_lib_cells */[lindex $cells 1]]
    replace_cell [get_cells [lindex $cells 2]] [get_lib_cells */[lindex $cells 3]]
    utl::warn FLW 971 "$name: no trim keeps setup met, lead left at [format %.1f [expr {-$offset}]] ps"
    continue
  }
  incr trimmed
  utl::info FLW 968 [format "%s lead %.1f ps trimmed to %.1f ps: gate %s, pin driver %s" $name [expr {-$offset}] \
    [expr {[ccp::mean_late $registers] - [ccp::late $name/clk]}] [lindex $best 1] [lindex $best 2]]
}
utl::info FLW 969 [format "SRAM leads trimmed: %d, setup WNS %.1f ps" $trimmed [expr {[sta::worst_slack_cmd max] * 1e12}]]
