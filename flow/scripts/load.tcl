# Stage session setup

set level $::env(LEVEL)
set build_dir build/$level
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl

# Read the cell libraries
# The platform's own Liberty files warn about a timing group on an output port.
suppress_message STA 1212
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  foreach vt $vt_flavours {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_[string toupper $corner]_nldm_*.lib*] {
      read_liberty -corner $corner $file
    }
  }
}

# Read the timing views of hardened blocks
# A level's settings may name block_libraries, a Liberty file for each corner.
if {[info exists block_libraries]} {
  foreach corner $corners {
    read_liberty -corner $corner [dict get $block_libraries $corner]
  }
}

# Open the previous stage
# Once the clock tree is built (::clock_tree_built), the SDC counts the port delays from the registers' mean clock
# arrival, so the parasitics (placement, global_routing or extracted) are estimated first. OpenSTA can't replace
# such a delay later in the session, so the SDC is read only here.
proc read_stage {stage {sdc ""} {parasitics ""}} {
  global build_dir level platform_dir dont_use_cells clock_wire_layer max_fanout
  puts "Reading $build_dir/$stage.odb"
  read_db $build_dir/$stage.odb
  source $platform_dir/setRC.tcl
  if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  set_dont_use $dont_use_cells
  if {$parasitics eq "extracted"} {
    extract_routed_parasitics $stage
  } elseif {$parasitics ne ""} {
    estimate_parasitics -$parasitics
  }
  if {$sdc eq ""} {
    set sdc flow/constraints/${level}_func.sdc
  }
  read_sdc $sdc
  if {[info exists max_fanout]} {
    set_max_fanout $max_fanout [current_design]
  }
}

# Extract a routed stage
# The platform's rules hold one RC corner, so each timing corner reads the same SPEF.
proc extract_routed_parasitics {stage} {
  global build_dir platform_dir corners

  # Give the cuts the resistance of the platform's RC settings
  # The technology LEF states none, and without it extraction would take every via as a short.
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$stage.spef
  }
}

# Save this stage
proc write_stage {stage} {
  global build_dir
  puts "Writing $build_dir/$stage.odb"
  write_db $build_dir/$stage.odb

  # Record the stage's digest
  # The database file also holds the router's guides and its own ordering, so builds are compared by their DEF.
  write_def $build_dir/$stage.def
  set digest [lindex [exec sha256sum $build_dir/$stage.def] 0]
  puts "Stage digest $stage $digest"
  set out [open $build_dir/$stage.digest w]
  puts $out "$stage $digest"
  close $out
}
