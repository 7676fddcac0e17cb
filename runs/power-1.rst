power-1: where the power of the 1.1 function goes
==================================================

Before any power change we built the 1.1 function from ``rtl/`` (commit
96beb65, the RTL of release 1.0 with the RESERVED_CMD rule of release 1.1) to
a routed layout with the flow as it stood, and ran sign-off's power check on
it alone (``signoff run signoff/ccp.toml --only power``): the bench's
workload run over its whole length, TT, the macro powers of the
specification's limits. The layout is the same as release 1.1's in all but
the spare gates that 1.1 rewired, and its figures come within 0.2 mW of
release 1.1's (161.0 mW).

``scripts/power_units.py`` splits sign-off's ``power/instances.tsv`` by unit,
by kind of cell and by threshold voltage. A cell that synthesis left without a
unit's name takes the unit of the nearest named cell that it drives. The
share of open cycles of each clock gate comes from sign-off's activity of the
gate's output in the same run, and the bank duty from the RTL run of
``make clock-activity-rtl``.

.. list-table:: Sign-off's figures (mW)
   :header-rows: 1

   * - power_mw
     - internal
     - switching
     - leakage
     - clock
     - sequential
     - combinational
     - macro
     - logic (power less macro)
   * - 160.85
     - 99.59
     - 16.40
     - 2.87
     - 13.97
     - 11.72
     - 12.21
     - 122.96
     - 37.90

The macros take 122.96 mW: 42.0 mW that the specification adds for each
macro, and 80.96 mW from their Liberty. Each macro's Liberty charges its
clock pin on every edge, whatever ``ce_in`` is, so about 3.9 mW of each
macro's 4.05 mW follow its clock alone.

.. list-table:: Power by unit (mW, instance power; macros without the fixed 42 mW)
   :header-rows: 1

   * - Unit
     - Cells
     - mW
   * - macros, 10 banks
     - 20
     - 80.96 (8.06 to 8.16 a bank)
   * - clock buffers (tree and SRAM taps)
     - 533
     - 9.66
   * - write-back
     - 20,685
     - 7.15
   * - lane array
     - 16,783
     - 6.10
   * - clock gates
     - 1,809
     - 4.31
   * - bank read registers
     - 6,314
     - 2.57
   * - sequencer
     - 4,463
     - 2.17
   * - neighbor
     - 8,065
     - 1.76
   * - fusion
     - 3,493
     - 1.37
   * - filter
     - 8,455
     - 0.83
   * - downsampler
     - 2,427
     - 0.76
   * - channel stages
     - 2,135
     - 0.64
   * - output
     - 1,130
     - 0.34
   * - spare cells
     - 894
     - 0.12
   * - parameter
     - 3,547
     - 0.04
   * - registers
     - 539
     - 0.03

By kind of cell the logic's 37.90 mW are flip-flops 11.72, clock buffers
9.66, repair and port buffers 7.13, other logic 5.08 and clock gates 4.31.
Leakage is 2.87 mW, of which the macros take 2.58, SLVT cells 0.26, LVT
0.02 and RVT 0.01; at TT it cannot give much.

.. list-table:: Bank access duty in the workload (cycles with ``enable`` high, 8,745 cycles)
   :header-rows: 1

   * - Banks
     - Duty
   * - CTU luma 0 to 3
     - 0.351 to 0.360
   * - CTU Cb, Cr
     - 0.154
   * - line luma 0, 1, line Cb, Cr
     - 0.003 to 0.004

Of the 18,409 flip-flops, 16,716 (90.8%) sit behind a clock gate. The gates,
with the copies that the tree stage makes for each group of 16 registers,
fall into four classes by their share of open cycles:

.. list-table:: Clock gates by share of open cycles
   :header-rows: 1

   * - Open
     - Gates
     - Cells with copies
     - Flip-flops
     - Their flip-flops (mW)
     - The gates (mW)
   * - under 2%
     - 677
     - 1,080
     - 10,613
     - 0.69
     - 1.08
   * - 2 to 20%
     - 7
     - 79
     - 659
     - 0.20
     - 0.13
   * - 20 to 60%
     - 23
     - 461
     - 3,501
     - 3.52
     - 1.74
   * - 60% and over
     - 8
     - 189
     - 1,943
     - 4.08
     - 1.44

Gates that are almost never open cost more than the registers behind them.
Each gate cell draws about 2.4 uW itself, and its clock pin
(2.3 fF, against 0.49 fF for a register) loads the tree in every cycle. Of
these, the left-column store alone has 512 row gates (256 luma and 256
chroma, 10 registers each, 0.0% open) and the filter's references 128 left
row gates and 8 top gates with 121 copies (1.0% open). The 1,693 free
registers take 3.06 mW, about 1.8 uW each, against about 0.1 uW for a
register behind a gate that is almost never open. The largest free groups
that load rarely are the store-read row groups of the write-back unit (320
registers, 0.54 mW).

Plan
----

Each technique below was chosen from these tables, with its saving estimated
before it was run.

.. list-table::
   :header-rows: 1

   * - Technique
     - Reason in the tables
     - Estimate
   * - Clock gate on each macro's clock, enabled by the bank's access
     - 3.9 mW a macro follow its clock; bank duty 0.17 on average
     - 64 mW of macro power; 0.4 mW of logic in the 20 pin drivers
   * - Vt recovery on the global routes, by slack
     - 18,700 SLVT cells; an SLVT cell draws about 1.7 times the internal
       power of its LVT twin
     - 0.5 to 1 mW
   * - Set gates ahead of the row gates of the left-column store and slot
       gates ahead of the filter's reference gates
     - 768 gate cells under 1% open, clocked in every cycle
     - 2 to 3 mW
   * - Gates on the store-read row groups
     - 320 free registers that load a few times a start
     - 0.4 mW
   * - Fewer gate copies (groups of 24 within 30 um)
     - each copy costs about 5 uW with its share of the tree
     - 2 mW, if the skew allows
   * - Data gating
     - no unit found whose outputs switch with no consumer: the bank write
       data toggles at the write rate, and the lanes and output stages work
       in 48% to 95% of the cycles
     - none
