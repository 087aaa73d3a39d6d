# Start parasitics of the functional ECO

# Extract release 1.4's final top in a session of its own
# Extraction drops the patch rectangles of the session's wires, so the ECO reads this SPEF and never extracts.
source flow/scripts/load.tcl
set build_dir build/rems_trig_eco
read_db $::env(ECO_START)
source $platform_dir/setRC.tcl
extract_routed_parasitics start
puts "eco extract: wrote $build_dir/start.spef"
