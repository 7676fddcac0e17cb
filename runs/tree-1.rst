tree-1 to tree-8: the clock tree of release 1.3 by design
=========================================================

Release 1.2 left the upper levels of the ``clk`` tree to the tree builder,
which balanced the extra gate level of the set and slot gates by padding the
other branches, so the same RTL gave 428 to 1,133 clock buffers (runs
power-5 to power-12). These trials replace the upper levels with our own
trunk (``flow/clock_trunk.tcl``). Each started from the placed database of
release 1.2's RTL and ran the clock tree step, and the later ones the whole
flow to the final database; runs tree-1 to tree-3 were judged at the tree
step only. The clock figures are the flow's own at the tree step and those
of ``make clock-report`` at SS on the extracted layout. Runs tree-4 to
tree-6 were placed at 6 threads, the release layout at 8.

.. list-table:: Trials
   :header-rows: 1

   * - Run
     - Change
     - Clock buffers
     - Result
   * - tree-1
     - binary trunk of BUFx12f to 41 taps, each tap net a root of its own
       for the tree builder (``-clk_nets``)
     - 1,049 built under the taps
     - stopped at the tree step
   * - tree-2
     - tree-1 with a driver for each group of free registers; the builder
       without insertion delay; with ``-sink_clustering_size 40`` as well
     - 423 and 430 under the taps
     - stopped at the tree step
   * - tree-3
     - own leaf level, a BUFx6f for every 16 sinks within 20 um; builder for
       ``reg_clk`` only
     - 222 leaves, 174 free drivers
     - registers at about 385 ps at the tree step
   * - tree-4
     - four-way split placed by the shortest longest way, BUFx16f (SLVT
       above the taps), groups of 20 within 28 um, taps sized bottom up
     - 449
     - 91.96 mW, logic 33.57 mW; tap means 337 to 362 ps routed
   * - tree-5
     - taps and branches sized again on the global routes
     - 449
     - tap means within 8 ps on the global routes, 335 to 360 ps routed
   * - tree-6
     - Vt recovery keeps the tree's cells; late set and slot branches take
       the trunk net one level up; routed trim by threshold voltage of the
       taps, then of the register gates
     - 449
     - 92.08 mW (before the trim); the first release 1.3 layout
       (record-5): 92.15 mW, logic 33.76; insertion 358.2 ps, skew 52.6 ps,
       tap means 341.7 to 348.1 ps; sign-off's clock slew failed
   * - tree-7
     - register gates sized for their load; BUFx24 eighths with a side
       buffer each for the branches and the SRAM taps; slew guards
     - 457
     - clock slew within 57 ps at SS; SRAM taps had to be allowed onto
       side nets up to 58 ps
   * - tree-8
     - each side buffer four rows north of its eighth, on rails of its own
       (commit 91f834f)
     - 464
     - IR drop 13.31 mV (1.90%) against 18.65 mV; clock report at SS passes
       every line; the second release 1.3 layout (record-7)

The builder and the taps
------------------------

With the tap nets as its roots, the tree builder still counted the
registers behind each gate as the tap's sinks. It built up to 23 buffers
under a tap of 30 to 65 loads, and padded the free registers to the delay
of the gates, 1,049 buffers in all (tree-1). A driver for each group of free
registers took the padding away (423 buffers), and a larger cluster size
changed nothing (430), since the builder's leaves aimed at the registers
behind the gates. With no tree under the taps, 10 taps broke the slew limit
at their loads. We therefore build the leaf level ourselves, with the same
split as the gate copies, and the builder builds only the ``reg_clk`` tree.
This departs from the plan, which left the leaf level to the builder.

Depth and insertion
-------------------

The binary trunk of tree-3 put eight buffers ahead of the taps, and the
registers came at about 385 ps at the tree step, over the 380 ps limit
before any routing. A four-way first split and nodes placed where the way
to the farthest child, with what lies below it, is shortest gave two levels
below the trunk's middle. SLVT cells above the taps took another 25 ps off,
and the registers' mean at the tree step fell to about 333 ps (tree-4).

Sizing the taps
---------------

