# Tile timing with the crossings of the top's M6

set corner $::env(COUPLING_CORNER)
set label $::env(COUPLING_LABEL)
set tag "coupling $corner $label"
set failures {}
set missed_text "checks missed"
set passed_text "pass"
source tests/check_report.tcl

# Check the inputs
foreach name {COUPLING_NETLIST COUPLING_EARLY_SPEF COUPLING_LATE_SPEF COUPLING_SDC} {
  if {![file exists $::env($name)]} {
    fail "$::env($name) missing"
  }
}
foreach file $::env(COUPLING_LIBERTY) {
  if {![file exists $file]} {
    fail "$file missing"
  }
}
if {[llength $failures] > 0} {
  finish
}

# Read the tile
suppress_msg 1212
foreach file $::env(COUPLING_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(COUPLING_NETLIST)
if {[catch {link_design -no_black_boxes rems_tile} linked] || $linked != 1} {
  fail "$::env(COUPLING_NETLIST) does not link"
  finish
}

# Read the early and the late parasitics
# Late paths (setup data, hold capture clock) see the added capacitance, early paths the SPEF as extracted.
puts "$tag: early $::env(COUPLING_EARLY_SPEF), late $::env(COUPLING_LATE_SPEF)"
read_spef -min $::env(COUPLING_EARLY_SPEF)
read_spef -max $::env(COUPLING_LATE_SPEF)
source tests/annotation.tcl
check_annotation

# Read the constraints with the tree built
set ::clock_tree_built 1
if {[catch {source $::env(COUPLING_SDC)} message]} {
  fail "$::env(COUPLING_SDC): $message"
  finish
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Time the paths inside the tile and at its ports
foreach delay {max min} check {setup hold} {
  set worst_of [dict create]
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $check path was found"
    continue
  }
  foreach path $paths {
    set slack [get_property $path slack]
    set from_port [[get_property $path startpoint] is_top_level_port]
    set to_port [[get_property $path endpoint] is_top_level_port]
    set kind [expr {$from_port ? "from an input" : ($to_port ? "to an output" : "inside")}]
    if {![dict exists $worst_of $kind] || $slack < [lindex [dict get $worst_of $kind] 0]} {
      dict set worst_of $kind [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  foreach kind {inside "from an input" "to an output"} {
    if {![dict exists $worst_of $kind]} continue
    lassign [dict get $worst_of $kind] slack start end
    puts [format "%s: %s %s: %.1f ps, from %s to %s" $tag $check $kind $slack $start $end]
  }
  set worst [worst_slack -$delay]
  puts [format "%s: %s WNS %.1f ps" $tag $check $worst]
  if {$worst < 0} {
    fail [format "%s slack %.1f ps" $check $worst]
  }
}
finish
