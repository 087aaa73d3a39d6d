# Tile, scan shift mode

# Core clock at the shift rate
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the scan flip-flops' scan enables high
# scan_en is high for the whole shift, so every scan flip-flop takes its scan input. The value is held on the
# flip-flops' SE pins and not on the port, because on a clock gate's SE pin it makes the condition of the
# ICGx1_ASAP7_75t_L falling arc, (ENA) + (!ENA * SE), true, which turns off the gate's rising arc in OpenSTA and
# leaves every register behind the gate unclocked. The clock gates' test enables keep no case value, so the
# gates pass the clock, and scan_en is timed from its port to them.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] \
  -filter "direction == input && lib_pin_name == SE"]
if {[llength $scan_enables] > 0} {
  # scan_en is 1 for the whole shift, as above. A netlist before scan insertion has no scan flip-flop, and none is held.
  set_case_analysis 1 $scan_enables
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets from the mean clock arrival
# Every tile input and output is registered next to its pin, so 60% of the period is left to the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.6 * $period}]
set scan_budget [expr {0.5 * $period}]

# Samples, reset and configuration
set_input_delay {*}$outside -max $port_budget [get_ports {rst smp_data* cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst smp_data* cfg_*}]

# Coefficients and LMS tap
set_input_delay {*}$outside -max $port_budget [get_ports {coef_taps* lms_tap*}]
set_input_delay {*}$outside -min 0 [get_ports {coef_taps* lms_tap*}]

# Neighbour values
set_input_delay {*}$outside -max $port_budget [get_ports nbr_ctle*]
set_input_delay {*}$outside -min 0 [get_ports nbr_ctle*]

# CTLE values out
set_output_delay {*}$outside -max $port_budget [get_ports ctle_out*]
set_output_delay {*}$outside -min 0 [get_ports ctle_out*]

# Symbols and correlation out
set_output_delay {*}$outside -max $port_budget [get_ports {sym_out* corr_out*}]
set_output_delay {*}$outside -min 0 [get_ports {sym_out* corr_out*}]

# Scan
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
