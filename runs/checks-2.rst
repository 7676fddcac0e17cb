checks-2: the layout's own checks, each on a bad input
======================================================

Four checks of targets that sign-off doesn't measure, and the bump sites for
its drop analysis, run as make targets on ``build/ccp/6_final.def``. They
rebuild nothing, and each fails on a missing file. Each was run once on an
input that must fail:

======================== ================================ ==================================================
Target                   Bad input                        Result
======================== ================================ ==================================================
``clock-report``         the routed layout of place-7,    ``FAIL u_bank_ctu_cb.u_ram_narrow: clock pin 309.6
                         before the SRAM pins were taken  ps, 167 registers at 304.1 ps mean, offset 5.5 ps
                         off the tree                     (wanted -30 to -40)``, and so for all 20 macros
``check-clock-layers``   route-3, routed without the      ``clknet_2_0__f_clk: 2.16 um on M2 at (65.565,
                         per-net trunk rule               105.075)``, ``FAIL clock_layers: 1 trunk pieces
                                                          off M6/M7 longer than 2.0 um``
``check-vt-share``       a DEF of two SLVT cells and one  ``FAIL vt_share: SLVT 66.7% of instances, limit
                         LVT cell                         32%``
``check-derates``        ``ccp_func.sdc`` sourcing a copy ``FAIL derates ...: cell_delay -late on design is
                         of ``ccp_common.sdc`` with a     1.05, wanted 1.10``
                         late cell derate of 1.05
``power-sources``        an SDC file in place of a DEF    ``FAIL power_sources: no die or no M9 straps of VDD
                                                          and VSS``
======================== ================================ ==================================================

On route-6 ``check-clock-layers``, ``check-vt-share`` (SLVT 19.5%) and
``check-derates`` pass; ``clock-report`` fails on the skew and on ten SRAM
offsets (route-6.rst).

The clock report measures at SS on the flow's extracted SPEF with the
functional SDC, so with the late derates on every clock path. Its sinks are the
register and macro clock pins of ``clk``; clock gates pass the clock on and
are left out. A macro's registers are those that drive its inputs or take its
outputs through logic alone.

``power-sources`` places VDD bumps on a 50 um grid centred on the die and VSS
bumps offset by half a pitch in both directions, keeps those whose 16 um pad
lies inside the die, and feeds each at points 4 um apart along every M9 strap
of its net under the pad. On route-6 that gave 15 VDD bumps with 210 feed
points and 16 VSS bumps with 240.
