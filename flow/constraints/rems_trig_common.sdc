# Rems-TRIG top, constraints of both modes

# Clock uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Mean clock arrivals
# Port budgets count from the top register nearest the mean clock arrival at the top's own registers. The flow
# and the sign-off read each tile as a macro, which at_mean_arrival leaves out. Flat timing reads the tiles as
# netlists, whose registers would pull the mean about 11 ps early, so there they are left out by name.
source /opt/signoff/sdc.tcl
proc top_mean_arrival {clock} {
  set tiles {}
  foreach tile [get_cells -quiet -filter "ref_name == rems_tile" *] {
    if {[get_property $tile is_hierarchical]} {
      lappend tiles "[get_full_name $tile]/"
    }
  }
  if {[llength $tiles] == 0} {
    return [at_mean_arrival $clock]
  }

  # Average the top's own registers at each corner
  lassign [::clock_arrival::measure $clock] name pins
  set own {}
  set times {}
  dict for {pin corners} $pins {
    set label [get_full_name $pin]
    set inside 0
    foreach prefix $tiles {
      if {[string equal -length [string length $prefix] $prefix $label]} {
        set inside 1
      }
    }
    if {$inside} continue
    dict set own $pin $label
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  if {[dict size $own] == 0} {
    return [list -clock $name]
  }
  set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]

  # Take the register whose rising arrival is nearest that mean at every corner
  set ranked {}
  dict for {pin label} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set offset 0
    dict for {corner time} [dict get $rising $name] {
      set offset [expr {max($offset, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $offset $label $pin]
  }
  if {[llength $ranked] == 0} {
    error "top_mean_arrival: $name reaches no top register upright"
  }
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  return [list -clock $name -reference_pin [lindex $nearest 2]]
}
set core_edge [top_mean_arrival clk]
set apb_edge [top_mean_arrival pclk]
set core_period [get_property [get_clocks clk] period]
set apb_period [get_property [get_clocks pclk] period]

# APB, south edge
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs

# Scan, south edge
# Chains 0 to 14 shift on clk and chain 15 on pclk.
set scan_core_inputs [get_ports scan_en]
set scan_core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend scan_core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -min 0 $scan_core_inputs
set_input_delay {*}$core_edge -max [expr {0.5 * $core_period}] $scan_core_inputs
set_output_delay {*}$core_edge -min 0 $scan_core_outputs
set_output_delay {*}$core_edge -max [expr {0.5 * $core_period}] $scan_core_outputs
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -max [expr {0.5 * $apb_period}] [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -max [expr {0.5 * $apb_period}] [get_ports {scan_out[15]}]

# Asynchronous resets
# rst_n and presetn may change at any time and enter two-flop synchronizers in their own domains.
# Bound each to one period of that domain to keep the wire to the first stage short, and drop the hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# APB to core crossing
# The request enters a two-flop synchronizer, and the address, data and direction are held until the
# acknowledge returns, so the core samples them at least two core edges after they settle. One core period
# bounds the request wire and the skew of the held words against it. Hold does not apply to a held word.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Held words of the APB to core crossing
# The held address, data and direction change on the pclk edge that raises the request, and nothing in the core
# takes them but the response and the register writes, which load on the access edge, or one edge later for
# the tap writes. The request's first synchronizer stage takes it on edge E1 at the earliest, its second stage
# on E1 + T, and the access edge is E1 + 2T. A held word that settles within 1.5 core periods of its pclk edge is therefore taken at
# least half a period before that edge, which covers the clock skew between the synchronizer and the
# capturing registers. The sign-off's crossing check finds that every load of these words is enabled from the
# request's synchronizer.
set_max_delay -ignore_clock_latency [expr {1.5 * $core_period}] \
  -from [get_cells {u_apb_bridge/held_*}] -to [get_clocks clk]

# Core to APB crossing
# The acknowledge and the core reset state enter two-flop synchronizers, and the response is held until the
# next access, so the APB side samples it at least two APB edges after it settles. One APB period bounds
# these paths. Hold does not apply to a held word.
set_max_delay -ignore_clock_latency $apb_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
