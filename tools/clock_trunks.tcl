# laypnr hook, sourced by flow/route_pre.tcl before each routing step.
# set_routing_layers -clock left trunk pieces of up to 3 um on M5 (route-2),
# so every clock net that drives clock buffers alone also gets laypnr's own
# per-net layer rule, which both routers keep to but for pin access.

# A clock gate whose output drives clock buffers alone, as each SRAM gate
# does, stands in the trunk like a buffer.
proc ::ccp_buffers_only {net} {
  set loads 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    if {![regexp {^(BUF|INV|CKINV)} [[[$pin getInst] getMaster] getName]]} {
      return 0
    }
    incr loads
  }
  expr {$loads > 0 && [llength [$net getBTerms]] == 0}
}

set block [ord::get_db_block]
set trunks {}
foreach port {clk reg_clk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set trunk 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$pin getMTerm] getName] eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        lappend nets $gated
        if {![::ccp_buffers_only $gated]} {
          set trunk 0
        }
      } else {
        set trunk 0
      }
    }
    if {$trunk} {
      lappend trunks [$net getName]
    }
  }
}
if {[llength $trunks]} {
  set_net_routing -layers M6-M7 [get_nets $trunks]
}
utl::info FLW 970 "clock trunk nets held to M6 and M7: [llength $trunks]"
