cts-2: SRAM clock pins on the register tree, copies of late clock gates
=======================================================================

place-7 left three faults in the tree. Clock gates saw the clock up to 154 ps
before their registers, so their enables failed setup by up to 83 ps; the
tree builder gave the 20 macros a tree of their own instead of clocking them
30 to 40 ps ahead of their registers; and 4,861 hold buffers were needed,
most of them at SRAM inputs.

Fix
---

``flow/cts_pre.tcl`` takes every SRAM clock pin off the net before the tree is
built. Clock gates whose enable has less than 150 ps of slack at placement
get a copy for each group of at most 16 registers within 24 um, placed at the
group's centre, so that each copy drives its registers directly.
``flow/cts_post.tcl`` then hangs each SRAM clock pin on the ungated tree
through two BUFx12f, one beside the pin and one at a tap of the tree, and
moves the tap until the pin comes 35 ps ahead of the mean of its registers
(those that drive its inputs or take its outputs). A single BUFx4 at the tap
drove the 25 fF clock pin with 100 ps of slew; the BUFx12f beside the pin
brought it to 27 ps.

These runs started from the placement of place-7 and stopped after the repair
of the tree step (figures from placement estimates at SS, with derates):

============================== ========= ============ ============ ============
Figure                         place-7   SRAMs hung   SRAMs hung,  SRAMs hung,
                                                      717 gate     high repair
                                                      copies       effort
============================== ========= ============ ============ ============
clock gate ahead of registers  154 ps    150 ps       68 ps        150 ps
setup WNS after repair         -82.5 ps  -96.5 ps     -90.6 ps     -86.9 ps
setup TNS after repair         -23.6 ns  -26.6 ns     -32.1 ns     -1.9 ns
failing ends                   899       1,000        1,289        59
hold buffers                   4,861     4,527        3,326        3,659
============================== ========= ============ ============ ============

Copying every gate with more than 24 registers (717 copies) cut the lead of
the gates to 68 ps but left the lane multipliers 15 ps worse, because their
registers then shared less of the tree with the FIFO registers that feed them.
The copies are therefore kept to gates whose enables need the time. Most hold
buffers sit ahead of scan inputs (SI) rather than at the SRAMs (route-2), so
hanging the macros saved fewer than the review expected.

The repair at the place-and-route tool's high effort, closing the ends within reach and
spending more area for period (run in a session of its own; the settings are
in ``tools/log_excerpts.rst``), closed all but 59 ends on that RTL, in 13
minutes. The flow can't ask for it through its variables, so it stays out.

The RTL then changed (commands registered behind their pins, and more in the
sequencer and the write-back). On it no gate needs a copy any more, and the
routed layouts of route-3 to route-5 met setup at SS at normal effort.

What it did not fix
-------------------

The offsets of the SRAM pins and the spread of the registers held only on
placement estimates. Once routed, the pins spread from 53 ps ahead to 26 ps
behind their registers, and the registers over 73 ps (route-2). The tree step
also reports a largest clock slew of 64.8 ps at a register, over the 60 ps
limit, before routing.
