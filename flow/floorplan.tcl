# Core outline: fixed numbers (the locked die area); the starting
# utilization is computed and reported.
# Flops count at the area of their scan twins, since every one is swapped
# after the floorplan, and macros count in full.

# The floorplan step's own timing repair sizes cells before any later step
# sets the flow's barred cells, so they are set here.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area_um2 {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area_um2 $master $dbu]}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set cell_area [expr {$cell_area + [master_area_um2 $master $dbu]}]
}

# The outline is fixed at the one that 66% starting utilization and 1.2:1
# gave at RTL freeze (commit a3df97d); the specification locks the die area.
# The utilization below is a reported figure and no longer moves the outline.
set row_height 0.27
set site_width 0.054
set core_width [expr {4249 * $site_width}]
set core_height [expr {708 * $row_height}]

# Two tiers of 84 um macros need the height for a spine of at least 12 um.
set spine [expr {$core_height - 2 * 84.0}]
if {$spine < 12.0} {
  utl::error FLW 901 "core height [format %.2f $core_height] um leaves a spine of [format %.2f $spine] um"
}

# margin between die and core of 8 rows and 40 sites
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# starting utilization of this netlist in the fixed core, for the report
set utilization_target $::env(CORE_UTILIZATION_TARGET)
set fit_area [expr {($cell_area + $macro_area) / $utilization_target}]
utl::info FLW 902 [format "at %.0f%% this netlist would ask for %.1f um2 of core; the fixed core has %.1f um2" \
  [expr {100 * $utilization_target}] $fit_area [expr {$core_width * $core_height}]]

utl::info FLW 900 [format "cells %.1f um2 (flops as scan flops), macros %.1f um2, core %.2f x %.2f um at %.0f%%, spine %.2f um" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $spine]
