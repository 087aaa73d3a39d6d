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
puts "Writing $build_dir/views/${level}_$corner.lib"
write_timing_model -library_name ${level}_$corner $build_dir/views/${level}_$corner.lib
