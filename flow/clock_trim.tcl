# Clock trims on the routed layout, by threshold voltage alone
# Every cell keeps its footprint across RVT, LVT and SLVT, so no wire moves.
#
# SRAM leads: the taps are chosen on the global routes, and routing moved
# some leads by up to 6 ps, out of the 30 to 40 ps window (run power-9). A
# macro's lead is set again by the threshold voltage of its gate, of the
# buffer that drives its pin and of the buffer at its tap. The lead counts
# from the mean clock of the
# registers that the macro talks to, which these swaps leave alone.
#
# Late registers: the tree builder spread the registers over up to 40 ps,
# and the skew over all clk sinks, SRAM pins included, then ended up to
# 1.4 ps over 60 (run power-12). The clock cells that drive the latest
# registers, gates or leaf buffers, are made faster until those registers
# come within 58 ps of the earliest SRAM pin, while hold stays met. A twin
# keeps its cell's size, so the one bar this can pass over is that on SLVT
# clock gates, which the flow keeps out for their clock power; a few late
# gates may take SLVT here.
source [file join [file dirname [info script]] sram_clock.tcl]

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Taps
# The global routes forecast the wires of the trunk and the leaves in the
# west a little short, so the western taps came 9 to 17 ps later once routed
# than on the global routes, where they had been evened out (run tree-5).
# Each tap, together with its leaf buffers, and each set and slot branch,
# together with its upper gates, is set by threshold voltage to bring its
# mean nearest the median tap's, while hold stays met, setup keeps 8 ps
# or what it had and the clock slew 55 ps. A twin keeps its
# cell's footprint, so no wire moves.
source [file join [file dirname [info script]] tap_tune.tcl]
proc ccp::twin {master vt} {
  regsub {_(SL|L|R)$} $master _$vt
}

# The clock slew limit is 60 ps at every corner; the trims keep 55 ps at SS.
proc ccp::slews_within {insts} {
  foreach inst $insts {
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    if {[ccp::net_slew [[$inst findITerm $output] getNet]] > 55.0} {
      return 0
    }
  }
  return 1
}

proc ccp::trim_vt {head below registers target} {
  set hold [sta::worst_slack_cmd min]
  set setup [expr {min([sta::worst_slack_cmd max], 8e-12)}]
  set cells [lmap inst [concat [list $head] $below] {list [$inst getName] [[$inst getMaster] getName]}]
  set best [list [expr {abs([ccp::mean_late $registers] - $target)}] {} {}]
  foreach head_vt {SL L R} {
    foreach below_vt {SL L R} {
      foreach cell $cells vt [concat [list $head_vt] [lrepeat [llength $below] $below_vt]] {
        replace_cell [get_cells [lindex $cell 0]] [get_lib_cells */[ccp::twin [lindex $cell 1] $vt]]
      }
      set miss [expr {abs([ccp::mean_late $registers] - $target)}]
      if {$miss < [lindex $best 0] - 0.5 && [sta::worst_slack_cmd min] >= min(0.0, $hold) \
            && [sta::worst_slack_cmd max] >= $setup && [ccp::slews_within [concat [list $head] $below]]} {
        set best [list $miss $head_vt $below_vt]
      }
    }
  }
  lassign $best - head_vt below_vt
  foreach cell $cells vt [concat [list $head_vt] [lrepeat [llength $below] $below_vt]] {
    set master [expr {$vt eq "" ? [lindex $cell 1] : [ccp::twin [lindex $cell 1] $vt]}]
    replace_cell [get_cells [lindex $cell 0]] [get_lib_cells */$master]
  }
  expr {$head_vt ne ""}
}

