# Abstract view

source flow/scripts/load.tcl

# Read the final database from another folder when one is named
if {[info exists ::env(STAGE_DIR)]} {
  set build_dir $::env(STAGE_DIR)
}
read_stage final

# Write the abstract
# Every routing layer that the level uses is blocked over the whole outline, so the top routes only to the pins.
file mkdir $build_dir/views
puts "Writing $build_dir/views/$level.lef"
write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
