# The first registers behind the reconstruction inputs stand in the west
# strip, next to their pins. They are found from the rec_* ports through
# up to four cells of logic.

source [file join [file dirname [info script]] macro_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set first {}
foreach bterm [$block getBTerms] {
  if {![string match rec_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 5 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match SDF* [$master getName]]} {
          dict set first [$inst getName] $inst
          continue
        }
        if {[string match ICG* [$master getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
}

set region [odb::dbRegion_create $block west_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] \
  [expr {[$core xMin] + round($ccp::west_strip * $dbu)}] [$core yMax]
set group [odb::dbGroup_create $region west_strip]
dict for {name inst} $first {
  $group addInst $inst
}
utl::info FLW 950 "west strip: [dict size $first] registers behind the rec_* inputs"
