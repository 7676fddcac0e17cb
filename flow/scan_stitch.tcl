# Scan stitching by location after global placement. SDFH has only QN, so the
# chains invert at every stage. No chain ends on the first stage of a
# synchronizer, whose output would then reach scan_out in the functional mode.

namespace eval ccp {}

source [file join [file dirname [info script]] spares.tcl]

# The clock port that a net comes from, through buffers, inverters and clock gates.
proc ccp::clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      ICG*    { set net [[$inst findITerm CLK] getNet] }
      BUF*    -
      HB*     -
      INV*    -
      CKINV*  { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc ccp::net_of_output {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Synchronizers are the ccp_sync instances u_sync_*, whose first flop is stage1.
proc ccp::first_sync_stage {inst} {
  regexp {(^|[./])u_sync\w*[./]stage1} [$inst getName]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# flops by clock
set domains {clk {} reg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [ccp::clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    utl::error FLW 940 "scan flop [$inst getName] is clocked by '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Chains 0 to 15 take the clk flops in 16 strips of equal count, west to east,
# and run north along the west half of their strip and back south along the
# east half, so both ends lie near their pins on the south edge.
set core_flops [lsort -real -index 1 [dict get $domains clk]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set strip [lrange $core_flops [expr {$chain * $count / 16}] [expr {($chain + 1) * $count / 16 - 1}]]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -real -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -real -decreasing -index 2 [lrange $strip $half end]]
  lappend chains [lmap entry [concat $north $south] {lindex $entry 0}]
}

# chain 16: the register port, from the south upwards
lappend chains [lmap entry [lsort -real -index 2 [dict get $domains reg_clk]] {lindex $entry 0}]

set stitched 0
set index 0
foreach chain $chains {
  if {[llength $chain] < 2} {
    utl::error FLW 941 "scan chain $index has [llength $chain] flops"
  }

  # move a synchronizer's first stage away from the end
  if {[ccp::first_sync_stage [lindex $chain end]]} {
    set last [lindex $chain end]
    set chain [linsert [lrange $chain 0 end-1] 0 $last]
  }
  if {[ccp::first_sync_stage [lindex $chain end]]} {
    utl::error FLW 942 "scan chain $index ends on a synchronizer"
  }

  # scan_in to the first SI
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }

  # QN to the next SI
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      utl::error FLW 943 "[$inst getName] is stitched twice"
    }
    $scan_input connect $net
    set net [ccp::net_of_output $block [$inst findITerm QN]]
    incr stitched
  }

  # The last QN replaces the tie cell that held scan_out low, together with
  # any port buffer behind it.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_net [$scan_out getNet]
  set tie_net $port_net
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 944 "scan_out\[$index\] has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIELO* $master]} break
    if {![string match BUF* $master]} {
      utl::error FLW 945 "scan_out\[$index\] is driven by $master, not a tie cell"
    }
    set tie_net [[[$driver getInst] findITerm A] getNet]
  }
  set tie [$driver getInst]
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getInst] eq $tie} continue
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm [$tie_net getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
  incr index
}

utl::info FLW 946 "scan chains: $index, $stitched flops, lengths [lmap chain $chains {llength $chain}]"
