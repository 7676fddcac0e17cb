# Clock wires are estimated on M5, between the leaf wiring on M2 to M4 and the
# trunks on M6 and M7, rather than by the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
