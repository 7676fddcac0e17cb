power-2 to power-12: the techniques of release 1.2 and what each gave
======================================================================

The plan of run power-1 was tried one technique at a time on full layouts.
Each layout went from synthesis to the final database, the project's clock
report judged its tree, and sign-off's power check alone
(``signoff run signoff/ccp.toml --only power``) gave its power. The flow
repeats exactly at a fixed thread count, but a different count gives a
different tree. Runs power-2 to power-5 were made at 5 to 7 threads while
several ran side by side, and power-3b and power-6 to power-12 at 8, the
count of the Makefile and of CI.

.. list-table:: Trials (logic is sign-off's power less its macro power; clock figures at SS)
   :header-rows: 1

   * - Run
     - Change
     - Power / logic (mW)
     - Insertion / skew / register spread (ps)
     - SRAM leads in 30 to 40 ps
     - Kept
   * - power-1
     - none (the 1.1 function)
     - 160.85 / 37.90
     - as release 1.1
     - 20
     - reference
   * - power-2
     - a clock gate on each macro's clock
     - 95.51 / 37.11
     - 338.0 / 55.2 / 27.1
     - 20
     - yes
   * - power-3
     - Vt recovery on the global routes
     - 94.89 / 36.49
     - 343.7 / 58.4 / 31.6
     - 19 (one at 40.3)
     - yes
   * - power-3b
     - as power-3, 8 threads
     - not run
     - 343.1 / 57.6 / 30.5
     - 20
     -
   * - power-4
     - gate copies in groups of 24 within 30 um
     - 92.73 / 34.33
     - 315.9 / 61.5 / 47.4
     - 17
     - no
   * - power-5
     - set and slot gates ahead of the row gates
     - 92.39 / 34.02
     - 376.9 / 59.3 / 44.2
     - 20
     - yes
   * - power-6
     - power-5 with read gates, upper gates copied last in groups of 8
     - 94.04 / 35.66
     - 331.7 / 62.6 / 43.3
     - 18
     - no
   * - power-7
     - as power-6, groups of 16
     - not run
     - 409.4 / 55.5 / 33.6
     - 19
     - no
   * - power-8
     - as power-6, the tree evened out after it was built
     - not run
     - 332.7 / 64.7 / 45.2
     - 18
     - no
   * - power-9
     - power-5 with read gates, 8 threads
     - see power-11
     - 355.5 / 53.1 / 34.4
     - 16
     - yes
   * - power-10
     - upper gates taken off the net and hung on tree nets
     - not run
     - registers of the upper gates 190 to 574 ps against 386 ps
     - not reached
     - no, stopped at global route
   * - power-11
     - power-9 with the clock trims on the routed layout
     - 93.84 / 35.46
     - 355.5 / 49.8 / 34.4
     - 20
     - release 1.2
   * - power-12
     - power-11 with SLVT clock gates barred
     - 94.41 / 35.80
     - 365.4 / 61.4 / 39.8
     - 20 after trim
     - no

SRAM clock gating
-----------------

The gates took the macros from 122.96 to 58.40 mW, within 0.2 mW of the
plan's 64 mW, since each macro's Liberty charges its clock pin on every edge
whatever ``ce_in`` is. The logic fell by 0.79 mW, more than the 0.4 mW of the
plan, because the buffers beside the pins now switch only in access cycles.
The tree took the 20 gates as planned: insertion 338.0 ps, skew 55.2 ps,
every lead 30.4 to 38.5 ps, and the clock layer check passed with 148 trunk
nets, the feed nets into the gates among them.

The clock layer check was seen to fail on such a net. In a copy of power-2's
final DEF the nine M6 and M7 segments of the feed net
``u_bank_ctu_cb.u_ram_wide_sram_clock_feed`` were moved to M4::

    FAIL clock_layers: 3 trunk pieces off M6/M7 longer than 2.0 um
      u_bank_ctu_cb.u_ram_wide_sram_clock_feed: 39.55 um on M4 at (30.352, 66.640)

The check as it stood before release 1.2 passed the same DEF, because it
counted 128 trunk nets and took the feed nets for leaves.

Vt recovery
-----------

The stage moved 8,632 SLVT cells to LVT and 10,347 LVT cells to RVT on
power-3 and took back 6 swaps; SLVT fell from 15,810 to 7,181 cells. Logic
power fell by 0.62 mW, the leakage of the SLVT cells from 0.26 to 0.14 mW,
and setup on the global routes from +24.7 to +16.4 ps. The flow's final
setup slack was +15.9 ps.

Fewer gate copies
-----------------

Groups of 24 registers within 30 um cut the gate cells from 1,782 to 1,406 and
the clock buffers from 556 to 496, and logic power by 2.16 mW, about 5.7 uW a
copy with its share of the tree. But the heavier copies spread the registers
over 47.4 ps, the skew over all sinks was 61.5 ps, and three SRAM leads fell
outside their window, so the groups stay at 16 within 24 um.

Set, slot and read gates
------------------------

On power-5 the set and slot gates cut logic power by 2.47 mW against
power-3, nearly all in the tree: 428 clock buffers against 556. The tree
builder balanced the extra gate level of the store and the filter references
by starting those branches a level higher, which took insertion to 376.9 ps.
At 8 threads the same RTL gave different trees. Copying the upper gates after
their lower gates (power-6, power-7) spread the registers over 43 ps or took
insertion to 409 ps, and the tree builder's own evening-out did not move the
skew (42.3 to 42.0 ps by its estimate, power-8). Hanging the upper gates on
the built tree like the SRAM gates (power-10) missed by up to 190 ps, because
the tree's arrivals moved once 111 gates loaded its nets, and the run was
stopped.

Power-9 is the structure of power-5 with the read gates at 8 threads. It met
insertion and skew, but four SRAM leads were 26.9 to 43.4 ps after routing,
three of them already outside the window on the global routes. The clock
trim of ``flow/clock_trim.tcl`` was written for that. It sets the threshold
voltage of a macro's gate and pin driver on the routed layout, and on
power-11 it brought six leads of 27.1 to 43.7 ps to 33.4 to 36.6 ps, with
setup at +10.9 ps in the flow's timer.

Power-11 has 799 clock buffers, not power-5's 428, and gives 35.46 mW of
logic power, 1.36 mW over the goal of 34.10 mW. Barring SLVT clock gates
(power-12) cut their power from 3.86 to 3.41 mW, but the tree then grew to
1,133 buffers and setup to +6.8 ps, and the skew was 61.4 ps before the
trim, so the bar was not kept.

What limits logic power
-----------------------

Of power-11's 35.46 mW, flip-flops take 11.11, clock buffers 8.57, repair and
port buffers 6.81, other logic 5.11 and clock gates 3.86. The tree is the
part that moves most from run to run: the same RTL gave between 428 and 1,133
clock buffers as the tree builder balanced the extra gate level of the set
and slot gates. The logic power goal stays open at 35.46 mW, 6.4% under
power-1 against 10%.

Not done here: data gating, for which power-1 found no unit that switches
without a consumer, and a tree built in our own scripts, which could give the
upper gates their own level without the tree builder's balancing.
