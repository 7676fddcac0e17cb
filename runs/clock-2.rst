clock-2: the west strip's clock gates, a tighter tree and sized SRAM taps
=======================================================================

The whole sign-off of route-12 (whole-3) failed one item, the port skew: the
register ``u_writeback.g_luma_entry[0].data[42]`` was clocked 34.72 ps after
the mean of the port registers, against 34.48 ps. The skew over all ``clk``
sinks was 82.2 ps against 60, and 9 of the 20 SRAM clock pins missed their
window of 30 to 40 ps ahead of their registers. We traced the late register
at SS on sign-off's parasitics of route-12. Its clock gate copy stood at
x = 29.0 um, 23 um east of the register, with the 16.7 um wide line-buffer
macro between them, and its input came from a leaf buffer 63 um away in the
gap between the two line-buffer macros. 54 of the 72 gates that clock the
west strip's registers stood the same way, about 24 um from their registers.

The cause was the strip's placement region. It binds the 1,227 registers
behind the ``rec_*`` inputs to the 8 um strip at the west edge, and the
placer kept every other cell out of it. The gate copies were placed at the
centre of their registers and then legalized out of the strip, and the tree
builder's buffers could not enter it either, so the strip's 634 registers
were clocked across the macro and formed the late end of the tree.

The runs start from the placement of route-12's flow (the netlist and
placement are unchanged) and go to the final stage. Each adds one fix to the
one before.

* clock-2a lifts the region before the clock gates are copied
  (``flow/cts_pre.tcl``). Every gate of the strip's registers then stands
  within 1.8 um of their centre.
* clock-2b bounds the tree builder's skew to 25 ps in place of 35 ps.
* clock-2c sizes the SRAM tap buffers. The taps' arrivals step by a tree
  level of about 25 ps, and the tap search kept the try nearest the target,
  early or late. On clock-2b four macros came out 40.1 to 42.0 ps ahead of
  their registers, and in a first try of clock-2c that kept the nearest try
  and only delayed an early one, ``u_bank_line_luma1.u_ram_wide`` took a tap
  11.4 ps late over one 12.8 ps early. The search now prefers a tap up to
  12 ps early, and the tap buffer is then made weaker (BUFx12f down to
  BUFx2, 1 to 26 ps more) to the size nearest the target
  (``flow/sram_clock.tcl``).

Results
-------

Clock figures are from ``make clock-report`` at SS on the extracted layout;
slack and port skew are from sign-off's slack and clocks checks on the same
layouts (``--only clocks,slack``). route-12 ran on 8 threads, clock-2a on 12,
clock-2b on 4 and clock-2c on 6.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-12
     - clock-2a
     - clock-2b
     - clock-2c
   * - insertion (limit 380 ps)
     - 318.4 ps
     - 317.1 ps
     - 329.1 ps
     - 327.5 ps
   * - skew, all ``clk`` sinks (limit 60 ps)
     - 82.2 ps
     - 64.6 ps
     - 58.3 ps
     - 54.2 ps
   * - registers alone
     - 51.0 ps
     - 39.1 ps
     - 30.8 ps
     - 28.6 ps
   * - SRAM pins 30 to 40 ps ahead
     - 11 of 20
     - 18 of 20
     - 16 of 20
     - 20 of 20
   * - port skew, func SS (limit 34.48 ps)
     - 34.72 ps
     - passes
     - passes
     - not run
   * - setup / hold slack, sign-off
     - +29.3 / +10.4 ps
     - +16.3 / +11.5 ps
     - +21.4 / +11.8 ps
     - not run
   * - setup / hold slack, the flow's final report
     - +30.0 / +10.7 ps
     - +19.9 / +11.7 ps
     - +23.0 / +11.9 ps
     - +23.1 / +12.1 ps
   * - hold buffers inserted, tree to global route
     - 1,553
     - 1,292
     - 1,228
     - 1,004
   * - global-route overflow after the last repair
     - 16 tracks
     - 21 tracks
     - 20 tracks
     - 31 tracks

Sign-off's clocks check on clock-2a passed every item but the pending row of
the port skew, which it asked to remove, since nothing failed under it::

  FAIL  clocks       16 of 17 items passed, 2583 s
          fail pending/port_skew/func/SS/clk: nothing fails under the pending row ccp:clocks:port_skew/func/SS/clk: remove the row

On the sign-off parasitics of clock-2b, the registers on port paths lie from
8.9 ps before to 12.1 ps after their mean at SS, where route-12 had a late
end of 34.7 ps. The clock report of clock-2c::

  PASS insertion 327.5 ps over 18326 sinks (limit 380)
  PASS skew 54.2 ps, from 273.4 to 327.5 ps (limit 60)
  INFO registers alone: 299.0 to 327.5 ps, spread 28.6 ps
  PASS clock_report

The tighter bound cost 12 ps of insertion, and setup slack fell from
+29.3 ps to +16.3 ps when the strip was lifted, where the strip's registers
now take the clock earlier. Every run routed with 0 router violations. The
overflow on the global routes rose to 31 tracks on clock-2c, every edge with
free tracks, and stays open.

Not checked here: sign-off's slack and clocks checks on clock-2c itself, and
any corner other than SS for the clock figures. The whole sign-off of the
same flow from a clean checkout judges both.
