# Aging and OCV derates in each mode's SDC: tclsh check_derates.tcl SDC...
# Each SDC is run from the project's root in an interpreter where every
# timing command but set_timing_derate does nothing.

set macros {fakeram_256x128 fakeram7_256x32}

# kind side objects -> derate
set wanted {
  {cell_delay late design} 1.10
  {cell_delay early design} 0.95
  {net_delay late design} 1.05
  {net_delay early design} 0.95
  {cell_delay late macros} 1.15
  {cell_delay early macros} 0.90
}

proc record {sdc args} {
  global found macros
  set kind ""
  set side ""
  set values {}
  foreach word $args {
    switch -- $word {
      -cell_delay { set kind cell_delay }
      -net_delay { set kind net_delay }
      -late { set side late }
      -early { set side early }
      default { lappend values $word }
    }
  }
  lassign $values derate objects
  set named 0
  foreach macro $macros {
    if {[string first $macro $objects] >= 0} {
      incr named
    }
  }
  if {$objects eq ""} {
    set objects design
  } elseif {$named == [llength $macros]} {
    set objects macros
  }
  # The last derate set on the same objects wins, as in the timer.
  dict set found $sdc [list $kind $side $objects] $derate
}

set failures 0
if {![llength $argv]} {
  puts "FAIL derates: no SDC given"
  exit 1
}
foreach sdc $argv {
  set found [dict create $sdc {}]
  set sandbox [interp create]
  $sandbox eval {proc unknown {args} {return 1}}
  $sandbox eval {proc get_lib_cells {args} {lindex $args end}}
  $sandbox alias set_timing_derate record $sdc
  if {[catch {$sandbox eval [list source $sdc]} message]} {
    puts "FAIL derates $sdc: $message"
    incr failures
    interp delete $sandbox
    continue
  }
  interp delete $sandbox
  dict for {key derate} $wanted {
    set label "[lindex $key 0] -[lindex $key 1] on [lindex $key 2]"
    if {![dict exists $found $sdc $key]} {
      puts "FAIL derates $sdc: $label is not set (wanted $derate)"
      incr failures
    } elseif {abs([dict get $found $sdc $key] - $derate) > 1e-6} {
      puts "FAIL derates $sdc: $label is [dict get $found $sdc $key], wanted $derate"
      incr failures
    } else {
      puts "PASS derates $sdc: $label $derate"
    }
  }
}
exit [expr {$failures > 0}]
