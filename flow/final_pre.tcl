# The platform gives M8 and M9 no resistance, which stops the flow's own drop
# analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Last repair on the extracted layout, by the place-and-route tool's own
# command (tool settings); fill is taken out and put back around it.
if {[info exists ::env(ROUTED_ECO_TCL)]} {
  source $::env(ROUTED_ECO_TCL)
}

# Clock tail and SRAM leads trimmed after the last repair
source [file join [file dirname [info script]] clock_trim.tcl]
