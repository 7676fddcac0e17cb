route-6: SRAM taps tuned on the global routes, trunks held to M6 and M7
=======================================================================

route-6 is the flow as it now stands (``make final gds``), on the RTL of
route-2 to route-5 (18,341 flops). Against route-5 it adds three things. The
SRAM taps are found by a search that skips taps already tried and reaches
100 um, both at the tree step and after global routing, with a BUFx12f at the
tap. Every clock net that drives clock buffers alone gets the router's own
per-net layer rule for M6 and M7 before global and detailed routing
(``flow/route_pre.tcl``), on top of ``set_routing_layers -clock``. The global
route step ends with a last repair of setup, hold and slew.

Results
-------

Setup at SS is sign-off's (``signoff run --only slack,electrical,clocks``),
which extracts afresh: -0.3 ps at one scan input. The flow's final report
read -6.3 ps at ``u_writeback.g_merge[0].data[42]``, and the flow's SPEF read
at SS alone -10.4 ps at the same scan input and -6.3 ps at that register. Hold is
sign-off's after the SDC fix below, the clock figures come from ``make
clock-report``:

================================== ============ ============ =============
Figure                             route-5      route-6      target
================================== ============ ============ =============
setup WNS, func at SS              0 ps         -0.3 ps      0
setup failing ends, func at SS     0            1            0
hold WNS, all modes and corners    --           +8.1 ps      0
insertion delay incl. SRAM pins    407.9 ps     368.6 ps     380 ps
skew over all clk sinks            120.3 ps     79.9 ps      60 ps
register arrivals (1% to 99%)      --           308 to 352   --
SRAM pins 30 to 40 ps ahead        4 of 20      10 of 20     20 of 20
SRAM offsets, range                -49 to +75   -44 to -23   -40 to -30
trunk pieces off M6/M7 over 2 um   --           0            0
overflow after global route        552          104          0
router violations                  0            0            0
slew over 120 ps (data)            --           5, 122.6 ps  0
largest clock slew at a sink       --           50.7 ps      60 ps
hold cells                         10,908       10,460       --
SLVT share                         21.0%        19.5%        32%
design area (um2)                  32,391       32,279       --
================================== ============ ============ =============

The one setup miss is ``scan_in[0]`` to the first flop of chain 0,
``u_writeback.luma_head_row[2]``, which stands in the west strip 255 ps of
buffers away from its pin on the south edge. The SRAM pins that miss their
window do so by 1 to 4 ps early (six of them) or 5 to 7 ps late (line_luma1
and the narrow macro of ctu_luma2); the global routes read them 3 ps nearer
their registers than extraction, and the search stops within 3 ps of its aim
on the global routes, so the last few ps are not held.

The skew over all sinks misses because the registers themselves spread over
65 ps (303 to 369 ps), against 30 ps planned by the tree: the registers behind
the write-back's clock gates arrive last. The trunk rule now holds: the
clock table (``make check-clock-layers``) has 45 um of trunk wire below M6,
all of it pin access, against 14,450 um on M6 and M7.

Global routing left 104 tracks of overflow, 323 of the congestion report's
counts in the spine and 14 over the macros; every edge still had free tracks
and the router closed without a violation.

Sign-off
--------

``signoff run signoff/ccp.toml --only slack,electrical,clocks`` on route-6::

  FAIL  electrical   11 of 13 items passed, 661 s
          fail slew/func/SS: 5 pins over; worst _074678_/B 0.1226 ns (at most 0.12), rebuffer8894/A 0.1218 ns (at most 0.12)
  FAIL  slack        32 of 36 items passed, 666 s
          fail setup/func/SS: -0.000344 ns (at least 0), scan_in[0] to u_writeback.luma_head_row[2]$_DFF_P_/SI; 1 of 39085 endpoints miss, by 0.000344 ns in all
          fail hold/shift/SS: -0.11722 ns (at least 0), scan_en to u_bank_line_cr.read_data[28]$_DFF_P_/SE; 1488 of 58133 endpoints miss, by 36.77 ns in all
  PASS  clocks       16 of 16 items passed, 3812 s

Its clock figures: mean latency 289.4 ps at SS, skew 61.2 ps between the
registers' mid arrivals, registers on port paths within 45.3 ps of the mean,
clock slew 36.7 ps at TT. The clocks group alone took 64 minutes.

The shift-mode hold misses all start at ``scan_en`` timed against ``reg_clk``
and end at SE pins of ``clk`` registers: the shift SDC gave ``scan_en`` a delay
against each clock and let each pair with the other clock's registers,
although the two clocks are asynchronous there too. ``constraints/ccp_shift.sdc``
now cuts those two pairings, and ``--only slack`` on the same layout then
left the one setup miss::

  OPEN  slack        35 of 36 items passed, 1222 s
          fail setup/func/SS: -0.000344 ns (at least 0), scan_in[0] to u_writeback.luma_head_row[2]$_DFF_P_/SI; 1 of 39085 endpoints miss, by 0.000344 ns in all
  figures: period_ns=0.6896 setup_slack_ns=-0.000344 hold_slack_ns=0.008075

Open
----

* Skew over all clk sinks, 79.9 ps against 60: the registers alone spread
  over 65 ps once routed.
* Ten SRAM clock pins outside 30 to 40 ps ahead, by 1 to 7 ps.
* 104 tracks of global-route overflow, nearly all in the spine.
* Five data pins at up to 122.6 ps of slew against 120.
* 10,460 hold cells, 7,809 of the pins they reach being scan inputs: the
  chains are stitched by place before the tree, so neighbours in a chain can
  sit on branches far apart in arrival. Stitching them again by clock leaf
  after the tree is not done.
* The setup miss of ``scan_in[0]``, whose first flop is held late by hold
  buffers against the port's zero minimum delay.
