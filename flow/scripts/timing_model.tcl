# Timing model at one corner

source flow/scripts/load.tcl

# Read the final database from another folder when one is named
# The extracted parasitics are written beside it.
if {[info exists ::env(STAGE_DIR)]} {
  set build_dir $::env(STAGE_DIR)
}

# Refuse a session of several corners
# With more than one corner loaded, the model of the fast corner gets the slow clock-to-output, which hides hold misses.
if {[llength $corners] != 1} {
  error "a timing model needs exactly one corner in CORNERS, not: $corners"
}

# Read the routed level with its extracted parasitics and the propagated clock
set ::clock_tree_built 1
read_stage final $build_dir/views/${level}_func.sdc extracted

# Write the model
set corner [lindex $corners 0]
set library $build_dir/views/${level}_$corner.lib
puts "Writing $library"
write_timing_model -library_name ${level}_$corner $library

# Measure what the derates add to each input check
# write_timing_model sets the OCV derates aside, and the top derates a macro's delays but not its check values, so
# an input's setup and hold checks came out 7 to 17 ps kinder than flat timing. Each check is raised by the slack
# that the derates take from the path between the pin and its register. Each input counts from the source of
# its own clock here, since the budget's reference register would move with the derates.
set inputs {}
foreach port [all_inputs] {
  set path [lindex [find_timing_paths -from $port] 0]
  if {$path eq "" || [get_name $port] eq "scan_en"} {
    continue
  }
  set clock [get_property $path startpoint_clock]
  unset_input_delay $port
  set_input_delay 0 -clock $clock $port
  lappend inputs $port
}

proc input_slacks {inputs} {
  set slacks [dict create]
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $delay -${edge}_from $port] 0]
        if {$path ne ""} {
          dict set slacks [get_name $port],$check,$edge [get_property $path slack]
        }
      }
    }
  }
  return $slacks
}
set derated [input_slacks $inputs]
unset_timing_derate
set plain [input_slacks $inputs]

# Raise the checks in the written model
# A check in the model with no measured path stops the stage.
set source [open $library]
set lines [split [read $source] "\n"]
close $source
set patched {}
set check ""
set raised 0
set least_setup 1e9
set most_setup -1e9
set least_hold 1e9
set most_hold -1e9
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
    set check [string map {_rising ""} $type]
    if {$check ni {setup hold}} {
      set check ""
    }
  } elseif {[regexp {(rise|fall)_constraint} $line -> edge]} {
  } elseif {$check ne "" && [string match *values* $line]} {
    if {![regexp {^(\s*values\(")([^"]*)("\);?\s*)$} $line -> head numbers tail]} {
      error "unread values of $pin's $check check in $library: $line"
    }
    set key $pin,$check,$edge
    if {![dict exists $derated $key] || ![dict exists $plain $key]} {
      error "no path from $pin for the $edge $check check in $library"
    }
    set delta [expr {[dict get $plain $key] - [dict get $derated $key]}]
    if {$delta < -0.01} {
      error "the derates gave $pin's $edge $check check $delta ps of slack"
    }
    set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $delta}]}] ", "]
    set line "$head$numbers$tail"
    incr raised
    if {$check eq "setup"} {
      set least_setup [expr {min($least_setup, $delta)}]
      set most_setup [expr {max($most_setup, $delta)}]
    } else {
      set least_hold [expr {min($least_hold, $delta)}]
      set most_hold [expr {max($most_hold, $delta)}]
    }
  }
  lappend patched $line
}
if {$raised == 0} {
  error "no input check found in $library"
}
set out [open $library w]
puts -nonewline $out [join $patched "\n"]
close $out
puts [format "Derated input checks at %s: %d values, setup +%.1f to +%.1f ps, hold +%.1f to +%.1f ps" \
  $corner $raised $least_setup $most_setup $least_hold $most_hold]