The first tuner slowed every tap to the latest one at full size, which
was late because of its own leaves, and left the tap means 40 ps apart.
Sizing bottom up, each level against the one above it at a common delay,
brought the tap means within 8 ps at the tree step (tree-4). Once routed
they were 337 to 362 ps apart, and after a second sizing on the global
routes still 335 to 360 ps (tree-5). Two causes were found. The Vt recovery
stage knew the tree's buffers by the builder's names and moved the trunk's
cells to slower twins; it now skips every cell named ``clk_*``. And the
western taps, far from the trunk's middle, came 9 to 17 ps later once routed
than on the global routes, 9 ps of it on the trunk and the rest below the
taps::

    global routes  clk_tap_7  trunk_1_2 out 167.1  trunk_2_8 out 200.6  tap_7 in 212.8 ps
    extracted      clk_tap_7  trunk_1_2 out 174.1  trunk_2_8 out 208.3  tap_7 in 221.7 ps

So the last evening out is done on the routed layout, by threshold voltage,
which keeps every footprint (``flow/clock_trim.tcl``). Each tap with its
leaf buffers, and each set and slot branch with its upper gates, takes the
threshold voltage that brings its mean nearest the median tap, while hold
stays met and setup keeps 8 ps. A first version that also slowed three
quadrant buffers to the latest quadrant left the taps 15.8 ps apart and
setup at +2.0 ps, and was dropped; without a setup guard the trim left
setup at +0.7 ps.

Set and slot branches
---------------------

A branch from a tap's own trunk net arrives about 10 ps after the taps'
registers, since its buffer, upper gate and lower gate take 125 ps against
the tap's 115 ps. Branches late at their best size take the trunk net one
level up with a slower cell, and keep it only where that comes nearer. On
tree-6, 50 of the 51 branches are within 5 ps of the other registers at SS;
at FF seven are 5.5 to 8.2 ps off.

.. list-table:: Clock of tree-6 (``make clock-report``, extracted)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - insertion, all ``clk`` sinks
     - 363.5 ps
     - 232.7 ps
   * - skew, all ``clk`` sinks
     - 58.0 ps
     - 38.4 ps
   * - registers alone
     - 322.0 to 363.5 ps (41.5 ps)
     - 204.6 to 232.7 ps (28.2 ps)
   * - tap means (limit 10 ps)
     - 341.7 to 348.7 ps (7.0 ps)
     - 215.9 to 227.8 ps (11.8 ps, miss)
   * - set and slot branches off the other registers by over 5 ps
     - 1 of 51 (+6.8 ps)
     - 7 of 51 (up to 8.2 ps)

The power of tree-4 by part, from sign-off's power check alone
(``scripts/power_units.py``), against release 1.2 (power-11): clock buffers
7.16 mW (8.57), clock gates 3.44 (3.86), repair and port buffers 6.77
(6.81), flip-flops 11.04 (11.11), other logic 5.16 (5.11). Not measured:
the power of tree-5 and of tree-6 after the trim.

Clock slew
----------

The first layout of release 1.3 (commit b44060f) passed every sign-off check
but the clock slew, 72.0 ps at TT on 283 register clock pins against 60 ps,
and the pending row of the logic power goal, which now held (run record-5,
``signoff run signoff/ccp.toml -j 4 --record``, 42 minutes)::

    FAIL  clocks       14 of 16 items passed, 2025 s
            fail slew/func/TT: 72.026 ps (at most 60), u_writeback.g_luma_set[1].g_row[42].sample[8]$_DFF_P_/CLK; 283 of 18407 pins over
    PASS  slack        36 of 36 items passed, 833 s
    PASS  power        4 of 4 items passed, 1510 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail pending/logic_power_mw: nothing fails under the pending row ccp:goals:logic_power_mw: remove the row

The worst pins are the registers of the left-column store's row gates. A
row gate drives ten registers within 24 um, so it is not copied, and it kept
the ICGx1 of synthesis, which gave 121 ps at SS over 20 um of wire. In
release 1.2 the tree builder sized every gate it built through; our trunk
leaves the gates as they are, so every gate that drives registers now takes
the smallest size (ICGx1 to ICGx5) that keeps 45 ps at its registers, and
1,842 gates changed (tree-7). The same layout showed trunk nets up to 91 ps
at SS: the set and slot branches, moved one level up, and the SRAM gates'
taps loaded the quarters' and eighths' nets with up to ten buffers 60 um
away. The eighths are now BUFx24 with a side buffer beside each, which takes
those loads, the trunk's own nets offer no SRAM tap, and the branches no
longer move up. On tree-7 the worst clock slew at SS was 56.9 ps, at a side
buffer's loads. Its SRAM taps, held off nets over 50 ps, then had only leaf
nets left for three macros, whose leads came out 0.4 to 14.5 ps, so the
release takes side nets up to 58 ps.

