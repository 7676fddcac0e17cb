pdn-1: power grid in four levels
================================

On route-10 sign-off's ir check failed at 50.7% on VDD and 32.3% on VSS,
both at the supply pins of 256x32 SRAMs, and 1% of the cells dropped by 22%
or more. To find where the drop built up, we wrote out the resistor network
of each rail from sign-off's own layout database (``scripts/grid_netlist.tcl``)
and laid sign-off's current per grid edge (``ir/NET.current.csv``) onto it
(``scripts/drop_levels.py``). The drop at a node is then the least sum of
current times resistance over the paths from a bump, and that path follows
the current upstream, so it splits the drop by level. The split gave 354 of
sign-off's 355 mV at the worst VDD pin, 176 of 176 mV at the worst cell, and
212 of 226 mV at the worst VSS pin. About 159,000 of the netlist's 1,000,000
resistors have no line in the current table and count as carrying none,
which makes the split read low where they matter.

.. list-table:: route-10, drop per level on the worst paths (mV)
   :header-rows: 1

   * - Level
     - VDD, 256x32 pin at (96.9, 159.4)
     - VDD, spine cell at (93.7, 106.7)
     - VSS, 256x32 pin at (162.7, 37.5)
   * - Bump and M8/M9 mesh
     - 147.3
     - 1.0
     - 146.7
   * - Via stacks
     - 60.9
     - 14.2
     - 29.7
   * - Straps
     - 1.1
     - 0.0
     - 1.6
   * - Rails
     - 143.9
     - 160.4
     - 32.5
   * - SRAM pins
     - 0.8
     - 0.0
     - 1.7
   * - Total
     - 354.0
     - 175.7
     - 212.1

The cause was the missing M8 level. The rails were stacked straight up to
M9, and each stack put M8 pads of both nets on every row under every M9
strap, so the grid builder cut each horizontal M8 strap wherever it crossed
rows. Of the M8 straps only 2,834 um were left, over the SRAMs and in the
channels, about a sixth of a full mesh. The bump current then stayed on the
three M9 straps under each pad. One M9 strap beside the SRAM column at
x = 99 um carried 19 mA and dropped 4.8 mV per micron. The M9 straps between
the bump columns were fed only through the rails (46 and 70 ohm per um) and
the stacks of two cuts, which is the rail share in the table.

We rebuilt the grid (commit e5afed8, ``flow/pdn.tcl``) in four levels that
each cover the whole die. The rails join M5 straps every 5.4 um per net, the
M5 straps join M8 straps by stacks of four cuts a level, and M8 and M9 form
one mesh of 1.6 um straps every 5.4 um per net, joined by 14 x 14 cut arrays.
No stack goes from the rails to M9, so nothing keeps M8 off the rows. Over
each SRAM its own M5 straps meet the M4 pins and reach the M8 mesh by the
same stacks. The drop budget per level is in the specification's power-grid
section.

