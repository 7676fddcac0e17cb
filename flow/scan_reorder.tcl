# Scan chains stitched again on the built clock tree, in clock leaf order

namespace eval ccp {}

# Clock cells that pass the clock on: their clock input and output pins.
proc ccp::clock_cell_pins {inst} {
  switch -glob [[$inst getMaster] getName] {
    ICG*    { return {CLK GCLK} }
    BUF*    -
    HB*     -
    INV*    -
    CKINV*  { return {A Y} }
  }
  return {}
}

proc ccp::place_of {inst dbu} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc ccp::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc ccp::first_sync_stage {inst} {
  regexp {(^|[./])u_sync\w*[./]stage1} [$inst getName]
}

# Scan flops of the tree below a clock net, depth first. At every net the
# nearest of its flops and of the branches below it comes next, measured from
# the flop taken last, so that a chain takes a leaf buffer's flops one after
# another and then moves on to a neighboring leaf of the same branch.
proc ccp::leaf_order {net dbu} {
  upvar #0 ::ccp::here here
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set pins [ccp::clock_cell_pins $inst]
    if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "CLK"} {
      lappend items [list flop $inst [ccp::place_of $inst $dbu]]
    } elseif {[llength $pins] && [lindex $pins 0] eq $pin} {
      set out [[$inst findITerm [lindex $pins 1]] getNet]
      if {$out ne "NULL"} {
        lappend items [list branch $out [ccp::place_of $inst $dbu]]
      }
    }
  }
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance 1e30
    set i 0
    foreach item $items {
      set d [ccp::distance $here [lindex $item 2]]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
      incr i
    }
    lassign [lindex $items $best] kind object place
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $object
      set here $place
    } else {
      lappend order {*}[ccp::leaf_order $object $dbu]
    }
  }
  return $order
}

# The flop of a chain that best takes a port: its clock within a few ps of
# the mean at both corners, so that the port budget holds without hold
# buffers, and near both the port and the end of the chain that it joins.
# A synchronizer's first stage never ends a chain.
proc ccp::port_flop {chain arrival means port neighbor ending dbu} {
  lassign $means mean_late mean_early
  for {set tolerance 2.0} {$tolerance < 1000} {set tolerance [expr {$tolerance * 2}]} {
    set best ""
    set best_cost 1e30
    foreach inst $chain {
      if {$ending && [ccp::first_sync_stage $inst]} continue
      lassign [dict get $arrival $inst] late early
      if {abs($late - $mean_late) > $tolerance || abs($early - $mean_early) > $tolerance} continue
      set place [ccp::place_of $inst $dbu]
      set cost [expr {[ccp::distance $place $port] + [ccp::distance $place $neighbor]}]
      if {$cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }
    if {$best ne ""} {
      return [list $best $tolerance]
    }
  }
  utl::error FLW 951 "no flop of the chain can take a scan port"
}

proc ccp::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ccp::has_cell_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc ccp::has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# Port buffers: the buffer behind each scan input and the one ahead of each
# scan output stay where they are, and a port without one gets one.
set port_nets {}
set port_places {}
for {set index 0} {$index < 17} {incr index} {
  foreach {side port_name} [list in "scan_in\[$index\]" out "scan_out\[$index\]"] {
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] - x y
    set place [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set buffer ""
    if {$side eq "in"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set buffer [$iterm getInst]
        }
      }
    } else {
      # A repair buffer that also drives logic is no port buffer: the chain
      # end would take over its input, and its other loads with it.
      set driver [ccp::driver_of $net]
      if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] && ![ccp::has_cell_loads $net]} {
        set buffer [$driver getInst]
      }
    }
    if {$buffer eq ""} {
      set buffer [odb::dbInst_create $block $buffer_master "scan_${side}_buffer_$index"]
      set inner [odb::dbNet_create $block "scan_${side}_${index}_buffered"]
      if {$side eq "in"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
      } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm Y] connect $inner
        [$buffer findITerm A] connect $net
      }
      $buffer setLocation $x [$core yMin]
      $buffer setPlacementStatus PLACED
    }
    dict set port_places $side$index $place
    dict set port_buffers $side$index $buffer
    if {$side eq "in"} {
      dict set port_nets in$index [[$buffer findITerm Y] getNet]
    } else {
      set input [$buffer findITerm A]
      dict set port_nets out$index $input
    }
  }
}

