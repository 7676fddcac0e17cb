layout-15: the release 1.5 layout
=================================

Release 1.5 changes one term of the sequencer: the CTU_END copy's test that
the port's head waits for a copy alone is cleared in a cycle in which that
head steps aside (commit a9862d7). The flow of release 1.4 (commit 4865a61,
unchanged) laid it out in one run at 8 threads, from synthesis to the final
database in about 11 minutes. Its log gives:

* synthesis 58,715 cells, 18,427 of them registers (release 1.4: 58,684 and
  18,423);
* setup -1.2 ps on 14 ends after the tree stage's repair (release 1.4:
  -45.9 ps), +26.1 ps after the last repair on the global routes, +11.9 ps
  in the final report;
* global-route overflow 26 tracks on 26 gcell edges over the adjusted
  capacity, no edge short of tracks (release 1.4: 7), 0 router violations
  after the fourth optimization iteration;
* Vt recovery: 16,674 SLVT cells of 82,472 before it, 6,871 after, setup
  WNS 16.5 ps;
* SRAM lead trim: 8 leads trimmed, setup WNS 11.9 ps and worst hold 8.8 ps
  after it (``FLW-0969``); taps trimmed 38 of the taps and branches, tap
  means 326.6 to 334.3 ps;
* scan chains: 17 chains, 18,493 flops, 1,149 or 1,150 flops each and 98 on
  the last.

The final DEF has md5 ca6cac2740e87af696e70f60c8fe0bc9. The whole sign-off
of this layout is run record-9.
