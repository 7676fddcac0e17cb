# Clock trunk and taps of clk, sourced at the end of cts_pre.tcl
#
# The upper levels of the tree are ours. A root buffer at the clk pin feeds a
# trunk of BUFx12f, one cell and one wire length a level, down to taps spread
# over the places where cells stand: the west strip, the macro channels, the
# spine and a grid over the east region. Each tap takes the registers and
# register gates nearest to it, and the tree builder only builds the leaf
# level under each tap (the tap nets go to it as -clk_nets). The set and slot
# gates get a branch of their own beside each tap, since their registers sit
# one gate deeper. The sizes and counts below are derived in the
# specification (Clock tree).

namespace eval ccp {}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# The last trunk level drives its taps, the set and slot branches and the
# SRAM gates' taps over up to 60 um; a BUFx16f there left up to 74 ps of slew
# (run tree-7).
set last_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set tap_reach 30.0
set tap_load 80
set group_taps 6
set longest_wire 80.0
set free_driver BUFx4_ASAP7_75t_L
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set leaf_size 20
set leaf_span 28.0
set leaf_count 0

proc ccp::um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Macro boxes and free regions
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [ccp::um [$box xMin]] [ccp::um [$box yMin]] [ccp::um [$box xMax]] [ccp::um [$box yMax]]]
}
set core [$block getCoreArea]
set core_x0 [ccp::um [$core xMin]]
set core_y0 [ccp::um [$core yMin]]
set core_x1 [ccp::um [$core xMax]]
set core_y1 [ccp::um [$core yMax]]
set middle [expr {($core_y0 + $core_y1) / 2}]
set field_x0 [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set field_x1 [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
set south_top [tcl::mathfunc::max {*}[lmap box $macro_boxes {expr {[lindex $box 1] < $middle ? [lindex $box 3] : $core_y0}}]]
set north_bottom [tcl::mathfunc::min {*}[lmap box $macro_boxes {expr {[lindex $box 1] > $middle ? [lindex $box 1] : $core_y1}}]]

# Each region: name, box, and how its taps stand (a column, a row or a grid).
set regions [list \
  [list west_strip $core_x0 $core_y0 $field_x0 $core_y1 column] \
  [list spine $field_x0 $south_top $field_x1 $north_bottom row] \
  [list east_region $field_x1 $core_y0 $core_x1 $core_y1 grid]]
set edges [lsort -real -unique [concat {*}[lmap box $macro_boxes {list [lindex $box 0] [lindex $box 2]}]]]
foreach {tier y0 y1} [list south $core_y0 $south_top north $north_bottom $core_y1] {
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    if {$right - $left <= 4.0} continue
    set busy 0
    foreach box $macro_boxes {
      lassign $box mx0 my0 mx1 my1
      if {$mx0 < $right - 1e-3 && $mx1 > $left + 1e-3 && $my0 < $y1 - 1e-3 && $my1 > $y0 + 1e-3} {
        set busy 1
      }
    }
    if {!$busy} {
      lappend regions [list channel_${tier}_[format %.0f $left] $left $y0 $right $y1 column]
    }
  }
}

proc ccp::region_of {regions x y} {
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return ""
}

# The nearest point outside every macro and its keep-out, for a buffer whose
# balance point falls over the macro field: the first free point found
# stepping west, east, south or north.
proc ccp::over_macro {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 2.5 && $x < $x1 + 2.5 && $y > $y0 - 2.5 && $y < $y1 + 2.5} {
      return 1
    }
  }
  return 0
}

proc ccp::off_macros {boxes x y} {
  for {set step 0.0} {$step < 200.0} {set step [expr {$step + 0.5}]} {
    foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
      set try_x [expr {$x + $dx * $step}]
      set try_y [expr {$y + $dy * $step}]
      if {![ccp::over_macro $boxes $try_x $try_y]} {
        return [list $try_x $try_y]
      }
    }
  }
  list $x $y
}

