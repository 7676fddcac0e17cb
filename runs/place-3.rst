place-3: setup repaired, channels over 70%
==========================================

With the region and the setup repair, the placed design reached -47.0 ps and a
total of -12,446 ps at SS, hold -13.0 ps on ideal clocks. Cells grew to
12,724 um2, 70.4% of the core with the macros. The floorplan check failed on
the region densities of the two channels beside the line buffers::

  FAIL density channel_south_0: 71.3% of 667 um2 of rows (x 26.9 to 38.9, y 2.2 to 86.2)
  FAIL density channel_north_0: 70.8% of 667 um2 of rows (x 26.9 to 38.9, y 107.4 to 191.4)

The placer's target density was 0.70, and repair after placement adds
buffers on top of it. place-4 lowers the target to 0.62.
