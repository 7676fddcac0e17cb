# Power grid in four levels: M1/M2 rails on the rows, M5 straps across the
# core and over each SRAM, and an M8/M9 mesh across the whole die that carries
# the bump current. Block pins are on M9.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cuts above M5 stand 0.114 um apart, which meets the V6 and V8 spacing rules.
set cut_pitch 0.114

# core grid
# The rails join only the M5 straps. A stack from the rails straight to M9
# would put pads of both nets on M8 along every row and leave no room for
# horizontal M8 straps, which the bump current needs to spread sideways.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch

# SRAM grid
# Stacks from M5 to M8 keep to four cuts a level, so that their M6 and M7
# pads leave most horizontal M6 tracks free across the strap columns.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE \
  -halo {2 1 2 1} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $cut_pitch -max_rows 4
