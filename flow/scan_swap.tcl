# Scan flop swap. Every DFFHQN becomes the SDFH of the same drive and Vt, with
# SE on scan_en and SI left open until the chains are stitched after global
# placement. The kit's scan insertion does not work on asap7, so this is done
# on the database. Clock gates whose test enable synthesis tied low get
# scan_en too.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# plain flops to scan flops
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 930 "$name has no scan twin"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  if {$status ne "NONE"} {
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

# Nets that carry scan_en unchanged, the port's net and those behind buffers
# or pairs of inverters that the floorplan's repair may have put on it.
set scan_enable_nets [dict create $scan_enable_net 0]
set todo [list [list $scan_enable_net 0]]
while {[llength $todo]} {
  lassign [lindex $todo 0] net parity
  set todo [lrange $todo 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set driver [$iterm getInst]
    set kind [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $kind]} {
      set next [list [[$driver findITerm Y] getNet] $parity]
    } elseif {[regexp {^(INV|CKINV)} $kind]} {
      set next [list [[$driver findITerm Y] getNet] [expr {1 - $parity}]]
    } else {
      continue
    }
    dict set scan_enable_nets {*}$next
    lappend todo $next
  }
}

# Test enables tied low by synthesis go to scan_en, and ties left without a
# load go.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {[dict exists $scan_enable_nets $net] && [dict get $scan_enable_nets $net] == 0} continue
  set tied 0
  if {$net eq "NULL"} {
    set tied 1
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    utl::error FLW 931 "clock gate [$inst getName] has a test enable that is neither scan_en nor tied low"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable_net
  incr gates
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# The timer dropped the swapped flops from every exception that named them,
# so the constraints are read again to name the scan flops.
read_sdc $::env(CCP_SDC_FILE)

set flops [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] DFF*]]
if {$flops > 0} {
  utl::error FLW 932 "$flops flops without a scan twin are left"
}
utl::info FLW 933 "scan swap: $swapped flops, $gates clock gate test enables on scan_en"
