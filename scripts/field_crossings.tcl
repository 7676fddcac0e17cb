# Signal nets across each macro column, and the buffers and inverters of a
# layout: ODB_FILE=... <place-and-route shell> field_crossings.tcl

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro columns by x span, west to east
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set span [list [$box xMin] [$box xMax]]
  if {[lsearch -exact $spans $span] < 0} {
    lappend spans $span
  }
}
if {[llength $spans] == 0} {
  puts "FAIL field_crossings: no macros in $::env(ODB_FILE)"
  exit 1
}
set spans [lsort -integer -index 0 $spans]

# x extent of every signal net's pins
set extents {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set x [[[$iterm getInst] getBBox] xMin]
    }
    lappend xs $x
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
  }
  if {[llength $xs] < 2} continue
  lappend extents [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

puts "signal nets: [llength $extents]"
puts [format "%-8s %-18s %s" column "x span (um)" "nets across"]
set index 0
foreach span $spans {
  lassign $span west east
  set across 0
  foreach extent $extents {
    if {[lindex $extent 0] < $west && [lindex $extent 1] > $east} {
      incr across
    }
  }
  puts [format "%-8d %7.2f - %7.2f  %d" $index [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] $across]
  incr index
}

# buffers and inverters by master family
set buffers 0
set inverters 0
set hold 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    incr buffers
  } elseif {[string match INV* $master]} {
    incr inverters
  } elseif {[string match HB* $master]} {
    incr hold
  }
}
puts "buffers: $buffers"
puts "inverters: $inverters"
puts "hold buffers: $hold"
puts "instances: [llength [$block getInsts]]"