# Sinks of the taps
# The clk net reaches register gates, set and slot gates (gates that clock
# gates) and free registers; the SRAM gates are off it until cts_post.tcl.
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
set upper_gates {}
foreach pin [$clock_net getITerms] {
  if {![$pin isInputSignal]} continue
  set inst [$pin getInst]
  lassign [$pin getAvgXY] - x y
  set entry [list $pin [ccp::um $x] [ccp::um $y]]
  set upper 0
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} {
        set upper 1
      }
    }
  }
  if {$upper} {
    lappend upper_gates $entry
  } else {
    lappend sinks $entry
  }
}

# Free registers get a driver for each group of up to 16 within 24 um, as
# the gated registers have their gate copies, so that every sink of a tap
# drives one compact group of registers and the tree builder need not pad
# the free registers' branches to the gates' delay.
set free_master [[ord::get_db] findMaster $free_driver]
set gated {}
set free {}
foreach sink $sinks {
  if {[string match ICG* [[[[lindex $sink 0] getInst] getMaster] getName]]} {
    lappend gated $sink
  } else {
    lappend free $sink
  }
}
set sinks $gated
set free_count 0
set region_free {}
foreach region $regions {
  set members {}
  foreach sink $free {
    if {[ccp::region_of $regions [lindex $sink 1] [lindex $sink 2]] eq [lindex $region 0]} {
      lappend members $sink
    }
  }
  lappend region_free $members
}
set outside {}
foreach sink $free {
  if {[ccp::region_of $regions [lindex $sink 1] [lindex $sink 2]] eq ""} {
    lappend outside $sink
  }
}
foreach members [concat $region_free [list $outside]] {
  if {![llength $members]} continue
  foreach group [ccp::split_sinks $members 20 28.0] {
    set name clk_free_$free_count
    incr free_count
    set inst [odb::dbInst_create $block $free_master $name]
    [$inst findITerm A] connect $clock_net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    ccp::place_at_center $inst $group $dbu
    lassign [[$inst findITerm A] getAvgXY] - x y
    lappend sinks [list [$inst findITerm A] [ccp::um $x] [ccp::um $y]]
  }
}

# Tap sites
# A region gets enough taps that none reaches further than the tap reach and
# none carries much more than the tap load; they stand evenly along the
# region, and then move to the middle of the sinks that they take.
set load {}
foreach sink $sinks {
  dict incr load [ccp::region_of $regions [lindex $sink 1] [lindex $sink 2]]
}
set taps {}
foreach region $regions {
  lassign $region name x0 y0 x1 y1 shape
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set by_load [expr {round(([dict exists $load $name] ? [dict get $load $name] : 0) / double($tap_load))}]
  switch $shape {
    column {
      set count [expr {max($by_load, int(ceil($height / (2 * ($tap_reach - $width / 2)))))}]
      for {set index 0} {$index < $count} {incr index} {
        lappend taps [list $name [expr {($x0 + $x1) / 2}] [expr {$y0 + ($index + 0.5) * $height / $count}]]
      }
    }
    row {
      set count [expr {max($by_load, int(ceil($width / (2 * ($tap_reach - $height / 2)))))}]
      for {set index 0} {$index < $count} {incr index} {
        lappend taps [list $name [expr {$x0 + ($index + 0.5) * $width / $count}] [expr {($y0 + $y1) / 2}]]
      }
    }
    grid {
      set columns [expr {max(1, int(ceil($width / $tap_reach)))}]
      set rows [expr {max(int(ceil($height / (2 * ($tap_reach - $width / $columns / 2)))), \
                          int(ceil(double($by_load) / $columns)))}]
      for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
          lappend taps [list $name [expr {$x0 + ($column + 0.5) * $width / $columns}] \
                          [expr {$y0 + ($row + 0.5) * $height / $rows}]]
        }
      }
    }
  }
}

# Sinks in a region go to the nearest tap of that region, the few outside
# every region to the nearest tap.
proc ccp::nearest_tap {taps regions x y} {
  set home [ccp::region_of $regions $x $y]
  set best {}
  set index 0
  foreach tap $taps {
    lassign $tap name tap_x tap_y
    if {$home eq "" || $home eq $name} {
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $index]
      }
    }
    incr index
  }
  lindex $best 1
}

