# Power grid of M1/M2 rails on the rows, joined by via stacks to M9 straps over
# the whole core, and over each SRAM M5 and M8 straps that carry its M4
# supply pins up to the M9 straps. Block pins are on M9.
#
# M8 stays off the cell rows, because a horizontal strap there would lie along
# the rails and cut every rail beneath it off from M9.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Via stacks keep to two cuts across, so they block few signal tracks on M3
# to M7. Cuts stand 0.114 um apart, which meets the V6 and V8 spacing rules.
set stack_cut_pitch 0.114

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns 2

# SRAM grid
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid sram -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows 2
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $stack_cut_pitch

# M8 straps across the core, in a second pass. In the core grid above they
# made the grid builder ask for M8 over every row between the macros, which
# it could not repair (PDN-0179), so the rows keep their stacks to M9 and the
# M8 straps join only the M9 straps. They spread each bump's current across
# the M9 straps, which run one way only: without them the drop reached 85% at
# an SRAM on route-9, with 30 mA on one M9 strap between bump columns.
pdngen
pdngen -reset
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 8.1
add_pdn_stripe -grid mesh -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $stack_cut_pitch
