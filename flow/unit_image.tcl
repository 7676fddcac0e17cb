# Cell outlines by unit, for the placement picture (scripts/unit_image.py)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]

# Synthesis keeps a unit's name only on its registers, so a gate without it
# takes the unit of the first named cell that it drives.
set unit_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[regexp {^u_([a-z_]+?)(\d*)\.} [$inst getName] -> unit]} {
    if {[string match bank_* $unit]} {
      set unit bank
    }
    dict set unit_of [$inst getName] $unit
    lappend queue $inst
  }
}

while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    set unit [dict get $unit_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[dict exists $unit_of [$source getName]]} continue
        if {[[$source getMaster] isBlock]} continue
        dict set unit_of [$source getName] $unit
        lappend next $source
      }
    }
  }
  set queue $next
}

# one line a cell: unit and outline in um; macros by name
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BOXES_FILE) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isEndCap]} continue
  set box [$inst getBBox]
  set outline [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]
  if {[$master isBlock]} {
    puts $out "macro [$inst getName] $outline"
  } elseif {[dict exists $unit_of [$inst getName]]} {
    puts $out "[dict get $unit_of [$inst getName]] - $outline"
  } else {
    puts $out "other - $outline"
  }
}
set core [$block getCoreArea]
puts $out "core - [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.3f [expr {double($value) / $dbu}]}]"
close $out
