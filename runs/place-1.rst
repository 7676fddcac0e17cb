place-1: floorplan stops on a split scan enable
===============================================

The first full-size run of ``make place`` (58,929 cells after synthesis,
16,868 flops, 716 clock gates) stopped in the scan swap::

  [INFO FLW-0900] cells 10963.0 um2 (flops as scan flops), macros 17556.0 um2, core 227.77 x 189.81 um at 66%, spine 21.81 um
  [ERROR FLW-0931] clock gate u_bank_ctu_cb.u_capture_gate.u_icg has a test enable that is neither scan_en nor tied low

The netlist has every test enable on ``scan_en``, but the floorplan's timing
repair had already buffered that net, so the clock gates hung behind a buffer.
The swap now accepts a test enable on any net that carries ``scan_en`` through
buffers or pairs of inverters, and still stops on one that does not.

The outline came out as planned: 227.8 x 189.8 um, with a spine of 21.8 um
between the two tiers of macros.
