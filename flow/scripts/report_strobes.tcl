# Strobe and local reset slacks of the top

source flow/scripts/load.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]

# Choose the parasitics
# Each stage has its own estimate as in the stage reports, and PARASITICS can name another one, so that the
# figures can be taken before the final database exists.
switch $stage {
  placed - cts {
    set parasitics placement
  }
  global_route {
    set parasitics global_routing
  }
  default {
    set parasitics extracted
  }
}
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
  set parasitics $::env(PARASITICS)
}
if {$parasitics ni {placement global_routing extracted}} {
  error "PARASITICS must be placement, global_routing or extracted, not '$parasitics'"
}
foreach corner {ss ff} {
  if {$corner ni $corners} {
    error "the strobe report needs the $corner corner, and CORNERS gives only: $corners"
  }
}

# Read the stage with its parasitics
if {$stage ni {floorplan pdn scan global_place placed}} {
  set ::clock_tree_built 1
}
read_stage $stage "" $parasitics
puts "Strobe report on $stage with $parasitics parasitics"

# Registers of each group: name, start registers, end registers or cells
# An empty end list takes every load. The names are those of the synthesized netlist, with the register's
# suffix from synthesis matched by a wildcard.
set groups {
  commit            {u_core_regs/commit$*}
                    {u_pattern_trigger/u_pattern_gate/gate u_pattern_trigger/pattern[*]$* u_pattern_trigger/mask[*]$*}
  disarm            {u_core_regs/disarm$*}
                    {u_pattern_trigger/armed$*}
  tap_write         {u_core_regs/tap_write[*]$*}
                    {u_lms_update/g_acc[*].u_acc_gate/gate u_lms_update/g_acc[*].value[*]$*}
  adapt_en_copy_in  {u_core_regs/adapt_en$*}
                    {u_lms_update/local_adapt_en$*}
  adapt_en_copy_out {u_lms_update/local_adapt_en$*}
                    {}
  step_copy_in      {u_core_regs/step[*]$*}
                    {u_lms_update/local_step[*]$*}
  step_copy_out     {u_lms_update/local_step[*]$*}
                    {}
  core_reset        {u_core_reset_sync/q$*}
                    {}
  trigger_reset_in  {u_core_reset_sync/q$*}
                    {u_pattern_trigger/local_rst$*}
  trigger_reset_out {u_pattern_trigger/local_rst$*}
                    {}
  lms_reset_in      {u_core_reset_sync/q$*}
                    {u_lms_update/local_rst$*}
  lms_reset_out     {u_lms_update/local_rst$*}
                    {}
}

# Find every named register before timing
# A name that matches nothing stops the report, since the group would otherwise time a smaller set.
set missing {}
set found [dict create]
foreach {group from to} $groups {
  foreach pattern [concat $from $to] {
    if {[dict exists $found $pattern]} continue
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      lappend missing "$pattern (group $group)"
      continue
    }
    dict set found $pattern $cells
  }
}
if {[llength $missing] > 0} {
  error "no cell of the $stage database matches: [join $missing {, }]"
}

proc group_cells {patterns} {
  global found
  set cells {}
  foreach pattern $patterns {
    lappend cells {*}[dict get $found $pattern]
  }
  return $cells
}

# Take the worst path of a group at one corner
# Paths that end at a scan input are left out. The functional mode holds scan_en low, so such a path is a shift
# path to the next register of the chain and no load of the strobe, and it would give every group a hold slack
# of its own chain link. A later search frees these paths, so only the slack and the path's ends are kept.
proc worst_path {group from to delay corner} {
  set options [list -from [group_cells $from] -path_delay $delay -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $to] > 0} {
    lappend options -to [group_cells $to]
  }
  set worst {}
  foreach path [find_timing_paths {*}$options] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint lib_pin_name] eq "SI"} continue
    set slack [get_property $path slack]
    set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    set end [get_full_name $endpoint]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      error "strobe $group: unreadable $delay slack '$slack' at $corner on the path from $start to $end"
    }
    if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $end]
    }
  }
  if {[llength $worst] == 0} {
    error "strobe $group: no $delay path at $corner from $from to [expr {[llength $to] ? $to : {any load}}]"
  }
  return $worst
}

# Time each group
set reports {}
foreach {group from to} $groups {
  lassign [worst_path $group $from $to max ss] setup setup_start setup_end
  lassign [worst_path $group $from $to min ff] hold hold_start hold_end
  puts [format "strobe %s: setup %.1f ps at ss, hold %.1f ps at ff, from %s to %s" \
    $group $setup $hold $setup_start $setup_end]
  lappend reports $group $setup_start $setup_end $hold_start $hold_end
}

# Report the worst paths
foreach {group setup_start setup_end hold_start hold_end} $reports {
  puts "\nGroup $group, setup at ss"
  report_checks -from [get_cells $setup_start] -to [get_pins $setup_end] -path_delay max -corner ss \
    -fields {fanout cap slew} -digits 1
  puts "\nGroup $group, hold at ff"
  report_checks -from [get_cells $hold_start] -to [get_pins $hold_end] -path_delay min -corner ff \
    -fields {fanout cap slew} -digits 1
}
puts "strobe report: [expr {[llength $groups] / 3}] groups timed on $stage with $parasitics parasitics"
