# Port timing of the routed block at one corner, from the open timer, for the
# model check. Setup, hold and clock-to-output of each port group are written
# as they stand in a timing model: against the clock at the block's clock
# port, with the ports undriven and then at a 40 ps transition.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

source flow/view_corner.tcl

set table [open $::env(REFERENCE_FILE) w]
puts $table "group,edge,kind,clock,transition,value"

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}

# mean clock arrival at the registers, with the mode's derates, for the log
foreach clock [all_clocks] {
  puts [format "mean clock arrival at %s: %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

# port groups: a bus, or a single port
set groups {input {} output {}}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  dict with groups {
    dict lappend [get_property $port direction] [regsub {\[\d+\]$} $name ""] $port
  }
}

# Setup and hold as a model states them: the data delay from the port, less
# the capture clock's delay from the clock port, plus the register's or the
# clock gate's own check. Every bit of a group has the same input delay, so the path of least
# slack gives the group's largest figure. A bound by set_max_delay is no
# register check, and only its presence is noted.
proc write_checks {table group ports edge transition} {
  foreach {kind delay} {setup max hold min} {
    foreach end [find_timing_paths -${edge}_from $ports -path_delay $delay] {
      if {[$end is_path_delay]} {
        puts $table [format "%s,%s,bound,%s,%g," $group $edge [get_name [$end target_clk]] $transition]
      }
      if {![$end is_check] && ![$end is_gated_clock]} continue
      set points [get_property $end points]
      set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set latency [expr {[$end target_clk_delay] * 1e12}]
      set check [expr {[$end margin] * 1e12}]
      set value [expr {$kind eq "setup" ? $data - $latency + $check : $latency + $check - $data}]
      puts $table [format "%s,%s,%s,%s,%g,%.3f" $group $edge $kind [get_name [$end target_clk]] $transition $value]
    }
  }
}

# clock-to-output of the latest and the earliest bit, those of least slack
proc write_delays {table group ports edge transition} {
  foreach {kind delay} {late max early min} {
    foreach end [find_timing_paths -${edge}_to $ports -path_delay $delay] {
      if {![$end is_output_delay]} continue
      set value [get_property [lindex [get_property $end points] end] arrival]
      set clock [get_name [get_property $end startpoint_clock]]
      puts $table [format "%s,%s,%s,%s,%g,%.3f" $group $edge $kind $clock $transition $value]
    }
  }
}

foreach direction {input output} {

  # A model leaves its delay arcs underated, and the top derates them as it
  # derates any cell, so clock-to-output is timed with derates of 1.
  if {$direction eq "output"} {
    set_timing_derate -cell_delay -late 1.0
    set_timing_derate -cell_delay -early 1.0
    set_timing_derate -net_delay -late 1.0
    set_timing_derate -net_delay -early 1.0
  }

  foreach transition {0 40} {
    set_input_transition $transition [all_inputs]
    dict for {group ports} [dict get $groups $direction] {
      foreach edge {rise fall} {
        if {$direction eq "input"} {
          write_checks $table $group $ports $edge $transition
        } else {
          write_delays $table $group $ports $edge $transition
        }
      }
    }
  }
}
close $table
