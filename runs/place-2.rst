place-2: first placement, no setup repair
=========================================

The first placement that finished had a worst setup slack of -501 ps and a
total of -43,026 ps at SS (``3_place_timing.rpt``), hold -13.7 ps on ideal
clocks.

The -501 ps path ran from ``scan_en``, timed against ``clk``, to the test
enable of the clock gate ``u_regs.u_status_copy_gate.u_icg`` in the reg_clk
domain, an alignment of 689.6 ps and 10 ns edges that means nothing. The
layout SDC's false path from ``scan_en`` named only reg_clk registers, so it
missed the clock gates; it now ends at the clock ``reg_clk``.

The worst core-clock paths (-227.6 ps) were wire: a bank's read data register
to ``u_neighbor.pair_chroma`` through eight slew buffers, and
``rec_chroma_col[4]`` through eight buffers to ``u_writeback.chroma_head_col``,
placed far from the west pins. The flow placed no setup repair before the
clock tree. Two changes followed: a repair of setup after detailed placement
(``flow/place_repair.tcl``), and an inclusive region that holds the 603
registers behind the ``rec_*`` inputs in the west strip
(``flow/place_regions.tcl``).
