# Extract a routed stage into its SPEF, in a session of its own
# Extraction rewrites every wire of the session's database and drops the detailed router's patch rectangles (the
# minimum-area patches): run record 25's top lost them all this way, and the sign-off's routing and DRC checks
# failed on 20,441 markers. On the routed top of run record 24's attempt 5, the DEF held 36,607 RECT lines
# before an extraction and 15 after it. A stage that writes its database therefore reads the SPEF that this
# session writes, and never extracts before it has written.

source flow/scripts/load.tcl
set stage $::env(STAGE)
puts "Reading $build_dir/$stage.odb"
read_db $build_dir/$stage.odb
source $platform_dir/setRC.tcl
extract_routed_parasitics $stage
puts "extract $stage: wrote $build_dir/$stage.spef"
