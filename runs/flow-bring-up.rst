Flow bring-up: power grid and exceptions after the scan swap
============================================================

Before the RTL was complete, the flow was brought up on a throwaway top with
the block's ports, the ten bank wrappers and about 4,500 flops. It is not kept.
Two faults found there hold for the full design and changed the flow.

Power grid
----------

The first grid had M8 straps over the whole core. pdngen stopped::

  [WARNING PDN-0178] Remaining channel (148.5000, 116.0910) - (228.9600, 120.4290) on M2 for nets: VDD, VSS
  [ERROR PDN-0179] Unable to repair all channels.

The channels lie under the M8 straps. A horizontal M8 strap runs along the
rails below it, so the via stacks from those rails to M9 would cross the strap
of the other net, and every rail in its band is left without a connection. M8
now stays off the rows: the core grid is the M1/M2 rails with via stacks to
M9, and each SRAM grid has M5 straps on its M4 supply pins and M8 straps that
join them to M9. With M9 straps 10.8 um apart per net, the 8.36 um wide
256x32 macros could fall between two VSS straps and were cut off from VSS;
the M9 pitch is now 5.4 um per net, and ``check_power_grid`` finds every
macro and row connected.

Exceptions after the scan swap
------------------------------

The scan swap replaces each flop by a new instance of the same name. The timer
then drops the old instances from every exception that names them, and
exceptions whose lists empty are deleted. In the floorplan's SDC only one of
the two crossing bounds was left, reduced to the SRAMs, and neither hold false
path of the crossings. The swap script now reads the SDC again once the flops
are swapped.

========================== ======================= ==========================
Figure                     Before                  After
========================== ======================= ==========================
pdngen                     PDN-0179, 179 channels  grid built, all connected
``get_cells`` in the SDC   18,144 after synthesis, 18,800 after the floorplan
                           338 after the floorplan
========================== ======================= ==========================
