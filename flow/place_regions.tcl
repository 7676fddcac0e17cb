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

# Each macro channel holds the read registers of the macros whose pins face
# it and the read-bus stages named after it (u_lane_mux_c and so on, a to d
# from west to east). A 256x128 macro holds bank bits 0 to 127 and a 256x32
# macro bits 128 to 159.
set channel_of {}
set channel_index -1
foreach column $ccp::columns {
  lassign $column kind positions orient
  if {$orient eq "MY"} {
    incr channel_index
  }
  foreach tier_banks $ccp::tier_banks {
    foreach position $positions {
      dict set channel_of [lindex $tier_banks $position] $kind $channel_index
    }
  }
}

set channel_members [dict create 0 {} 1 {} 2 {} 3 {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_bank_(\w+?)\.read_data\\?\[(\d+)\\?\]} $name -> bank bit]} {
    set kind [expr {$bit < 128 ? "wide" : "narrow"}]
    dict lappend channel_members [dict get $channel_of $bank $kind] $inst
  } elseif {[regexp {(^|\.)u_(lane_mux|neighbor_luma|neighbor_chroma|merge_luma|merge_chroma|line_copy)_([a-d])\.} $name -> start bus letter]} {
    dict lappend channel_members [expr {[scan $letter %c] - [scan a %c]}] $inst
  }
}

set offsets [ccp::column_offsets]
set channel_index -1
foreach column $ccp::columns offset $offsets {
  lassign $column kind positions orient
  if {$orient ne "MY"} continue
  incr channel_index
  set width [expr {$kind eq "wide" ? $ccp::wide_width : $ccp::narrow_width}]
  set x0 [expr {[$core xMin] + round(($offset + $width) * $dbu)}]
  set x1 [expr {$x0 + round($ccp::channel * $dbu)}]
  set letter [format %c [expr {[scan a %c] + $channel_index}]]
  set members [dict get $channel_members $channel_index]
  if {[llength $members] == 0} {
    utl::error FLW 951 "channel $letter: no read registers or read-bus cells found"
  }

  set region [odb::dbRegion_create $block channel_$letter]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
  set group [odb::dbGroup_create $region channel_$letter]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 952 [format "channel %s (x %.2f to %.2f um): %d read registers and read-bus cells" \
    $letter [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [llength $members]]
}
