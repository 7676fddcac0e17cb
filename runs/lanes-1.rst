lanes-1: latency and throughput with fewer lanes
================================================

The interface gave its latency and throughput figures without a lane count,
while the lane pass takes a luma word in 16 / LANES cycles. We built the
bench with ``LANES`` set to 4, 8 and 16 in a copy of ``rtl/ccp.sv`` (the RTL
of commit 859a680, otherwise unchanged) and ran its latency and workload tests
at 689.6 ps with the simulator of sign-off's bench check.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 16 14 14

   * - LANES
     - latency_cycles, 4x4 blocks
     - latency_cycles, 32x32 and 64x64
     - pair32_cycles
     - latency run
     - workload run
   * - 16
     - 34
     - 32
     - 512
     - pass
     - pass
   * - 8
     - 38
     - 34
     - 1,024
     - pass
     - pass
   * - 4
     - 46
     - 38
     - 2,048
     - pass
     - fail

Every pair interval of the workload equals the lane time of its 256 beats
(2, 4 or 8 cycles a beat), so blocks follow each other without a gap at
every lane count, CTU boundaries included. The workload run fails at 4 lanes
on its CTU boundary check, which allows 2 cycles from a CTU_END to the next
CTU's first beat and saw 6::

  ERROR at cycle 33286: first beat of pair 4 at cycle 8696, 6 cycles after the CTU_END before it (limit 2)

That limit holds for the delivered 16 lanes only, and the interface now
states the boundary as the 2, 4 or 8 cycles between any two blocks. Only 16
lanes meet the specification's latency limit of 34 cycles. 8 lanes miss it
by 4 cycles on 4-wide blocks, 4 lanes by 12.
