# SLVT share of the standard-cell instances in a DEF: tclsh check_vt_share.tcl DEF

lassign $argv def_file
set limit 32.0

# Fill, decap and tap cells carry no logic and macros have no threshold
# voltage, so neither counts.
set physical {FILLER* DECAP* TAPCELL*}

set counts [dict create L 0 R 0 SL 0]
set other 0
set inside 0
set channel [open $def_file]
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
    continue
  }
  if {!$inside} continue
  if {[string match "END COMPONENTS*" $line]} break
  if {![regexp {^\s*- \S+ (\S+)} $line -> master]} continue
  set skip 0
  foreach pattern $physical {
    if {[string match $pattern $master]} {
      set skip 1
    }
  }
  if {$skip} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts $vt
  } else {
    incr other
  }
}
close $channel

set total [expr {[tcl::mathop::+ {*}[dict values $counts]]}]
if {$total == 0} {
  puts "FAIL vt_share: no standard cells found in $def_file"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "instances %d: LVT %d, RVT %d, SLVT %d (%.1f%%), %d without a threshold voltage" \
  $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $other]
if {$share > $limit} {
  puts [format "FAIL vt_share: SLVT %.1f%% of instances, limit %.0f%%" $share $limit]
  exit 1
}
puts [format "PASS vt_share: SLVT %.1f%% of instances, limit %.0f%%" $share $limit]