set taps [ccp::branch_means $block {^clk_tap_[0-9]+$}]
set target [ccp::percentile [lmap tap $taps {lindex $tap 2}] 0.5]
set trimmed_taps 0
foreach branch [concat $taps [ccp::branch_means $block {^clk_early_[0-9]+$}]] {
  set head [$block findInst [lindex $branch 0]]
  incr trimmed_taps [ccp::trim_vt $head [ccp::leaf_loads $head] [lindex $branch 1] $target]
}
set means [lmap tap [ccp::branch_means $block {^clk_tap_[0-9]+$}] {lindex $tap 2}]
utl::info FLW 977 [format "taps trimmed: %d of the taps and branches, median %.1f ps, tap means now %.1f to %.1f ps" \
  $trimmed_taps $target [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

# Register spread
# Below the taps, the register gates and the free registers' drivers differ
# in load, size and wire, and spread the registers over about 40 ps at SS
# (run tree-6). Each such cell whose registers' mean lies more than 8 ps
# from the mean of all registers takes one step of threshold voltage towards
# it, under the same guards as the taps.
proc ccp::slower {master} {
  switch -regexp -- $master {
    {_SL$} { return [regsub {_SL$} $master _L] }
    {_L$}  { return [regsub {_L$} $master _R] }
  }
  return ""
}

proc ccp::quicker {master} {
  switch -regexp -- $master {
    {_R$}  { return [regsub {_R$} $master _L] }
    {_L$}  { return [regsub {_L$} $master _SL] }
  }
  return ""
}

set register_drivers {}
set all_times {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set output [$inst findITerm GCLK]
  } elseif {[regexp {^clk_free_[0-9]+$} [$inst getName]]} {
    set output [$inst findITerm Y]
  } else {
    continue
  }
  set registers {}
  foreach pin [[$output getNet] getITerms] {
    if {![$pin isInputSignal]} continue
    set load [[$pin getInst] getMaster]
    if {[$load isBlock] || [regexp {^(ICG|BUF|INV|HB)} [$load getName]]} continue
    lappend registers "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  if {![llength $registers]} continue
  lappend register_drivers [list $inst $registers]
  lappend all_times {*}[lmap pin $registers {ccp::late $pin}]
}
set register_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
set hold_floor [expr {min(0.0, [sta::worst_slack_cmd min])}]
set setup_floor [expr {min([sta::worst_slack_cmd max], 8e-12)}]
set stepped 0
foreach item $register_drivers {
  lassign $item inst registers
  set mean [ccp::mean_late $registers]
  if {abs($mean - $register_mean) <= 8.0} continue
  set master [[$inst getMaster] getName]
  set twin [expr {$mean > $register_mean ? [ccp::quicker $master] : [ccp::slower $master]}]
  if {$twin eq "" || ![llength [get_lib_cells -quiet */$twin]]} continue
  replace_cell [get_cells [$inst getName]] [get_lib_cells */$twin]
  if {abs([ccp::mean_late $registers] - $register_mean) < abs($mean - $register_mean) \
        && [sta::worst_slack_cmd min] >= $hold_floor && [sta::worst_slack_cmd max] >= $setup_floor \
        && [ccp::slews_within [list $inst]]} {
    incr stepped
  } else {
    replace_cell [get_cells [$inst getName]] [get_lib_cells */$master]
  }
}
utl::info FLW 978 [format "register spread: %d of %d register drivers stepped towards the mean of %.1f ps" \
  $stepped [llength $register_drivers] $register_mean]

# SRAM leads
# A shorter lead takes hold time from every input of the macro, a longer one
# from the registers that capture its read data, and no repair follows this
# stage, so a choice must keep hold and setup above the floors of the trims
# above.
set lead 35.0
set window {31.0 39.0}
set trimmed 0
set hold_floor [expr {min(0.0, [sta::worst_slack_cmd min])}]
set setup_floor [expr {min([sta::worst_slack_cmd max], 8e-12)}]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set name [$macro getName]
  set registers [ccp::macro_registers $block $name]
  set target [expr {[ccp::mean_late $registers] - $lead}]
  set offset [expr {[ccp::late $name/clk] - [ccp::mean_late $registers]}]
  if {-$offset >= [lindex $window 0] && -$offset <= [lindex $window 1]} continue

  set gate [ccp::sram_gate $block $name]
  set driver [$block findInst ${name}_sram_clock_buffer]
  set tap [$block findInst ${name}_sram_clock_tap]
  set cells [list [$gate getName] [[$gate getMaster] getName] [$driver getName] [[$driver getMaster] getName] \
               [$tap getName] [[$tap getMaster] getName]]
  set best [list [expr {abs([ccp::late $name/clk] - $target)}] [lindex $cells 1] [lindex $cells 3] [lindex $cells 5]]
  foreach gate_vt {R L SL} {
    foreach driver_vt {R L SL} {
      foreach tap_vt {R L SL} {
        set masters {}
        foreach {cell master} $cells vt [list $gate_vt $driver_vt $tap_vt] {
          lappend masters [regsub {_(R|L|SL)$} $master _$vt]
          replace_cell [get_cells $cell] [get_lib_cells */[lindex $masters end]]
        }
        set enable_slack [get_property [get_pins [lindex $cells 0]/ENA] slack_max]
        set miss [expr {abs([ccp::late $name/clk] - $target)}]
        if {$enable_slack >= 5.0 && $miss < [lindex $best 0] && [sta::worst_slack_cmd min] >= $hold_floor \
              && [sta::worst_slack_cmd max] >= $setup_floor} {
          set best [concat [list $miss] $masters]
        }
      }
    }
  }
  foreach {cell master} $cells chosen [lrange $best 1 end] {
    replace_cell [get_cells $cell] [get_lib_cells */$chosen]
  }
  if {[lrange $best 1 end] eq [list [lindex $cells 1] [lindex $cells 3] [lindex $cells 5]]} {
    utl::warn FLW 971 "$name: no trim keeps the hold and setup floors, lead left at [format %.1f [expr {-$offset}]] ps"
    continue
  }
  incr trimmed
  utl::info FLW 968 [format "%s lead %.1f ps trimmed to %.1f ps: gate %s, pin driver %s, tap %s" $name [expr {-$offset}] \
    [expr {[ccp::mean_late $registers] - [ccp::late $name/clk]}] {*}[lrange $best 1 end]]
}
utl::info FLW 969 [format "SRAM leads trimmed: %d, setup WNS %.1f ps, worst hold %.1f ps" $trimmed \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# late registers
proc ccp::faster {master} {
  switch -regexp -matchvar vt -- $master {
    {_R$}  { return [regsub {_R$} $master _L] }
    {_L$}  { return [regsub {_L$} $master _SL] }
  }
  return ""
}

set pin_early 1e9
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    set pin_early [expr {min($pin_early, [ccp::late [$macro getName]/clk])}]
  }
}
set tail_limit [expr {$pin_early + 58.0}]
set drivers {}
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival <= $tail_limit} continue
  set name [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]
  set driver [[[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput] getInst]
  dict set drivers [$driver getName] 1
}
set hold_before [sta::worst_slack_cmd min]
set sped 0
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set faster [ccp::faster $master]
  if {$faster eq "" || ![llength [get_lib_cells -quiet */$faster]]} continue
  replace_cell [get_cells $name] [get_lib_cells */$faster]
  if {[sta::worst_slack_cmd min] < min(0.0, $hold_before) || [sta::worst_slack_cmd max] < 0.0} {
    replace_cell [get_cells $name] [get_lib_cells */$master]
    continue
  }
  incr sped
}
set latest 0.0
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
utl::info FLW 972 [format "late registers: %d clock cells drove registers after %.1f ps, %d made faster, latest register %.1f ps" \
  [dict size $drivers] $tail_limit $sped $latest]
