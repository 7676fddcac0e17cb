# Resistor netlist of each supply net: openroad -exit grid_netlist.tcl with ODB_FILE and OUT_DIR set
read_db $env(ODB_FILE)

# sheet ohms and ohms per cut of the kit's extraction rules, which sign-off's ir check uses
set tech [ord::get_db_tech]
foreach {layer ohms} {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# The writer stops after the resistors, at the sinks, since no power is set;
# the resistors are all that the level split needs.
foreach net {VDD VSS} {
  catch {write_pg_spice -net $net $env(OUT_DIR)/$net.sp}
  if {![file exists $env(OUT_DIR)/$net.sp] || [file size $env(OUT_DIR)/$net.sp] == 0} {
    puts "FAIL grid_netlist: no netlist of $net"
    exit 1
  }
}
