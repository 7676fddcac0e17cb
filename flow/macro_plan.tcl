# Macro field of ccp, two tiers of eight columns west to east, sourced by the
# macro placement, the pin placement and the floorplan check.

namespace eval ccp {
  variable west_strip 8.0
  variable channel 12.0
  variable wide_width 16.72
  variable narrow_width 8.36

  # Banks by column position in the south and north tier. Each line buffer
  # shares its tier with the CTU bank whose bottom row it takes (line_luma0
  # from ctu_luma2, line_luma1 from ctu_luma3), so the 160-bit copies stay in
  # their tier.
  variable tier_banks {
    {line_luma0 line_cb ctu_cb ctu_luma0 ctu_luma2}
    {line_luma1 line_cr ctu_cr ctu_luma1 ctu_luma3}
  }

  # Columns west to east: kind, bank positions, orientation. MY puts the pins
  # on the east edge, R0 on the west edge, so that each channel has pins on
  # both sides and back edges abut.
  variable columns {
    {wide   {0}   MY}
    {narrow {0 1} R0}
    {wide   {1}   MY}
    {wide   {2}   R0}
    {narrow {2 3} MY}
    {wide   {3}   R0}
    {wide   {4}   MY}
    {narrow {4}   R0}
  }

  # West edge of each column, counted from the core's west edge; a channel
  # follows every column with pins on its east edge.
  proc column_offsets {} {
    variable west_strip
    variable channel
    variable wide_width
    variable narrow_width
    variable columns
    set x $west_strip
    set offsets {}
    foreach column $columns {
      lassign $column kind positions orient
      lappend offsets $x
      set x [expr {$x + ($kind eq "wide" ? $wide_width : $narrow_width)}]
      if {$orient eq "MY"} {
        set x [expr {$x + $channel}]
      }
    }
    return $offsets
  }

  # width of the macro field, west strip included
  proc field_width {} {
    variable narrow_width
    expr {[lindex [column_offsets] end] + $narrow_width}
  }
}