# old chains off: every SI pin and every scan output buffer's input
set touched {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net ne "NULL"} {
    $scan_input disconnect
    lappend touched $net
  }
}
dict for {key input} $port_nets {
  if {![string match out* $key]} continue
  set net [$input getNet]
  if {$net ne "NULL"} {
    $input disconnect
    lappend touched $net
  }
}

# Buffers and inverters left driving nothing go, with their nets, back to
# a flop's output or a port buffer.
set kept [dict values $port_buffers]
set removed 0
while {[llength $touched]} {
  set touched [lassign $touched net]
  if {[ccp::has_loads $net]} continue
  set driver [ccp::driver_of $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {$inst in $kept || [lindex [ccp::clock_cell_pins $inst] 0] ne "A"} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend touched $input
  }
}

# flops in leaf order, by clock, with their clock arrivals
set ::ccp::here [dict get $port_places in0]
set order [ccp::leaf_order [[$block findBTerm clk] getNet] $dbu]
set ::ccp::here [dict get $port_places in16]
set register_order [ccp::leaf_order [[$block findBTerm reg_clk] getNet] $dbu]
if {[llength $order] + [llength $register_order] != [llength $flops]} {
  utl::error FLW 952 "[llength $flops] scan flops, [expr {[llength $order] + [llength $register_order]}] found below clk and reg_clk"
}

set arrival {}
foreach inst [concat $order $register_order] {
  set pin [get_pins [$inst getName]/CLK]
  dict set arrival $inst [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
proc ccp::means {flops arrival} {
  set late 0.0
  set early 0.0
  foreach inst $flops {
    lassign [dict get $arrival $inst] l e
    set late [expr {$late + $l}]
    set early [expr {$early + $e}]
  }
  list [expr {$late / [llength $flops]}] [expr {$early / [llength $flops]}]
}

# Sixteen chains of equal length on clk, each given to the port pair nearest
# its own middle, west to east; chain 16 takes reg_clk.
set count [llength $order]
set pieces {}
for {set chain 0} {$chain < 16} {incr chain} {
  set piece [lrange $order [expr {$chain * $count / 16}] [expr {($chain + 1) * $count / 16 - 1}]]
  set sum 0.0
  foreach inst $piece {
    set sum [expr {$sum + [lindex [ccp::place_of $inst $dbu] 0]}]
  }
  lappend pieces [list [expr {$sum / [llength $piece]}] $piece]
}
set chains [lmap piece [lsort -real -index 0 $pieces] {lindex $piece 1}]
lappend chains $register_order

# First and last flops at the port reference, then the stitch.
set core_means [ccp::means $order $arrival]
set register_means [ccp::means $register_order $arrival]
set index 0
set links 0
set shared 0
foreach chain $chains {
  set means [expr {$index < 16 ? $core_means : $register_means}]
  lassign [ccp::port_flop $chain $arrival $means [dict get $port_places in$index] \
    [ccp::place_of [lindex $chain 0] $dbu] 0 $dbu] head head_tolerance
  set chain [lsearch -all -inline -exact -not $chain $head]
  lassign [ccp::port_flop $chain $arrival $means [dict get $port_places out$index] \
    [ccp::place_of [lindex $chain end] $dbu] 1 $dbu] tail tail_tolerance
  set chain [concat [list $head] [lsearch -all -inline -exact -not $chain $tail] [list $tail]]

  set net [dict get $port_nets in$index]
  set leaf ""
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $net
    }
    set this_leaf [ccp::driver_of [[$inst findITerm CLK] getNet]]
    if {$leaf ne ""} {
      incr links
      if {$this_leaf eq $leaf} {
        incr shared
      }
    }
    set leaf $this_leaf
  }
  [dict get $port_nets out$index] connect $net
  utl::info FLW 953 [format "scan chain %d: %d flops, head %s and tail %s within %.0f and %.0f ps of the mean clock" \
    $index [llength $chain] [$head getName] [$tail getName] $head_tolerance $tail_tolerance]
  incr index
}
utl::info FLW 954 "scan reorder: $links links, $shared of them within one clock leaf; $removed buffers of the old chains removed"
utl::info FLW 955 "scan chains: [llength $chains], [llength $flops] flops, lengths [lmap chain $chains {llength $chain}]"
