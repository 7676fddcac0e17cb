cts-1: first clock tree
=======================

``make cts`` on place-4, with LVT buffers, a skew bound of 50 ps and the SDC
read again after the tree (``flow/cts_post.tcl``), then setup and hold repair.
The tool's own lines are kept in ``tools/log_excerpts.rst``.

============================ ==========
Figure                       cts-1
============================ ==========
clk latency at SS (ps)       274 to 303
clk skew (ps)                29.1
clock buffers                1,045 (clk), 20 (reg_clk)
setup WNS at SS (ps)         -94.4
setup TNS at SS (ps)         -28,844
failing endpoints            1,123
hold WNS (ps)                +1.0
hold buffers                 4,858
============================ ==========

The tree's own figures are within the specification's 380 ps and 60 ps. The
setup misses are led by the enables of clock gates, such as
``u_seq.g_entry[2].u_entry_gate.u_icg/ENA``: the tree reaches the gates up to
148 ps before the registers behind them, and the enable paths lose that time.
The SRAM clock pins are still on the same tree as the registers, not clocked
30 to 40 ps ahead of them as the plan asks; neither is done yet.
