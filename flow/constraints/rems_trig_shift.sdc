# Rems-TRIG top, scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]

# APB clock, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]

# Hold the scan flip-flops' scan enables high
# Every chain shifts, so every scan flip-flop takes its scan input. The value is held on the flip-flops' SE pins and
# not on the scan_en port, because on a clock gate's SE pin it makes the condition of the ICGx1_ASAP7_75t_L falling
# arc, (ENA) + (!ENA * SE), true, which turns off the gate's rising arc in OpenSTA and leaves every register behind
# the gate unclocked. The clock gates' test enables keep no case value, so the gates pass the clock, and
# scan_en is timed from its port to them.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] \
  -filter "direction == input && lib_pin_name == SE"]
if {[llength $scan_enables] > 0} {
  # scan_en is 1 for the whole shift, as above. A netlist before scan insertion has no scan flip-flop, and none is held.
  set_case_analysis 1 $scan_enables
}

source [file join [file dirname [info script]] rems_trig_common.sdc]

# Functional ports at 40% of the period
set core_inputs [get_ports {smp_data* smp_valid pass_in*}]
set core_outputs [get_ports {pass_out* sym_data* sym_valid trig_*}]
set_input_delay {*}$core_edge -min 0 $core_inputs
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_inputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_outputs