proc ccp::assign {taps regions sinks} {
  set members [lrepeat [llength $taps] {}]
  foreach sink $sinks {
    set index [ccp::nearest_tap $taps $regions [lindex $sink 1] [lindex $sink 2]]
    lset members $index [concat [lindex $members $index] [list $sink]]
  }
  return $members
}

proc ccp::mean_of {sinks axis} {
  expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink $axis}]] / double([llength $sinks])}
}

foreach pass {1 2} {
  set members [ccp::assign $taps $regions $sinks]
  set moved {}
  foreach tap $taps group $members {
    lassign $tap name x y
    if {[llength $group]} {
      set region [lsearch -inline -index 0 $regions $name]
      lassign $region - x0 y0 x1 y1 shape
      if {$shape ne "column"} {
        set x [expr {min(max([ccp::mean_of $group 1], $x0 + 1.0), $x1 - 1.0)}]
      }
      if {$shape ne "row"} {
        set y [expr {min(max([ccp::mean_of $group 2], $y0 + 1.0), $y1 - 1.0)}]
      }
    }
    lappend moved [list $name $x $y]
  }
  set taps $moved
}
set members [ccp::assign $taps $regions $sinks]

# Empty taps are dropped.
set kept {}
set kept_members {}
foreach tap $taps group $members {
  if {[llength $group]} {
    lappend kept $tap
    lappend kept_members $group
  }
}
set taps $kept
set members $kept_members

# Trunk
# The taps are split into four by count, across the longer side and then
# across the longer side of each half, and each quarter in two until a group
# holds at most group_taps taps, the same number of times on every branch, so
# that every tap sits at the same depth behind the same cells. A node stands
# where the wire to its farthest child, with what that child has below it,
# is shortest, off the macros. Branches longer than the longest wire that one
# BUFx16f drives within the clock slew limit get repeaters, as many on every
# branch of that level.
proc ccp::halves {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 $half-1] [lrange $sorted $half end]
}

proc ccp::split {items parts} {
  set groups [list $items]
  while {[llength $groups] < $parts} {
    set groups [concat {*}[lmap group $groups {ccp::halves $group}]]
  }
  return $groups
}

# Place of a node over its children (x, y, wire below): the free point, on a
# 1 um grid over the children's box, whose longest way down is shortest.
proc ccp::place_node {children boxes} {
  set xs [lmap child $children {lindex $child 0}]
  set ys [lmap child $children {lindex $child 1}]
  set best {}
  for {set x [expr {floor([tcl::mathfunc::min {*}$xs])}]} {$x <= [tcl::mathfunc::max {*}$xs]} {set x [expr {$x + 1.0}]} {
    for {set y [expr {floor([tcl::mathfunc::min {*}$ys])}]} {$y <= [tcl::mathfunc::max {*}$ys]} {set y [expr {$y + 1.0}]} {
      if {[ccp::over_macro $boxes $x $y]} continue
      set ways [lmap child $children {
        expr {abs([lindex $child 0] - $x) + abs([lindex $child 1] - $y) + [lindex $child 2]}
      }]
      set longest [tcl::mathfunc::max {*}$ways]
      set spread [expr {$longest - [tcl::mathfunc::min {*}$ways]}]
      if {![llength $best] || $longest + 0.5 * $spread < [lindex $best 0]} {
        set best [list [expr {$longest + 0.5 * $spread}] $x $y $longest]
      }
    }
  }
  if {![llength $best]} {
    lassign [ccp::off_macros $boxes [lindex $xs 0] [lindex $ys 0]] x y
    set best [list 0 $x $y [tcl::mathfunc::max {*}[lmap child $children {
      expr {abs([lindex $child 0] - $x) + abs([lindex $child 1] - $y) + [lindex $child 2]}}]]]
  }
  lrange $best 1 3
}

