# Pins by side, alternating between M4 and M6 on the west and east edges and
# between M5 and M7 on the north and south edges

source [file join [file dirname [info script]] macro_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Ports whose names match the patterns, buses in bit order.
proc ports_matching {block patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set index 0
        regexp {\[([0-9]+)\]$} $name -> index
        lappend group [list $index $name]
      }
    }
    foreach entry [lsort -integer -index 0 $group] {
      lappend found [lindex $entry 1]
    }
  }
  return $found
}

# Spread the pins evenly between from and to along one edge.
proc place_on_edge {edge layers pins from to die_x1 die_y1} {
  set count [llength $pins]
  if {$count == 0} return
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  set i 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$i % 2}]]
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_x1 $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_y1] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr i
  }
}

# west: reconstructed luma, then chroma, over the whole height
set west [ports_matching $block {rec_luma_valid rec_luma_ready rec_luma_row* rec_luma_col* rec_luma_mask* rec_luma_data*
  rec_chroma_valid rec_chroma_ready rec_chroma_comp rec_chroma_row* rec_chroma_col* rec_chroma_mask* rec_chroma_data*}]
place_on_edge west {M4 M6} $west $core_y0 $core_y1 $die_x1 $die_y1

# east: conventional prediction in the south half, final prediction in the north half
set middle [expr {($core_y0 + $core_y1) / 2}]
set conv [ports_matching $block {conv_valid conv_ready conv_data*}]
set pred [ports_matching $block {pred_valid pred_ready pred_comp pred_last pred_data*}]
place_on_edge east {M4 M6} $conv $core_y0 $middle $die_x1 $die_y1
place_on_edge east {M4 M6} $pred $middle $core_y1 $die_x1 $die_y1

# north, over the east region: core clock and reset, commands, then the register port
set east_x0 [expr {$core_x0 + [ccp::field_width]}]
set north [ports_matching $block {clk rst_n cmd_valid cmd_ready cmd_data* reg_clk reg_rst_n reg_req reg_write reg_ack reg_addr* reg_wdata* reg_rdata*}]
place_on_edge north {M5 M7} $north $east_x0 $core_x1 $die_x1 $die_y1

# south: chain inputs and outputs side by side, chain 0 in the west; scan
# enable in the middle
set scan {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  if {$chain == 8} {
    lappend scan scan_en
  }
}
place_on_edge south {M5 M7} $scan $core_x0 $core_x1 $die_x1 $die_y1

# every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 920 "port [$bterm getName] has no side"
  }
}
