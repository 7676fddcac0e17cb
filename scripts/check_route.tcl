# Router violations and the flow's final slack against the open items
# usage: tclsh scripts/check_route.tcl ROUTE_JSON FINISH_JSON PENDING
package require json

lassign $argv route_json finish_json pending_file

proc read_json {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [::json::json2dict $text]
}

proc metric {metrics key} {
  if {![dict exists $metrics $key]} {
    puts "ROUTE CHECK FAILED: $key missing"
    exit 1
  }
  return [dict get $metrics $key]
}

# pending keys of this design, comments and blank lines left out
set pending {}
set channel [open $pending_file]
foreach line [split [read $channel] "\n"] {
  set key [lindex [split [string trim $line]] 0]
  if {$key ne "" && ![string match "#*" $key]} {
    lappend pending $key
  }
}
close $channel

proc listed {pending pattern} {
  foreach key $pending {
    if {[string match $pattern $key]} {
      return 1
    }
  }
  return 0
}

set route [read_json $route_json]
set finish [read_json $finish_json]
set violations [metric $route detailedroute__route__drc_errors]
set setup [metric $finish finish__timing__setup__ws]
set hold [metric $finish finish__timing__hold__ws]

set failures 0
puts "router violations $violations, setup WNS $setup ps, hold WNS $hold ps"

if {$violations > 0 && ![listed $pending "ccp:routing*"]} {
  puts "FAIL router violations that signoff/pending does not list"
  incr failures
}
if {$setup < 0 && ![listed $pending "ccp:slack*"]} {
  puts "FAIL negative setup slack that signoff/pending does not list"
  incr failures
}
if {$hold < 0 && ![listed $pending "ccp:slack*"]} {
  puts "FAIL negative hold slack that signoff/pending does not list"
  incr failures
}

puts [expr {$failures ? "ROUTE CHECK FAILED" : "ROUTE CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
