ci-dry-2: the CI run from a clean checkout
==========================================

``bash .ci/run`` ran on a fresh clone of commit 11b6d5f with an empty HOME and
a build folder of its own, on 8 threads while a whole sign-off run shared the
machine. It passed in 32.5 minutes, against about 50 for ci-dry-1, since the
flow no longer runs every stage again on its second make call.

* Function: lock, design, bench (16 items), coverage (lines and branches
  100%) and mutants pass; two survivors in control logic, 98 and 99, which
  ``tb/README.rst`` lists.
* The flow through detailed routing and the routed ECO gave the layout of
  route-9 (SLVT 22.6% of instances, the same as route-9).
* Early checks on the placed layout: exceptions 3 of 3, constrained 19 of 19,
  sdc 23 of 23.
* Floorplan check on the placed layout, route check (0 router violations,
  setup and hold met in the flow's report), derates, SLVT share, the
  four-state reset simulation (2 runs), the scan shift simulation (17
  chains) and the equivalence proof of the placed netlist: pass.

ci-dry-3
--------

The same run on a fresh clone of commit d5dbb37, which adds the M8 straps
(route-10), passed in 28.6 minutes with the same results.
