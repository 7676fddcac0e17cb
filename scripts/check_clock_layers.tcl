# Clock wire by layer in a routed DEF, and the trunk layer rule:
# tclsh check_clock_layers.tcl DEF TABLE CLOCK_PORT...
#
# A clock net whose loads are all clock buffers or inverters, or clock gates
# that drive only those, lies above the final buffer level (trunk) and must
# run on M6 and M7. Its wire on other layers may only reach its pins, which
# takes the router pieces of up to about 1.6 um beside a via stack; no piece
# there may be longer than access_um.

lassign $argv def_file table_file
set ports [lrange $argv 2 end]
set trunk_layers {M6 M7}
set access_um 2.0

# instances, and the pins and wires of every net
set masters [dict create]
set net_pins [dict create]
set net_wires [dict create]
set port_nets [dict create]
set section ""
set net ""
set channel [open $def_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^(COMPONENTS|PINS|NETS) } $line -> section]} continue
  if {[string match "END *" $line]} {
    set section ""
    continue
  }
  switch $section {
    COMPONENTS {
      if {[regexp {^\s*- (\S+) (\S+)} $line -> inst master]} {
        dict set masters $inst $master
      }
    }
    PINS {
      if {[regexp {^\s*- (\S+) \+ NET (\S+)} $line -> port pin_net]} {
        dict set port_nets $port $pin_net
      }
    }
    NETS {
      if {[regexp {^\s*- (\S+)} $line -> net]} {
        dict set net_pins $net {}
        dict set net_wires $net {}
      }
      foreach {- inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $line] {
        if {![string is integer $inst] && $inst ne "*"} {
          dict lappend net_pins $net [list $inst $pin]
        }
      }
      if {[regexp {(?:ROUTED|NEW) (M\d+)(?: TAPER)? (\( .*)} $line -> layer points]
          && ![string match "*RECT*" $points]} {
        dict lappend net_wires $net [list $layer [regexp -all -inline {\(\s*\S+\s+\S+[^)]*\)} $points]]
      }
    }
  }
}
close $channel
if {![dict size $net_pins]} {
  puts "FAIL clock_layers: no nets in $def_file"
  exit 1
}

# output net of each instance, for walking down the tree
set driven [dict create]
dict for {name pins} $net_pins {
  foreach pair $pins {
    lassign $pair inst pin
    if {$pin in {Y GCLK}} {
      dict set driven $inst $name
    }
  }
}

# True when every load of a net is a clock buffer or inverter.
proc buffers_only {name} {
  global net_pins masters driven
  set loads 0
  foreach pair [dict get $net_pins $name] {
    lassign $pair inst pin
    if {$inst eq "PIN"} {
      return 0
    }
    if {[dict exists $driven $inst] && [dict get $driven $inst] eq $name} continue
    if {![regexp {^(BUF|HB|INV|CKINV)} [dict get $masters $inst]] || $pin ne "A"} {
      return 0
    }
    incr loads
  }
  expr {$loads > 0}
}

# Walk each clock from its port through buffers, inverters and clock gates.
# A clock gate whose output drives clock buffers alone, as the SRAM gates do,
# stands in the trunk like a buffer, so the net into it is trunk as well.
set kind [dict create]
set clock_of [dict create]
foreach port $ports {
  if {![dict exists $port_nets $port]} {
    puts "FAIL clock_layers: no port $port"
    exit 1
  }
  set todo [list [dict get $port_nets $port]]
  while {[llength $todo]} {
    set todo [lassign $todo name]
    set trunk 1
    foreach pair [dict get $net_pins $name] {
      lassign $pair inst pin
      if {$inst eq "PIN"} continue
      set master [dict get $masters $inst]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        lappend todo [dict get $driven $inst]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend todo [dict get $driven $inst]
        if {![buffers_only [dict get $driven $inst]]} {
          set trunk 0
        }
      } elseif {![dict exists $driven $inst] || [dict get $driven $inst] ne $name} {
        set trunk 0
      }
    }
    dict set kind $name [expr {$trunk ? "trunk" : "leaf"}]
    dict set clock_of $name $port
  }
}

# wire length by clock, kind and layer; pieces of trunk off its layers
set length [dict create]
set violations {}
dict for {name class} $kind {
  foreach wire [dict get $net_wires $name] {
    lassign $wire layer points
    set previous ""
    foreach point $points {
      regexp {\(\s*(\S+)\s+(\S+)} $point -> x y
      if {$previous ne ""} {
        lassign $previous px py
        if {$x eq "*"} { set x $px }
        if {$y eq "*"} { set y $py }
        set piece [expr {(abs($x - $px) + abs($y - $py)) / 1000.0}]
        set key [list [dict get $clock_of $name] $class $layer]
        if {![dict exists $length $key]} {
          dict set length $key 0.0
        }
        dict set length $key [expr {[dict get $length $key] + $piece}]
        if {$class eq "trunk" && $layer ni $trunk_layers && $piece > $access_um} {
          lappend violations [format "%s: %.2f um on %s at (%.3f, %.3f)" $name $piece $layer [expr {$px / 1000.0}] [expr {$py / 1000.0}]]
        }
      }
      set previous [list $x $y]
    }
  }
}

# table
set layers [lsort -dictionary -unique [lmap key [dict keys $length] {lindex $key 2}]]
set table [open $table_file w]
puts $table "Clock wire length by layer"
puts $table "=========================="
puts $table ""
puts $table "Generated by scripts/check_clock_layers.tcl from [file tail $def_file]; not to be edited."
puts $table "Lengths in um. Trunk nets drive clock buffers only, or clock gates that drive"
puts $table "clock buffers only; leaf nets reach registers, other clock gates and macro"
puts $table "clock pins."
puts $table ""
set columns {}
foreach port $ports {
  lappend columns [list $port trunk] [list $port leaf]
}
set rule "======= [join [lrepeat [llength $columns] ==============] { }]"
puts $table $rule
puts $table [format "%-7s %s" Layer [join [lmap column $columns {format %14s [join $column " "]}] " "]]
puts $table $rule
set totals [lrepeat [llength $columns] 0.0]
foreach layer $layers {
  set row {}
  set index 0
  foreach column $columns {
    set value 0.0
    if {[dict exists $length [list {*}$column $layer]]} {
      set value [dict get $length [list {*}$column $layer]]
    }
    lset totals $index [expr {[lindex $totals $index] + $value}]
    lappend row [format %14.1f $value]
    incr index
  }
  puts $table [format "%-7s %s" $layer [join $row " "]]
}
puts $table [format "%-7s %s" total [join [lmap value $totals {format %14.1f $value}] " "]]
puts $table $rule
close $table

set trunks [llength [lsearch -all [dict values $kind] trunk]]
puts "clock nets [dict size $kind], trunk nets $trunks; table in $table_file"
foreach line [lrange $violations 0 19] {
  puts "  $line"
}
if {[llength $violations]} {
  puts "FAIL clock_layers: [llength $violations] trunk pieces off [join $trunk_layers {/}] longer than $access_um um"
  exit 1
}
if {$trunks == 0} {
  puts "FAIL clock_layers: no trunk net found"
  exit 1
}
puts "PASS clock_layers: trunk wire on [join $trunk_layers {/}] but for pin access"
