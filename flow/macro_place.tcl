# Macro placement by the plan in macro_plan.tcl. Each bank's 256x128 and
# 256x32 macro are found by the instance names of the bank wrappers.

source [file join [file dirname [info script]] macro_plan.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# macros by bank and kind
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {u_bank_(\w+?)[./]u_ram_(wide|narrow)$} [$inst getName] -> bank kind]} {
    utl::error FLW 910 "macro [$inst getName] belongs to no bank"
  }
  dict set macros $bank $kind $inst
}
if {[dict size $macros] != 10} {
  utl::error FLW 911 "found [dict size $macros] banks, expected 10"
}

# The macros' M4 pins sit 0.06 um above a multiple of 0.048 um, as do the M4
# tracks, so each tier's base is kept on that grid.
set pitch 0.048
set wide_height 84.0
set narrow_height 42.0

# Stacked 256x32 macros keep 0.48 um apart, because abutted, the lowest
# read-data pin of the upper one sits within M4 spacing of the lower one's top
# supply pin.
set stack_gap 0.48
set tier_base [list \
  [expr {ceil($core_y0 / $pitch - 1e-6) * $pitch}] \
  [expr {floor(($core_y1 - $wide_height) / $pitch + 1e-6) * $pitch}]]

set offsets [ccp::column_offsets]
foreach tier {0 1} {
  set banks [lindex $ccp::tier_banks $tier]
  set base [lindex $tier_base $tier]
  foreach column $ccp::columns offset $offsets {
    lassign $column kind positions orient
    set x [expr {$core_x0 + $offset}]
    # Narrow macros stack from the core's edge, so a lone one leaves its gap
    # next to the spine.
    set slots [llength $positions]
    foreach position $positions slot [lrange {0 1} 0 [expr {$slots - 1}]] {
      set bank [lindex $banks $position]
      set inst [dict get $macros $bank $kind]
      if {$kind eq "wide"} {
        set y $base
      } elseif {$tier == 0} {
        set y [expr {$base + $slot * ($narrow_height + $stack_gap)}]
      } else {
        set y [expr {$base + $wide_height - ($slot + 1) * $narrow_height - $slot * $stack_gap}]
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      $inst setPlacementStatus FIRM
    }
  }
}
