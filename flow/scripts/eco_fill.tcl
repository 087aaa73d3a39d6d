# Fill of the functional ECO

source flow/scripts/load.tcl
set build_dir build/rems_trig_eco
set ::clock_tree_built 1
read_stage eco
set block [ord::get_db_block]

# Fill every gap in the rows
# Where no new cell stands, the filler placer puts the start's fill cells back, which then take back their
# names, so that only the fill around the new cells differs from the start.
set fill_masters [concat $fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
filler_placement -prefix ECO_FILLER_ $fill_masters
set start_fill [dict create]
set file [open $build_dir/fillers.txt]
while {[gets $file line] >= 0} {
  lassign [split $line " "] name master x y orient
  dict set start_fill "$master $x $y $orient" $name
}
close $file
set kept 0
set added 0
foreach inst [$block getInsts] {
  if {![string match ECO_FILLER_* [$inst getName]]} {
    continue
  }
  set key "[[$inst getMaster] getName] [join [$inst getLocation] " "] [$inst getOrient]"
  if {[dict exists $start_fill $key]} {
    $inst rename [dict get $start_fill $key]
    incr kept
  } else {
    incr added
  }
}
puts "eco fill: $kept of [dict size $start_fill] start fill cells back in place, $added new ones"
global_connect
check_placement -verbose
write_stage final
