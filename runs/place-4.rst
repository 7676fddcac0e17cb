place-4: target density 0.62
============================

``PLACE_DENSITY`` went from 0.70 to 0.62; nothing else changed. Every region
now stays under 70% and the floorplan check passes.

============================ ========== ==========
Figure                       place-3    place-4
============================ ========== ==========
setup WNS at SS (ps)         -47.0      -39.7
setup TNS at SS (ps)         -12,446    -3,437
failing endpoints            --         52
hold WNS, ideal clocks (ps)  -13.0      -12.2
cell area (um2)              12,724     12,781
utilization, macros included 70.4%      70.4%
densest channel              71.3%      67.5%
floorplan check              2 fail     pass
============================ ========== ==========

The bar for placed timing is -34 ps (5% of the period), so place-4 misses it by
5.7 ps. The worst paths::

  u_seq.cmd_ready$_DFF_P_/D                                 -39.69
  u_lane_array.g_lane[2].u_lane.product_high[22]$_DFF_P_/D  -37.33
  u_lane_array.g_lane[2].u_lane.product_high[23]$_DFF_P_/D  -36.59
  u_seq.entry_luma_drained[0]$_DFFE_PP_/D                   -35.21
  u_fusion.stage2_weighted[57]$_DFF_P_/D                    -34.16

The first starts at ``cmd_data[63]``, 55% of the period outside the block, and
passes an XOR, a full adder and three more gates before its first register,
``u_seq.cmd_ready``: the command port is not registered right behind its pins.
The lane multipliers and the fusion blend miss by up to 37 ps in logic alone.

Sign-off's early run on ``build/ccp/3_place.def`` (a configuration for the
trial, not the project's) passed lock, placement (taps), exceptions and
constrained, and failed sdc only because no ``[[timing.port]]`` entry gives
budgets for the scan ports in the functional mode or for any port in the shift
mode::

  fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns
  fail input_delay/shift: cmd_data[33], cmd_data[34], cmd_data[35] and 29 more: no [[timing.port]] gives input_ns

The floorplan check was also seen to fail on a bad input: this run's DEF with
``u_bank_ctu_luma0.u_ram_wide`` turned to R90 (``W`` in place of ``N``) gave
five failures::

  FAIL macro_orientation u_bank_ctu_luma0.u_ram_wide: R90
  FAIL macro_overlap: 2 overlapping pairs
  FAIL macro_channel u_bank_ctu_cb.u_ram_narrow: pins face east, channel 12.00 um, facing R90 pins
  FAIL macro_channel u_bank_ctu_luma0.u_ram_narrow: pins face east, channel 28.72 um, facing MY pins
  FAIL keep_out: 3167 cells within 2 x 2 um of a macro
