route-10: M8 straps across the core
===================================

route-10 is route-9 with a second pass of the grid builder that lays M8
straps (1.6 um at a 10.8 um pitch per net pair) across the core and joins
them to the M9 straps; it is the committed flow. The first try put the M8
straps into the core grid itself, and the grid builder then stopped on
channels between the macros that it could not repair (PDN-0179), in two
floorplan trials with different strap widths and pitches. Signals stay on M2
to M7, so placement, the tree, routing and the routed ECO came out as in
route-9 (setup +2.2 ps and hold +10.1 ps in the flow's report, 67 tracks of
global-route overflow, no router violation).

Sign-off ran the checks that the grid can change
(``signoff run signoff/ccp.toml -D build=build/ccp_e --only
grid,lvs,routing,power,ir,slack,electrical,drc``, 31 minutes on 8 cores)::

  PASS  grid         7 of 7 items passed, 152 s
  PASS  lvs          7 of 7 items passed, 504 s
  PASS  electrical   13 of 13 items passed, 643 s
  OPEN  slack        35 of 36 items passed, 648 s
          fail setup/func/SS: -0.00346 ns (at least 0), scan_in[0] to u_writeback.chroma_write$_DFF_P_/SI; 1 of 39215 endpoints miss [...]
  PASS  power        4 of 4 items passed, 1315 s
  PASS  routing      6 of 6 items passed, 1406 s
  OPEN  ir           0 of 2 items passed, 1629 s
          fail drop/VDD: 50.731 % (at most 3), 355 mV at u_bank_ctu_cr.u_ram_narrow (96.86, 172.464) [...]
          fail drop/VSS: 32.267 % (at most 3), 226 mV at u_bank_ctu_luma2.u_ram_narrow (162.66, 22.944) [...]
  PASS  drc          3 of 3 items passed, 1850 s

The M8 straps took the worst VDD drop from 84.7 to 50.7% and the largest
current in one strap segment from 30 to 19 mA; VSS stayed at 32.3%. The
worst nodes are still the supply pins of the 256x32 SRAMs. Of the cells, the
median sits 1.1% below the supply, but 1% of them drop by 22% or more, nearly
all in the spine between x = 60 and 120 um. The grid is therefore still
open; the SRAMs' own M5 straps are 0.12 um wide, and the cells reach the
straps only through the rail stacks of two cuts.

The project's checks gave the figures of route-9: insertion 353.5 ps, skew
76.7 ps, 13 of 20 SRAM clock pins in their window, SLVT 22.6%, the route
check passes, and five channels stand over 70% after routing.
