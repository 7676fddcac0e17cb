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

ci-dry-4 and ci-dry-5
---------------------

ci-dry-4, on a fresh clone of commit 331b801 (route-12), failed in the scan
shift check. The CI target ran it on the placed netlist, whose chains are
those of the first stitch, while the check held them to the lengths that the
tree stage's reorder reports::

  error: chain 7: 1145 flops in the netlist, 1144 stitched
  scan chains: 18404 of 18404 scan flops on 17 chains, 4 errors

The CI target now runs the scan shift on the final netlist and keeps the
placed netlist for the equivalence proof (commit 1cc83d5). ci-dry-5, on a
fresh clone of that commit, passed in 21.5 minutes beside the whole sign-off
run whole-3. Its flow gave the layout of route-12 exactly (setup +30.0 ps and
hold +10.7 ps in the flow's report, SLVT 28.4%), and the scan shift passed on
all 17 chains of the final netlist.

ci-dry-6
--------

The same run on a fresh clone of commit 3c7e002, with the open items and
documents of whole-3, passed in 21 minutes with the results of ci-dry-5.
Later commits change pictures and documents only.

ci-dry-7
--------

The same run on a fresh clone of commit 0a09f05, the release commit with the
clock changes of clock-2, passed in 20.9 minutes beside a first attempt at
the release run, which was cut off with the machine. Its layout is that of
release-1.0 (SLVT 23.1%), the scan shift passed on all 17 chains of the
final netlist, and the equivalence proof of the placed netlist ended
EQUIVALENT. Later commits change documents and pictures only.
