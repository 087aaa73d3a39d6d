# Fill and final database

source flow/scripts/load.tcl
set ::clock_tree_built 1
read_stage $::env(SOURCE_STAGE)

# Fill every gap in the rows
# The filler placer fills a gap only with cells of its neighbours' implant, so SLVT cells need SLVT fillers.
filler_placement [concat $fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
global_connect
check_placement -verbose

# Write the database and the DEF for the GDS
write_stage final
