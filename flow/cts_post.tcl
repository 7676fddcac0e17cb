# The SDC is read again on the built tree, so that port budgets take the mean
# clock arrival at the registers. The SRAM clock pins are then hung on the
# register tree, and setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(CCP_SDC_FILE)
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_reorder.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] tap_tune.tcl]
set ::ccp::wires placement

# Taps evened out on the built leaf trees, before the SRAM gates take theirs
ccp::tune_taps $block
detailed_placement
estimate_parasitics -placement
ccp::report_taps $block "clock tree"

# SRAM clock gates on the register tree
# Each macro's gate stands beside its pin and drives it through a BUFx12f,
# because the pin's 25 fF behind the gate breaks the 60 ps clock slew limit.
# The gate is fed by a buffer at a tap of the register tree, so that the
# tree's nets keep their load; the wire from the tap to the gate can be long
# where the tree has no early net near the macro. Taking a tap changes its net
# a little for the other macros, so every macro is tuned twice more once all
# are hung.
set lead 35.0
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set tap_master $driver_master
set macro_registers {}
foreach name $::ccp_sram_clock_pins {
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  set gate [$block findInst [dict get $::ccp_sram_clock_gates $name]]
  lassign [$pin getAvgXY] - x y
  set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  set driver [odb::dbInst_create $block $driver_master ${name}_sram_clock_buffer]
  set tap [odb::dbInst_create $block $tap_master ${name}_sram_clock_tap]
  set gated [$pin getNet]
  $gated setDoNotTouch 0
  $pin disconnect
  set net [odb::dbNet_create $block ${name}_sram_clock]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  $pin connect $net
  [$driver findITerm A] connect $gated
  set net [odb::dbNet_create $block ${name}_sram_clock_feed]
  $net setSigType CLOCK
  [$tap findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  $driver setLocation [expr {$x + $side * 3 * $dbu}] $y
  $driver setPlacementStatus PLACED
  dict set macro_registers $name [ccp::macro_registers $block $name]
}
foreach pass {1 2 3} {
  dict for {name registers} $macro_registers {
    ccp::tune_macro $block $name $registers $lead $dbu
  }
}
dict for {name registers} $macro_registers {
  set arrival [ccp::late $name/clk]
  utl::info FLW 961 [format "%s clock at %.1f ps, %.1f ps from its %d registers" \
    $name $arrival [expr {$arrival - [ccp::mean_late $registers]}] [llength $registers]]
}

# The SRAM gates are legalized with the rest again, since repair may size one
# of them into its neighbour.
dict for {name gate} $::ccp_sram_clock_gates {
  [$block findInst $gate] setPlacementStatus PLACED
}

repair_timing_helper
detailed_placement
check_placement -verbose
