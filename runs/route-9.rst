route-7 to route-9: setup and slew closure, the routed ECO, the whole sign-off
===============================================================================

These three runs are the flow on the committed RTL (the RTL freeze), on 8
threads, each from synthesis. Placement and the tree are the same in all
three, so they differ in the global-route repair and in the final stage only.

* route-7 is the flow of ci-dry-1 and gave the same layout.
* route-8 repairs slew and timing in turn on the global routes, with a slew
  margin of 10%.
* route-9 adds a setup margin of 20 ps to those repairs and runs the repair
  on extracted wires ahead of the final report (``tools/routed_eco.tcl``).
  route-10 then added M8 straps to the power grid and left the rest as it
  is here.

Results
-------

Setup and slew are sign-off's (``signoff run``; route-7 and route-9 in a whole
run, route-8 with ``--only slack,electrical``). The flow's own final report,
which reads SS and FF in one session, is given beside it.

================================== ============ ============ ============ ==========
Figure                             route-7      route-8      route-9      target
================================== ============ ============ ============ ==========
setup WNS, sign-off, func at SS    -68.7 ps     -12.4 ps     -4.7 ps      0
failing ends, sign-off             22           3            1            0
setup WNS, flow's report           -82.7 ps     -5.7 ps      +2.2 ps      --
hold WNS, sign-off                 met          met          met          0
data pins over 120 ps at SS        12, 131 ps   14, 153 ps   0            0
overflow after global route        179          106          67           0
router violations                  0            0            0            0
instances, no taps or fill         95,647       --           95,656       --
design area (um2)                  32,540       --           32,593       --
================================== ============ ============ ============ ==========

The overflow counts tracks over the adjusted capacity after the last
incremental global route; every edge still had free tracks, and the counts sit
in and beside the spine between the macro tiers.

route-7
~~~~~~~

Sign-off's worst setup path runs from ``u_writeback.merge_fill[16]`` to the
write enable of ``u_bank_line_luma1.u_ram_wide``. It passes two RVT slew
buffers (``load_slew64321``, ``load_slew64311``) of 70 and 83 ps, which the
last slew repair of the global-route step put in after its last timing repair,
so no timing repair ever saw them. The 12 slew misses are on long nets.

route-8
~~~~~~~

With slew and timing repaired in turn, the write enable path closed and the
flow's report gave -5.7 ps. Sign-off read -12.4 ps on three ends, the worst
``rec_luma_col[4]`` to ``u_writeback.luma_head_col[4]``, and slew got worse:
14 pins up to 153 ps at SS, all at the end of nets of 90 to 135 um driven by
small cells (``rebuffer8663``, an INVx2, drives 92 um). Setup had read
+10.0 ps on the global routes, so the routed layout lost 16 ps. A trial of
the routed ECO on this layout ended at +7.5 ps in three rounds, and its final
stage stopped on a fill-cell variable that the final stage does not keep; the
hook now takes the fill cells from the layout.

route-9
~~~~~~~

The global-route repair aims 20 ps above the clock and ended with setup met
on the global routes. The routed ECO kept two rounds: setup +2.2 ps, hold from
+9.6 to +10.1 ps in the flow's view. Sign-off's electrical check passes in
every mode and corner. One setup end misses at SS in the functional mode:

``scan_in[0]`` to the SI pin of ``u_writeback.chroma_write``, the first flop
of chain 0, by 4.7 ps. The flop sits about 4 um from the pin, but eight hold
buffers (275 ps at SS) stand on the path, put in by hold repair against the
port's minimum input delay of 0. The port's delays are taken from the mean
clock arrival, and this flop's clock comes 42 ps before that reference at SS
but 49 ps after it at FF, so the fast corner needs delay that the slow corner
cannot afford. The flow's view of the path is +2.2 ps at SS and +40.5 ps of
hold at FF. The routed ECO with a setup margin of 12 ps in place of 5 left the
path as it was (a trial on a copy of route-9): none of its rounds changed
the worst setup slack. The path matters only while ``scan_en`` is
high.

The project's checks on route-9:

* ``make clock-report``: insertion 353.5 ps (limit 380), skew 76.7 ps from
  276.9 to 353.5 ps (limit 60), 13 of 20 SRAM clock pins 30 to 40 ps ahead of
  their registers, the others 19.4 to 28.8 ps ahead. The SRAM clock pins are
  the earliest sinks by design, so the skew over all sinks includes their
  lead.
* ``make check-clock-layers``: pass; the table is ``doc/clock_wire_length.rst``.
* ``make check-vt-share``: SLVT 22.6% of instances (limit 32%).
* ``make check-floorplan`` on the placed layout: pass. On the routed layout
  five channels between macro columns stand at 74.8 to 82.4% against 70%, after
  repair and hold buffers.
* ``make scan-sim`` on the routed netlist: 17 chains pass.
* ``make reset-sim``: both runs pass.
* ``make equiv`` on the placed netlist: equivalent.
