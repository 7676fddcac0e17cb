# Release 1.1 netlist edit on spare gates: a START with mode 3 or a size code
# of 5 to 7 also sets RESERVED_CMD. It needs a loaded block with the spare
# groups of flow/spares.tcl, and leaves the touched nets in ::eco_nets.
#
# The reserved-command flop takes valid & c63 & c62 through an AO32, where
# c63 & c62 comes from one decode gate on the command flops' QN outputs. That
# decode is replaced by
#   S = c62 & (c63 | m | w | h), m = c60 & c59, w = c56 & (c55 | c54),
#   h = c53 & (c52 | c51)
# which is c63 & c62 for opcode 11 and c62 & out-of-range for a START. The
# command flops give their bits inverted, so the gates take ~cN:
#   m   = NOR2(~c60, ~c59)
#   w   = AOI22(~c56, ~c56, ~c55, ~c54)
#   h   = OAI22(~c53, ~c52, ~c53, ~c51)
#   mw  = NOR2(m, w)            ~(m | w)
#   k   = NAND2(mw, ~c63)       m | w | c63
#   kn  = INV(k), hn = INV(h)
#   S   = AOI22(~c62, ~c62, kn, hn)
# The first seven gates come from the group nearest the command register, S
# from the group nearest both that group and the pin that S drives.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::eco_nets {}

proc eco_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc eco_is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc eco_input_pins {inst} {
  set pins {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_nets $net
}

proc eco_flop {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "ECO: no register $name"
  }
  return $inst
}

# command register bits, inverted
set command_bar {}
set command_flops {}
foreach bit {51 52 53 54 55 56 59 60 62 63} {
  set flop [eco_flop $block "u_seq.command\[$bit\]\$_DFF_P_"]
  lappend command_flops $flop
  dict set command_bar $bit [[$flop findITerm QN] getNet]
}

# AO32 ahead of the reserved-command flop, past any repeaters
set flop [eco_flop $block {u_seq.status_reserved_cmd$_DFFE_PP_}]
set gate [[eco_driver [[$flop findITerm D] getNet]] getInst]
while {[eco_is_repeater $gate]} {
  set gate [[eco_driver [[lindex [eco_input_pins $gate] 0] getNet]] getInst]
}
if {![string match AO32* [[$gate getMaster] getName]]} {
  utl::error FLW 981 "ECO: [$gate getName] ahead of the reserved-command flop is no AO32"
}

# The input of the AO32 whose path starts at NOR2(~c63, ~c62). The pin to
# rewire is the first one on that path, next to the decode gate.
set decode_nets [list [dict get $command_bar 63] [dict get $command_bar 62]]
set target ""
foreach pin [eco_input_pins $gate] {
  set load $pin
  set source [[eco_driver [$load getNet]] getInst]
  while {[eco_is_repeater $source]} {
    set load [lindex [eco_input_pins $source] 0]
    set source [[eco_driver [$load getNet]] getInst]
  }
  set inputs [lsort [lmap input [eco_input_pins $source] {$input getNet}]]
  if {[string match NOR2* [[$source getMaster] getName]] && $inputs eq [lsort $decode_nets]} {
    set target $load
    break
  }
}
if {$target eq ""} {
  utl::error FLW 982 "ECO: no input of [$gate getName] comes from the opcode decode"
}
set target_inst [$target getInst]
utl::info FLW 983 "ECO: S replaces [[$target getNet] getName] at [$target_inst getName]/[[$target getMTerm] getName]"

# spare groups by distance: the first to the command register, the second
# to the first and to the pin that S drives
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> group]} {
    dict set groups $group [eco_center $inst]
  }
}
set ranking {}
dict for {group site} $groups {
  set cost 0
  foreach command_flop $command_flops {
    incr cost [eco_distance $site [eco_center $command_flop]]
  }
  lappend ranking [list $group $cost]
}
set first [lindex [lsort -integer -index 1 $ranking] 0 0]
set ranking {}
dict for {group site} $groups {
  if {$group == $first} continue
  set cost [expr {[eco_distance $site [dict get $groups $first]] + [eco_distance $site [eco_center $target_inst]]}]
  lappend ranking [list $group $cost]
}
set second [lindex [lsort -integer -index 1 $ranking] 0 0]
foreach group [list $first $second] {
  lassign [dict get $groups $group] x y
  utl::info FLW 984 [format "ECO: spare group %d at (%.2f, %.2f) um" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# spare cells of a group by master and order: 0 and 1 INVx2, 3 and 4 NAND2,
# 5 and 6 NOR2, 7 AOI22, 8 OAI22
proc eco_spare {block group index kind} {
  set inst [$block findInst spare_${group}_$index]
  if {$inst eq "NULL" || ![string match ${kind}_* [[$inst getMaster] getName]]} {
    utl::error FLW 985 "ECO: spare_${group}_$index is not a free $kind"
  }
  set low [$block findNet spare_${group}_low]
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      utl::error FLW 986 "ECO: spare_${group}_$index already drives [[$pin getNet] getName]"
    }
    if {[$pin isInputSignal] && [$pin getNet] ne $low} {
      utl::error FLW 987 "ECO: spare_${group}_$index has an input off its tie"
    }
  }
  utl::info FLW 988 "ECO: uses spare_${group}_$index ([[$inst getMaster] getName])"
  $inst setDoNotTouch 0
  lappend ::eco_spares $inst
  return $inst
}