Side buffers on rails of their own (tree-8)
-------------------------------------------

On the first release 1.3 layout (record-6) the worst supply points were two
eighths of the trunk, ``clk_trunk_2_6`` on VDD and ``clk_trunk_2_5`` on VSS,
where the rails took 11.5 and 12.2 mV of the drop. Each eighth is a BUFx24
that switches in every cycle, and its side buffer, another BUFx24, was
placed at the same point, so the legalizer put it beside the eighth in the
same row or in the row above, on a shared rail. Both eighths also stand where
the M5 straps of one net lie 7.1 to 7.7 um apart rather than 5.4 um, at the
edges of the strip and of a channel. Run tree-8 (commit 91f834f) places each
side buffer four rows (1.08 um) north of its eighth; on the final layout the
eight pairs are three to five rows apart, so no pair shares a rail. The
flow ran from the tree step on the placed database of the release layout,
at 8 threads.

.. list-table:: Drop on the layouts of record-6 and tree-8 (sign-off's ir check alone, ``--only ir``)
   :header-rows: 1

   * - Figure
     - record-6
     - tree-8
   * - worst drop, either rail
     - 18.65 mV (2.66%)
     - 13.31 mV (1.90%)
   * - worst VDD pin: total, rails (``scripts/drop_levels.py``)
     - 15.6 mV, 11.6 mV (``clk_trunk_2_6``)
     - 9.8 mV, 7.1 mV (``clk_trunk_2_6``)
   * - worst VSS pin: total, rails
     - 17.5 mV, 13.0 mV (``clk_trunk_2_5`` and its side buffer)
     - 12.0 mV, 8.3 mV (beside ``clk_tap_2`` in the strip)
   * - eighth and side buffer at ``clk_trunk_2_5``, VSS rails
     - 12.2 and 12.2 mV
     - 6.1 and 7.1 mV

The split by level was measured on the grid netlist of the layout that
sign-off's ir check wrote (``scripts/grid_netlist.tcl``) with that check's
currents, at each rail's worst pin and at the 68 buffers of the trunk and
the taps, whose centres ``scripts/clock_points.py`` reads from the DEF.

The clock report at SS passes every line on tree-8: insertion 364.5 ps, skew
44.6 ps, registers 341.6 to 364.5 ps (22.9 ps), tap means 354.0 to 358.5 ps
(4.4 ps), 20 of 20 SRAM leads 30.9 to 35.7 ps, every set and slot branch
within 5 ps (``clk_early_24``, -6.6 ps on record-6, is now -1.2 ps), 464
clock buffers. At FF it still misses: tap means 225.3 to 238.8 ps (13.6 ps)
and 6 of 50 branches 5.6 to 7.7 ps off.

Tap means at FF
---------------

The FF miss is one tap more than any other: without ``clk_tap_6`` the tap
means at FF spread 9.1 ps on record-6 and 9.6 ps on tree-8. The arrival at each tap's input and
the delay of its leaf level, read with a short script on the extracted
tree-8 layout at both corners, show why:

.. list-table:: Two spine taps against the others (tree-8, ps)
   :header-rows: 1

   * - Figure
     - ``clk_tap_6``
     - ``clk_tap_7``
     - other 38 taps
   * - input arrival at SS
     - 246.8
     - 246.4
     - 233.2 to 244.4
   * - leaf level at SS (tap output to leaf output)
     - 39.2
     - 40.1
     - 34.4 to 52.9
   * - input arrival at FF
     - 172.5
     - 172.1
     - 159.6 to 169.1
   * - leaf level at FF
     - 23.1
     - 22.8
     - 19.9 to 27.6

Both taps hang on the eighth ``clk_trunk_2_8`` at (104.0, 149.3) um, 56 and
65 um from it across the north macro tier, and their inputs come about 9 ps
after the median tap's at both corners. At SS the routed trim makes up for
it with short leaf levels, but at FF a leaf level takes 53 to 59% of its SS
delay while the arrival at the taps' inputs keeps 68 to 70% of its own, so
the same leaf levels make up for only about 2 ps at FF and the two taps stay
late. The fix at the cause is in the trunk, not in the trim: an eighth
nearer the spine taps, or the spine taps on a quarter's net of their own, so
that their inputs come with the others'. It was not tried in release 1.3.
