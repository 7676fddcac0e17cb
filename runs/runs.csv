run,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_tracks,drc_count,area_um2,record
place-1,floorplan (stopped),,,,,,,place-1.rst
place-2,place,-501.0,-43026.4,-13.7,,,,place-2.rst
place-3,place,-47.0,-12446.5,-13.0,,,30280,place-3.rst
place-4,place,-39.7,-3437.0,-12.2,,,30337,place-4.rst
cts-1,cts,-94.4,-28844.4,1.0,,,30552,cts-1.rst
route-1,route,-89.2,-39016.1,1.6,5124,8,31373,route-1.rst
place-5,final,-44.8,-16969.3,3.9,5078,0,31424,place-5.rst
final-2,final,-66.3,-27720.9,1.0,6069,0,31572,place-6.rst
place-6,place,-32.3,-3778.3,-11.2,,,30423,place-6.rst
place-7,gds,-82.9,-19544.1,0.2,4683,0,31457,place-7.rst
cts-2,cts,-96.5,-26643.3,0.8,,,,cts-2.rst
route-2,final,-46.5,-10064.2,-3.0,268,0,32268,route-2.rst
route-3,final,0.0,0.0,8.9,282,0,32160,route-2.rst
route-4,final,0.0,0.0,7.3,998,0,32223,route-2.rst
route-5,final,0.0,0.0,2.9,552,0,32391,route-2.rst
route-6,gds,-0.3,-0.3,8.1,104,0,32279,route-6.rst
ci-dry-1,final,-82.7,-605.1,8.3,411,0,32540,ci-dry-1.rst
route-7,gds,-82.7,-605.1,8.3,179,0,32540,route-9.rst
route-8,final,-5.7,-7.2,8.0,106,0,,route-9.rst
route-9,gds,2.2,0.0,10.1,67,0,32593,route-9.rst
ci-dry-2,final,2.2,0.0,10.1,67,0,32593,ci-dry-2.rst
route-10,gds,2.2,0.0,10.1,67,0,32593,route-10.rst
ci-dry-3,final,2.2,0.0,10.1,67,0,32593,ci-dry-2.rst
pdn-1,gds,9.9,0.0,10.1,182,0,32542,pdn-1.rst
pdn-2,gds,6.7,0.0,10.1,677,0,32584,pdn-1.rst
throughput-1,final,6.7,0.0,10.0,,0,32474,throughput-1.rst
channel-mux,global route,-77.7,-11902.4,-4.6,3557,,31830,channel-mux.rst
clock-1a,final,10.1,0.0,10.0,59,0,32377,clock-1.rst
clock-1b,final,10.3,0.0,11.2,337,0,32218,clock-1.rst
clock-1c,final,12.1,0.0,11.4,316,0,32190,clock-1.rst
route-11a,final,5.8,0.0,11.7,214,0,31984,route-11.rst
route-11b,final,14.6,0.0,10.1,76,0,31786,route-11.rst
route-11,gds,22.9,0.0,10.0,13,0,31354,route-11.rst
route-12,gds,30.0,0.0,10.7,16,0,31426,route-11.rst
ci-dry-4,final,30.0,0.0,10.7,16,0,31426,ci-dry-2.rst
ci-dry-5,final,30.0,0.0,10.7,16,0,31426,ci-dry-2.rst
ci-dry-6,final,30.0,0.0,10.7,16,0,31426,ci-dry-2.rst
clock-2a,final,19.9,0.0,11.7,21,0,31251,clock-2.rst
clock-2b,final,23.0,0.0,11.9,20,0,31260,clock-2.rst
clock-2c,final,23.1,0.0,12.1,31,0,31225,clock-2.rst
ci-dry-7,final,23.1,0.0,12.1,31,0,31225,ci-dry-2.rst
release-1.0,final,23.1,0.0,12.1,31,0,31225,release-1.0.rst
record-2,signoff,21.2,0.0,11.8,31,0,31225,release-1.0.rst
record-3,signoff,21.2,0.0,11.8,31,0,31225,record-3.rst
eco1-1,eco final,0.5,0.0,12.1,,0,31225,eco1.rst
eco1-2,eco final,23.1,0.0,12.1,,0,31225,eco1.rst
eco1-sign,signoff,20.2,0.0,11.8,,0,31225,eco1.rst
ci-dry-8,eco final,23.1,0.0,12.1,31,0,31225,eco1.rst
release-1.1,signoff,20.2,0.0,11.8,31,0,31225,release-1.1.rst
ci-dry-9,eco final,23.1,0.0,12.1,31,0,31225,release-1.1.rst
power-1,final (1.1 function),,,,,0,,power-1.rst
power-2,final,24.3,0.0,11.7,,0,,power-2.rst
power-3,final,15.9,0.0,12.0,,0,,power-2.rst
power-4,final,9.0,0.0,12.2,,0,,power-2.rst
power-5,final,15.4,0.0,12.0,,0,,power-2.rst
power-6,final,15.0,0.0,10.0,,0,,power-2.rst
power-7,final,7.9,0.0,11.6,,0,,power-2.rst
power-8,final,13.7,0.0,12.2,,0,,power-2.rst
power-9,final,11.0,0.0,11.9,,0,,power-2.rst
power-10,global route (stopped),,,,,,,power-2.rst
power-11,final,10.9,0.0,11.9,93,0,31393,power-2.rst
power-12,final,6.8,0.0,11.9,,0,,power-2.rst
record-4,signoff,7.1,0.0,11.8,93,0,31393,record-4.rst
rebuild-1.1,final and eco final,,,,,,,rebuild-1.1.rst
release-1.2,signoff (release bars),7.1,0.0,11.8,93,0,31393,release-1.2.rst
ci-dry-10,final,10.9,0.0,11.9,93,0,31393,release-1.2.rst
tree-1,cts,,,,,,,tree-1.rst
tree-2,cts,,,,,,,tree-1.rst
tree-3,cts,,,,,,,tree-1.rst
tree-4,final,,,,,,,tree-1.rst
tree-5,final,,,,,,,tree-1.rst
tree-6,final,11.4,0.0,,,0,,tree-1.rst
record-5,signoff,7.9,0.0,11.7,95,0,,tree-1.rst
congestion-1,route,10.2,,,36,0,,congestion-1.rst
tree-7,final,10.1,0.0,,,0,,tree-1.rst
record-6,signoff,12.8,0.0,9.0,28,0,31034,record-6.rst
threads-4,final,13.4,0.0,,28,0,31034,record-6.rst
ci-dry-11,ci (failed: floorplan check on the placed layout),,,,,,,record-6.rst
ci-dry-12,ci,,,,28,0,31034,record-6.rst
tree-8,final,11.0,0.0,,48,0,31003,tree-1.rst
record-7,signoff,10.4,0.0,9.0,48,0,31003,record-7.rst
threads-4b,final,,,,48,0,31003,record-7.rst
release-1.3a,signoff (release bars; commit 650a705),12.8,0.0,9.0,28,0,31034,release-1.3.rst
ci-dry-13,ci,,,,48,0,31003,release-1.3.rst
release-1.3,signoff (release bars; commit 50c973f),10.4,0.0,9.0,48,0,31003,release-1.3.rst
ci-dry-14,ci,,,,48,0,31003,release-1.3.rst
base-1.3,final,,,,,0,,layout-14.rst
lanes-1,bench,,,,,,,lanes-1.rst
periods-1,bench,,,,,,,periods-1.rst
layout-14-1,cts (stopped: DPL-0033),,,,,,,layout-14.rst
layout-14-2,route (stopped),-147.8,,,,,,layout-14.rst
layout-14-3,global route (stopped),-146.9,-59912.1,,,,,layout-14.rst
layout-14-4,final,-18.5,-118.4,,41,0,,layout-14.rst
layout-14,final,0.0,0.0,,7,0,31129,layout-14.rst
record-8,signoff,5.1,0.0,11.6,7,0,31129,record-8.rst
threads-4c,final,0.0,0.0,,7,0,31129,release-1.4.rst
ci-dry-15,ci,,,,7,0,31129,release-1.4.rst
release-1.4a,signoff (release bars; commit 1962108; failed: record),5.1,0.0,11.6,7,0,31129,release-1.4.rst
release-1.4,signoff (release bars; commit 7d83540),5.1,0.0,11.6,7,0,31129,release-1.4.rst
layout-15,final,11.9,0.0,,26,0,31395,layout-15.rst
record-9,signoff,16.3,0.0,8.7,26,0,31395,record-9.rst
threads-4d,final,11.9,0.0,,26,0,31395,layout-15.rst
release-1.5,signoff (release bars; commit 4eba43e),16.3,0.0,8.7,26,0,31395,release-1.5.rst
ci-dry-16,ci,,,,26,0,31395,release-1.5.rst
