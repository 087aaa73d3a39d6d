# Endpoints without a check in one mode, with the kit's cells
#
# Reads a level's final database with the SPEF of one corner (CORNERS=ss or ff, one corner a session) and one SDC,
# as the flow's own sessions and the hand-off views read them: the platform's Liberty files as the kit ships them.
# It writes the endpoints that OpenSTA leaves without a check to UNTIMED_OUT, one a line. With UNTIMED_LIST, a file
# of endpoints that an earlier session wrote, it also gives the worst setup (at SS) or hold (at FF) slack of those
# endpoints and the path to the worst one.
#
# Environment: LEVEL, CORNERS, UNTIMED_SDC, UNTIMED_SPEF, UNTIMED_OUT, optional UNTIMED_LIST and TILE_VIEW_DIR.
# Used for run record 39; it judges nothing.

source flow/scripts/load.tcl
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "report_untimed: one corner a session, not $corners"
}
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl
read_spef -corner $corner $::env(UNTIMED_SPEF)
set ::clock_tree_built 1
read_sdc $::env(UNTIMED_SDC)

# List the endpoints without a check
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set untimed {}
set header ""
foreach line [split $report \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {unconstrained endpoint} $line]} {
    set header $line
    continue
  }
  lappend untimed $line
}
if {$header eq "" && [llength $untimed] > 0} {
  error "report_untimed: unparsed lines in check_setup: [lrange $untimed 0 2]"
}
set out [open $::env(UNTIMED_OUT) w]
foreach pin $untimed {
  puts $out $pin
}
close $out
puts "untimed $level $corner: [llength $untimed] endpoints without a check, written to $::env(UNTIMED_OUT)"

# Worst slack of the endpoints of an earlier list
if {[info exists ::env(UNTIMED_LIST)]} {
  set listed {}
  set missing 0
  set file [open $::env(UNTIMED_LIST)]
  foreach name [split [string trim [read $file]] \n] {
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      incr missing
    } else {
      lappend listed $pin
    }
  }
  close $file
  if {$missing > 0} {
    error "report_untimed: $missing listed endpoints not found"
  }
  set delay [expr {$corner eq "ff" ? "min" : "max"}]
  set check [expr {$corner eq "ff" ? "hold" : "setup"}]
  set worst ""
  set worst_path ""
  set still 0
  foreach pin $listed {
    set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      incr still
      continue
    }
    set slack [[lindex $paths 0] slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path $pin
    }
  }
  puts "untimed $level $corner: [llength $listed] listed endpoints, $still still without a $check path"
  if {$worst ne ""} {
    puts [format "untimed %s %s: worst %s slack of the listed endpoints %.1f ps at %s" $level $corner $check \
      [sta::time_sta_ui $worst] [get_full_name $worst_path]]
    report_checks -to $worst_path -path_delay $delay -fields {slew cap fanout} -digits 1
  }
}