# Spares are dont_touch, which bars rewiring; they get it back once wired.
set ::eco_spares {}
set gate_m  [eco_spare $block $first 5 NOR2x1]
set gate_mw [eco_spare $block $first 6 NOR2x1]
set gate_w  [eco_spare $block $first 7 AOI22x1]
set gate_h  [eco_spare $block $first 8 OAI22x1]
set gate_k  [eco_spare $block $first 3 NAND2x1]
set gate_kn [eco_spare $block $first 0 INVx2]
set gate_hn [eco_spare $block $first 1 INVx2]
set gate_s  [eco_spare $block $second 7 AOI22x1]

# Each command bit is taken from the copy nearest the group: the flop's own
# QN net or the output of a buffer behind it. Tapping the QN net of a far
# flop loaded it with a long route, which cost 22 ps on the width check's
# path from command[56] (run eco1-1).
proc eco_tap {net site} {
  set best $net
  set best_distance inf
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets candidate]
    foreach pin [$candidate getITerms] {
      set distance [eco_distance $site [eco_center [$pin getInst]]]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {$best ne $net} {
    utl::info FLW 979 "ECO: [$net getName] taken from [$best getName]"
  }
  return $best
}

foreach bit [dict keys $command_bar] {
  set group [expr {$bit == 62 ? $second : $first}]
  dict set command_bar $bit [eco_tap [dict get $command_bar $bit] [dict get $groups $group]]
}

# new nets
foreach name {m w h mw k kn hn s} {
  set net [odb::dbNet_create $block eco1_$name]
  if {$net eq "NULL"} {
    utl::error FLW 989 "ECO: net eco1_$name exists already"
  }
  set eco_net($name) $net
}

# gate, pin and net of every connection
foreach bit [dict keys $command_bar] {
  set bar($bit) [dict get $command_bar $bit]
}
set wiring [list \
  $gate_m  A  $bar(60)       $gate_m  B  $bar(59)       $gate_m  Y  $eco_net(m) \
  $gate_w  A1 $bar(56)       $gate_w  A2 $bar(56)       $gate_w  B1 $bar(55) \
  $gate_w  B2 $bar(54)       $gate_w  Y  $eco_net(w) \
  $gate_h  A1 $bar(53)       $gate_h  A2 $bar(52)       $gate_h  B1 $bar(53) \
  $gate_h  B2 $bar(51)       $gate_h  Y  $eco_net(h) \
  $gate_mw A  $eco_net(m)    $gate_mw B  $eco_net(w)    $gate_mw Y  $eco_net(mw) \
  $gate_k  A  $eco_net(mw)   $gate_k  B  $bar(63)       $gate_k  Y  $eco_net(k) \
  $gate_kn A  $eco_net(k)    $gate_kn Y  $eco_net(kn) \
  $gate_hn A  $eco_net(h)    $gate_hn Y  $eco_net(hn) \
  $gate_s  A1 $bar(62)       $gate_s  A2 $bar(62)       $gate_s  B1 $eco_net(kn) \
  $gate_s  B2 $eco_net(hn)   $gate_s  Y  $eco_net(s) \
  $target_inst [[$target getMTerm] getName] $eco_net(s)]
foreach {inst pin net} $wiring {
  eco_connect $inst $pin $net
}

foreach inst $::eco_spares {
  $inst setDoNotTouch 1
}
set ::eco_nets [lsort -unique $::eco_nets]
utl::info FLW 990 "ECO: [llength $::eco_nets] nets touched"