# A node: x, y, longest way below, children (nodes, or tap entries at the
# lowest level).
proc ccp::build {taps fanouts boxes} {
  if {![llength $fanouts]} {
    set children [lmap tap $taps {list [lindex $tap 1] [lindex $tap 2] 0.0}]
    return [concat [ccp::place_node $children $boxes] [list $taps]]
  }
  set nodes [lmap part [ccp::split $taps [lindex $fanouts 0]] {ccp::build $part [lrange $fanouts 1 end] $boxes}]
  concat [ccp::place_node $nodes $boxes] [list $nodes]
}

set tap_entries {}
set index 0
foreach tap $taps {
  lappend tap_entries [list $index [lindex $tap 1] [lindex $tap 2]]
  incr index
}
set fanouts {4}
while {[llength $taps] / (4 * 2 ** ([llength $fanouts] - 1)) > $group_taps} {
  lappend fanouts 2
}
set depth [llength $fanouts]
set tree [ccp::build $tap_entries $fanouts $macro_boxes]

set ::ccp_trunk_buffers {}
proc ccp::buffer {block master name x y boxes input} {
  lassign [ccp::off_macros $boxes $x $y] x y
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::ccp_trunk_buffers $name
  list $inst $net
}

# Repeaters on a branch, evenly along it
proc ccp::branch {block master name from_x from_y to_x to_y count boxes input} {
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    lassign [ccp::buffer $block $master ${name}_repeater$index \
               [expr {$from_x + $share * ($to_x - $from_x)}] [expr {$from_y + $share * ($to_y - $from_y)}] \
               $boxes $input] - input
  }
  return $input
}

# Nodes level by level: level 0 is the root of the split tree.
set levels [list [list [list $tree {} ]]]
for {set level 0} {$level < $depth} {incr level} {
  set next {}
  foreach item [lindex $levels end] {
    foreach child [lindex [lindex $item 0] 3] {
      lappend next [list $child [lindex $item 0]]
    }
  }
  lappend levels $next
}

# Root at the pin, then one repeater chain to the middle of the split tree
set pin_box [lindex [[$block findBTerm clk] getBPins] 0]
set pin_x [ccp::um [expr {([[$pin_box getBBox] xMin] + [[$pin_box getBBox] xMax]) / 2}]]
set pin_y [ccp::um [expr {([[$pin_box getBBox] yMin] + [[$pin_box getBBox] yMax]) / 2}]]
set pin_y [expr {min($pin_y, $core_y1 - 1.0)}]
lassign [ccp::buffer $block $trunk_master clk_root $pin_x $pin_y $macro_boxes $clock_net] - root_net
lassign $tree top_x top_y
set length [expr {abs($top_x - $pin_x) + abs($top_y - $pin_y)}]
set input [ccp::branch $block $trunk_master clk_root $pin_x $pin_y $top_x $top_y \
             [expr {int(ceil($length / $longest_wire)) - 1}] $macro_boxes $root_net]
lassign [ccp::buffer $block $trunk_master clk_trunk_0 $top_x $top_y $macro_boxes $input] - top_net

# Levels below: every branch of a level gets as many repeaters as the longest.
set drivers [dict create $tree $top_net]
set sides {}
set side_offset [expr {4 * 0.27}]
set count 0
for {set level 1} {$level <= $depth} {incr level} {
  set longest 0.0
  foreach item [lindex $levels $level] {
    lassign $item node parent
    set longest [expr {max($longest, abs([lindex $node 0] - [lindex $parent 0]) + abs([lindex $node 1] - [lindex $parent 1]))}]
  }
  set repeaters [expr {int(ceil($longest / $longest_wire)) - 1}]
  foreach item [lindex $levels $level] {
    lassign $item node parent
    incr count
    set name clk_trunk_${level}_$count
    set input [ccp::branch $block $trunk_master $name [lindex $parent 0] [lindex $parent 1] \
                 [lindex $node 0] [lindex $node 1] $repeaters $macro_boxes [dict get $drivers $parent]]
    set master [expr {$level == $depth ? $last_master : $trunk_master}]
    lassign [ccp::buffer $block $master $name [lindex $node 0] [lindex $node 1] $macro_boxes $input] - net
    dict set drivers $node $net

    # Beside each eighth, a buffer of the same cell on the same net drives
    # the set and slot branches and the SRAM gates' taps of its region, so
    # that the eighth's own net carries its taps alone. With all of them on
    # the eighth's net, its slew reached 76 ps (run tree-7).
    # The side buffer stands four rows (1.08 um) north of the eighth, so
    # that the two share no rail: side by side in one row, both switching in
    # every cycle, they drew from one rail segment between two M5 straps,
    # and that segment took 11.5 mV on VDD and 12.2 mV on VSS (record-6).
    if {$level == $depth} {
      lassign [ccp::buffer $block $master clk_side_$count [lindex $node 0] \
                 [expr {[lindex $node 1] + $side_offset}] $macro_boxes $input] - side
      dict set sides $node $side
    }
  }
}

