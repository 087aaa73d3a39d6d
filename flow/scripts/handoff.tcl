# Hand-off netlist and constraints

source flow/scripts/load.tcl
set build_dir $::env(STAGE_DIR)
set out_dir $::env(HANDOFF_DIR)
set mode $::env(MODE)

# Read the final database with its extracted parasitics and the constraints of one mode
# With the tree built, the SDC counts every port delay from the register whose clock arrives nearest the mean.
set ::clock_tree_built 1
read_stage final flow/constraints/${level}_$mode.sdc extracted

# Record the timing figures, which the netlist, SPEF and SDC handed over must give again
source flow/scripts/handoff_figures.tcl
set figures [handoff_figures]
puts "Timing figures of $mode: $figures"
set out [open $build_dir/${level}_$mode.figures w]
puts $out $figures
close $out

# Write the constraints as read
# The port delays come out relative to the chosen register's clock pin, so the file needs no helper to be read.
puts "Writing $out_dir/${level}_$mode.sdc"
write_sdc -no_timestamp $out_dir/${level}_$mode.sdc
if {$mode ne "func"} {
  exit
}

# List the cells without signal pins
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach term [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $master
  }
}
puts "Physical-only cells left out of the netlists: $physical"

# Write the netlists, with and without supplies
puts "Writing $out_dir/$level.v and $out_dir/$level.pg.v"
write_verilog -remove_cells $physical $out_dir/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $out_dir/$level.pg.v
