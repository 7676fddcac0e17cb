periods-1: the bench at slower core clocks
==========================================

The documents gave ``clk`` only at 689.6 ps. We ran the bench's twelve runs
(ctu_end with bottom_rows) on the RTL and bench of commit 859a680 with
``+period_ns`` set to 689.6 ps, 1, 2.5 and 10, with the simulator of
sign-off's bench check, and found the upper bound of the period
in the reset rule: the 40 ns minimum pulse gives the ``clk`` side the four
edges that a reset needs only up to a period of 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Period
     - Runs passed
     - Notes
   * - 689.6 ps
     - 12 of 12
     -
   * - 1 ns
     - 12 of 12
     -
   * - 2.5 ns
     - 12 of 12
     -
   * - 10 ns
     - 10 of 12
     - registers,reserved and reset_reg stop in the simulator at their first
       ``reg_rst_n`` pulse, which waits ``length_ns - 16 * period_ns``: the
       delay is negative at 10 ns. Not run at that period.

The two runs that stop are a limit of the bench, not of the block, and they
stay unchecked at 10 ns. The interface and the specification now give the
functional range as 689.6 ps to 10 ns.