# Taps under the lowest level; each takes its sinks off the clk net.
set ::ccp_tap_nets {}
set ::ccp_taps {}
foreach item [lindex $levels end] {
  lassign $item node
  foreach entry [lindex $node 3] {
    lassign $entry index x y
    set name clk_tap_$index
    lassign [ccp::buffer $block $tap_master $name $x $y $macro_boxes [dict get $drivers $node]] inst net
    set leaf 0
    foreach group [ccp::split_sinks [lindex $members $index] $leaf_size $leaf_span] {
      set leaf_inst [odb::dbInst_create $block $leaf_master ${name}_leaf$leaf]
      [$leaf_inst findITerm A] connect $net
      set leaf_net [odb::dbNet_create $block ${name}_leaf${leaf}_net]
      $leaf_net setSigType CLOCK
      [$leaf_inst findITerm Y] connect $leaf_net
      foreach sink $group {
        set pin [lindex $sink 0]
        $pin disconnect
        $pin connect $leaf_net
      }
      ccp::place_at_center $leaf_inst $group $dbu
      incr leaf
      incr leaf_count
    }
    lappend ::ccp_tap_nets [$net getName]
    dict set ::ccp_taps $name [list [dict get $drivers $node] [lindex [lindex $taps $index] 0] [llength [lindex $members $index]] \
                                 [dict get $sides $node]]
  }
}

# Set and slot gates: a branch of their own for each group of up to eight
# within 30 um, taken from the side buffer of the nearest tap's eighth, so that their
# registers, one gate deeper, come with the rest. cts_post.tcl sizes each
# branch's buffer once the leaf trees stand.
set ::ccp_early {}
set early 0
foreach group [ccp::split_sinks $upper_gates 8 30.0] {
  set x [ccp::mean_of $group 1]
  set y [ccp::mean_of $group 2]
  set tap clk_tap_[ccp::nearest_tap $taps $regions $x $y]
  lassign [ccp::buffer $block $tap_master clk_early_$early $x $y $macro_boxes [lindex [dict get $::ccp_taps $tap] 3]] - net
  foreach gate $group {
    set pin [lindex $gate 0]
    $pin disconnect
    $pin connect $net
  }
  dict set ::ccp_early clk_early_$early [llength $group]
  incr early
}

set loads [lmap item [dict values $::ccp_taps] {lindex $item 2}]
utl::info FLW 971 [format "clock trunk: %d free register drivers, %d levels, %d taps (%d to %d sinks), %d leaf buffers, %d trunk buffers, %d set and slot branches (%d gates)" \
  $free_count $depth [llength $::ccp_tap_nets] [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads] $leaf_count \
  [llength $::ccp_trunk_buffers] [dict size $::ccp_early] [llength $upper_gates]]
dict for {name item} $::ccp_taps {
  lassign $item - region sinks
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  utl::info FLW 972 [format "%s in %s at (%.1f, %.1f): %d sinks" $name $region [ccp::um $x] [ccp::um $y] $sinks]
}

# The tree builder builds the reg_clk tree.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[[[$block findBTerm reg_clk] getNet] getName]}"
detailed_placement
