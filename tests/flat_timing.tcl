# Flat timing of one corner and mode

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set tag "flat $corner $mode"
set report $::env(FLAT_REPORT)
set failures {}

set missed_text "checks missed"
set passed_text "pass"
source tests/check_report.tcl

# Check the inputs
foreach name {FLAT_TILE_NETLIST FLAT_TOP_NETLIST FLAT_TILE_SPEF FLAT_TOP_SPEF FLAT_SDC} {
  if {![file exists $::env($name)]} {
    fail "$::env($name) missing"
  }
}
foreach file $::env(FLAT_LIBERTY) {
  if {![file exists $file]} {
    fail "$file missing"
  }
}
if {[llength $failures] > 0} {
  finish
}

# Read the cells
suppress_msg 1212
puts "$tag: reading [llength $::env(FLAT_LIBERTY)] Liberty files"
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}

# Link the top with the tile's netlist
puts "$tag: linking $::env(FLAT_TOP_NETLIST) with $::env(FLAT_TILE_NETLIST)"
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design -no_black_boxes rems_trig} linked] || $linked != 1} {
  fail "the netlists do not link, see the warnings above"
  finish
}
set tiles [get_cells -quiet -filter "ref_name == rems_tile"]
set tile_names [lsort -dictionary [lmap tile $tiles {get_full_name $tile}]]
puts "$tag: [llength [get_cells -hierarchical *]] instances, tiles [join $tile_names {, }]"
if {[llength $tiles] != 12} {
  fail "found [llength $tiles] tile instances, expected 12"
  finish
}

# Read the parasitics, the top's first
# OpenSTA joins a net that crosses a tile's edge to the tile's part only when the top's SPEF is read first, and
# before any timing is updated.
puts "$tag: reading $::env(FLAT_TOP_SPEF)"
read_spef $::env(FLAT_TOP_SPEF)
foreach name $tile_names {
  puts "$tag: reading $::env(FLAT_TILE_SPEF) for $name"
  read_spef -path $name $::env(FLAT_TILE_SPEF)
}

# Check that every loaded net has parasitics
source tests/annotation.tcl
check_annotation

# Read the constraints with the tree built
# The SDC takes the port delays from the mean clock arrival at the registers, which needs propagated clocks.
puts "$tag: reading $::env(FLAT_SDC)"
set ::clock_tree_built 1
if {[catch {source $::env(FLAT_SDC)} message]} {
  fail "$::env(FLAT_SDC): $message"
  finish
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Check that every register is clocked
# Endpoints without a check (such as a synchronizer's first stage behind a tie cell) are counted, not judged, since
# each level's own sign-off judges its constraints.
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked [string trim [sta::redirect_string_end]]
if {$unclocked ne ""} {
  foreach line [lrange [split $unclocked \n] 0 9] {
    puts "$tag:   $line"
  }
  fail "registers without a clock"
} else {
  puts "$tag: every register is clocked"
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [lmap line [lrange [split [string trim [sta::redirect_string_end]] \n] 1 end] {string trim $line}]
puts "$tag: [llength $unconstrained] endpoints without a check[expr {[llength $unconstrained] ? ":" : ""}] [join [lrange $unconstrained 0 4] {, }]"

# Find the level of a pin: the tile that holds it, or the top
proc level_of {pin} {
  global tile_names
  set name [get_full_name $pin]
  foreach tile $tile_names {
    if {[string first $tile/ $name] == 0} {
      return $tile
    }
  }
  return top
}

# Check the clock reference of the port budgets
# The specification counts every port budget from a register of the top itself, as the top's sign-off does. A
# reference inside a tile would move the budgets by the tiles' share of the mean arrival.
set constraints [file rootname $report].sdc
write_sdc -no_timestamp $constraints
set stream [open $constraints]
set written [read $stream]
close $stream
set references [lsort -unique [lmap {match name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $written] {set name}]]
if {[llength $references] == 0} {
  fail "no port delay of $::env(FLAT_SDC) counts from a register"
}
foreach name $references {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "reference pin $name not found"
    continue
  }
  set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  puts [format "%s: port budgets of %s count from %s, clocked at %.1f ps" $tag \
    [join [lmap clock [get_property $pin clocks] {get_name $clock}] ", "] [get_full_name $pin] $latency]
  if {[level_of $pin] ne "top"} {
    fail "port budgets count from [get_full_name $pin], a register inside [level_of $pin]"
  }
}

# Time the design
set report_file [open $report w]
foreach delay {max min} check {setup hold} {
  puts "$tag: timing $check"
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
  set failing 0
  set worst_of [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr failing
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set from [level_of $start]
    set to [level_of $end]
    if {$from eq "top" && $to eq "top"} {
      set kind "inside the top"
    } elseif {$from eq $to} {
      set kind "inside a tile"
    } else {
      set kind "across a tile edge"
    }
    if {![dict exists $worst_of $kind] || $slack < [lindex [dict get $worst_of $kind] 0]} {
      dict set worst_of $kind [list $slack $start $end]
    }
  }
  puts [format "%s: %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints of %d" $tag $check $worst $total $failing [llength $paths]]
  if {[llength $paths] == 0} {
    fail "no $check path was found"
    continue
  }
  set found [tcl::mathfunc::min {*}[lmap {kind entry} $worst_of {lindex $entry 0}]]
  if {abs($found - $worst) > 0.05} {
    fail [format "the worst of the paths found, %.1f ps, is not the worst slack" $found]
  }
  if {$worst < 0} {
    fail [format "%s slack %.1f ps" $check $worst]
  }

  # Report the worst path of each kind
  foreach kind {"inside a tile" "across a tile edge" "inside the top"} {
    if {![dict exists $worst_of $kind]} {
      puts "$tag: $check $kind: no path"
      continue
    }
    lassign [dict get $worst_of $kind] slack start end
    puts [format "%s: %s %s: %.1f ps, from %s to %s" $tag $check $kind $slack [get_full_name $start] [get_full_name $end]]
    puts $report_file "$check, worst path $kind"
    sta::redirect_string_begin
    report_checks -from $start -to $end -path_delay $delay -fields {fanout cap slew input_pins} -digits 1
    puts $report_file [sta::redirect_string_end]
  }
}

# Measure the clock at every register of the hierarchy
# A register's latency is taken midway between its early and late arrival, so that the 5% derates cancel.
foreach clock [all_clocks] {
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    lappend latencies [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  if {[llength $latencies] > 0} {
    puts [format "%s: clock %s at %d registers: %.1f to %.1f ps, skew %.1f ps" $tag [get_name $clock] [llength $latencies] \
      [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
      [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
  }
}
sta::redirect_string_begin
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
puts $report_file [sta::redirect_string_end]
close $report_file
puts "$tag: paths in $report"

finish
