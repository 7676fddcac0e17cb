# Spare cells for metal-only ECOs, in groups on a grid over the datapath
# region and the channels between the macros

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# group mix: one tie cell holds every input low
set spare_mix {
  INVx2 INVx2 BUFx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 SDFHx1
}
set spare_groups 66

# Keep-outs: the macros with their halo, and the west strip of input
# registers, whose region holds only its own group.
set halo [expr {2 * $dbu}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc ccp_spare_free {x y keep_outs} {
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# The grid pitch shrinks until the free part of the core holds every group.
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set pitch [expr {sqrt(double($width) * $height / $spare_groups)}]
while 1 {
  set sites {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
      if {[ccp_spare_free $x $y $keep_outs]} {
        lappend sites [list [expr {round($x)}] [expr {round($y)}]]
      }
    }
  }
  if {[llength $sites] >= $spare_groups} break
  set pitch [expr {$pitch * 0.98}]
}
set sites [lmap i [lsearch -all $sites *] {
  if {$i * $spare_groups / [llength $sites] == ($i + 1) * $spare_groups / [llength $sites]} continue
  lindex $sites $i
}]

set scan_enable_net [[$block findBTerm scan_en] getNet]
set clock_net [[$block findBTerm clk] getNet]
set group 0
foreach site $sites {
  lassign $site x y
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  $tie setDoNotTouch 1
  set cells [list $tie]

  # Gates keep dont_touch, so that repair leaves them alone. The flop is
  # left free of it, because the tree builder stops on a dont_touch sink.
  set i 0
  foreach kind $spare_mix {
    set inst [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_R] spare_${group}_$i]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK     { $iterm connect $clock_net }
        SE      { $iterm connect $scan_enable_net }
        SI      { }
        default { $iterm connect $low }
      }
    }
    if {![string match SDFH* $kind]} {
      $inst setDoNotTouch 1
    }
    lappend cells $inst
    incr i
  }

  # A group sits in one or two rows around its site; detailed placement
  # makes it legal.
  set offset 0
  foreach inst $cells {
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [[$inst getMaster] getWidth]}]
  }
  incr group
}
utl::info FLW 947 "spare cells: $group groups of [expr {[llength $spare_mix] + 1}] at a pitch of [format %.1f [expr {double($pitch) / $dbu}]] um"

global_connect
