# Compare the patch rectangles of two routed DEFs, as the ECO stage does after its route
# BEFORE and AFTER name the DEFs; every clock net of BEFORE counts as held. Used by make eco-patch-fault.

source flow/scripts/eco_route.tcl
set eco_held_names {}
set file [open $::env(BEFORE)]
set in_nets 0
while {[gets $file line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$in_nets} {
    if {[regexp {^\s*- (\S+)} $line - name]} {
      set current $name
    }
    if {[string match "*+ USE CLOCK*" $line]} {
      lappend eco_held_names $current
    }
  }
}
close $file
puts "check_patches: [llength $eco_held_names] clock nets in $::env(BEFORE)"
check_patches $::env(BEFORE) $::env(AFTER)
