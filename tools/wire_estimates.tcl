# laypnr hook, sourced by flow/cts_pre.tcl and flow/route_pre.tcl. Without
# extraction rules laypnr estimates wires from the platform's per-layer values
# alone, and the tree of clock-1a, balanced on those, came out 12 ps earlier
# once extracted (18 ps in the east, 1 ps in the west). With the rules read,
# estimates of the same tree-step layout came within 1 ps of extraction on
# average.
set_extraction_rules_file $::env(RCX_RULES)
