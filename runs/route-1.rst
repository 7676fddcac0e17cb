route-1: first global and detailed route
========================================

``make route`` on cts-1, then ``make final``.

Global routing left an overflow of 5,124 tracks, 2,909 of them on M6, the one
horizontal signal layer over the macros, where demand reached 46.9% of the
tracks against 30.8% over all layers.

Repair at global route ended at -89.2 ps setup (TNS -39,016 ps, 1,300
endpoints) and +1.6 ps hold. Detailed routing took 66 s and left 8
violations (``5_route_drc.rpt``). All eight are M4 spacing faults and shorts at the joint of the two stacked
256x32 macros in the first and third columns of both tiers, for example::

  violation type: Short
        srcs: net:_018238_ net:VSS
        bbox = (38.9280, 44.2080) - (38.9530, 44.2320) on Layer M4

Abutted, the lowest read-data pin of the upper macro (0.048 um above its edge)
lies within M4 spacing of the lower macro's top supply pin, and the router
cannot reach it without a fault. The final report then stopped, as
extraction keeps no parasitics while two nets short. The macro placement now leaves
0.48 um, ten M4 tracks, between stacked 256x32 macros.