The run went from the floorplan to the GDS with the committed flow at 4
threads, on the synthesized netlist of route-10. Sign-off judged the final
DEF and GDS (``signoff run signoff/ccp.toml -D build=build/ccp --only
power,ir,grid,lvs,drc -j 4``)::

  PASS  grid         7 of 7 items passed, 144 s
  PASS  lvs          7 of 7 items passed, 415 s
  PASS  power        4 of 4 items passed, 1153 s
  FAIL  ir           2 of 3 items passed, 1409 s
          fail pending/*: nothing fails under the pending row ccp:ir: remove the row
  PASS  drc          3 of 3 items passed, 2312 s
  figures: power_mw=158.33

The one failed item is the open-items row for the ir check, which must now
go. The ir logs give::

  VDD  Worstcase IR drop: 1.64e-02 V  Percentage drop: 2.34 %  Maximum current: 2.50e-03 A
  VSS  Worstcase IR drop: 1.21e-02 V  Percentage drop: 1.73 %  Maximum current: 2.13e-03 A

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - route-10 (38c8823)
     - pdn-1 (e5afed8)
   * - Worst drop, VDD
     - 50.7% (355 mV)
     - 2.34% (16.4 mV)
   * - Worst drop, VSS
     - 32.3% (226 mV)
     - 1.73% (12.1 mV)
   * - Cells, 99th percentile of drop, VDD / VSS
     - 156.5 / 206.8 mV
     - 7.1 / 5.4 mV
   * - Largest current in one grid edge
     - 19.1 mA
     - 2.5 mA
   * - Global-route overflow, first pass
     - 411 tracks
     - 135 tracks
   * - Global-route overflow, after the last repair
     - 67 tracks
     - 182 tracks
   * - Router violations
     - 0
     - 0
   * - Setup / hold slack, flow report
     - +2.2 / +10.1 ps
     - +9.9 / +10.1 ps

Now the worst VDD pin is on a 256x32 SRAM (u_bank_line_luma0.u_ram_narrow),
and the stacks take most of its drop. The worst cell sits on the die's top
edge, farthest from a bump row.

.. list-table:: pdn-1, drop per level on the worst paths (mV)
   :header-rows: 1

   * - Level
     - Budget
     - VDD, 256x32 pin at (43.1, 40.2)
     - VDD, cell at (66.5, 193.1)
     - VSS, 256x32 pin at (98.0, 170.5)
   * - Bump and M8/M9 mesh
     - 6
     - 2.8
     - 5.5
     - 0.1
   * - Via stacks
     - 8
     - 10.1
     - 2.7
     - 8.3
   * - Straps
     - 3
     - 1.8
     - 0.8
     - 2.9
   * - Rails
     - 2
     - 0.0
     - 3.9
     - 0.0
   * - SRAM pins
     - 2
     - 1.6
     - 0.0
     - 0.0
   * - Total
     - 21
     - 16.3
     - 12.9
     - 11.3

The stacks run over their share at both SRAM pins, and the rails at the
worst cell, while every total stays within 21 mV. The SRAMs draw most of
the current, because sign-off adds the specification's 3.0 and 1.2 mW to the
4.05 mW of each macro's Liberty, so the twenty SRAMs take 123 of the 158 mW. A 256x32 SRAM has only one VDD strap of its own, so its 7.5 mA goes
through seven stacks of about 1 mA each. A second VDD strap over the narrow
SRAMs, or more cuts in the SRAM stacks alone, would take this back into
budget, and costs no routing outside the macros. The rails at the die's top
edge are fed from one side only.

We then tried the second VDD strap as run pdn-2: the SRAMs' own M5 straps
every 2.16 um per net in place of 4.32, the rest of the grid and flow
unchanged (build/ccp2, ``--only power,ir``). The SRAM pins left the top of
the list, but the worst VDD node moved to the clock root buffer in the top
row at (155.8, 193.1), fed by rails from below only, and rose to 2.44%
(17.1 mV). VSS fell to 1.53% (10.7 mV). Global routing ended 677 tracks over
(209 in the first pass), 419 of them vertical, but only 37 of the vertical
ones lie over SRAM columns, so most of the rise comes from the new placement
rather than the straps. The router again finished without a violation, with
setup +6.7 ps. Since pdn-2 gained nothing on VDD, the committed grid stays
as in pdn-1. A VDD strap near the die's top edge, or rows that end a little
farther from it, is what the next attempt would take up.

The grid costs the router less on M5 to M7 where global routing starts (135
tracks over against 411), since the rail stacks now stop at M5. After the
last repair, though, 182 tracks are over against 67, 121 of them
horizontal and 55 in the spine, and the detailed router still finished
without a violation. We have not found why the last incremental pass ends
higher.

The maps in doc/ (``python3 scripts/drop_map.py IR_FOLDER RUN doc/drop_RUN``)
show both runs, each rail on its own. The three scripts were each seen to
fail on a bad input (no supply line in the log, no sources of the net, a
missing database).

Not checked on pdn-1: sign-off's slack, electrical, routing and the rest of
a whole run, since placement and repair ran again on the new grid and
moved cells. On pdn-2 only power and ir ran. The drc check ran the deck on 96 of the die's 480 windows, as
sign-off draws them. Current density is not judged, because the kit gives no
limit. The SRAMs are abstract models with a typical view, so the drop is an
estimate.
