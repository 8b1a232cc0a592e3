# Top-level constraints (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
set apb_period 10000
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test controls, held by mode
set test_ports [get_ports {scan_en test_mode}]
if {$mode eq "shift"} {
  # Shift mode: every flop shifts and every clock gate is open
  set_case_analysis 1 $test_ports
} elseif {$mode eq "func"} {
  # Functional mode: scan and the gate override are off
  set_case_analysis 0 $test_ports
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The flow repairs slew to 300 ps, inside Liberty's 320 ps limit at the slow
# corner, and on every pin, including the hardened partitions' and SRAMs'
# inputs, whose views carry no limit of their own
if {$mode eq "flow"} {
  set_max_transition 300 [current_design]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its arcs get a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

source /opt/signoff/sdc.tcl

# Framer bus, west edge
set core_outside [at_mean_arrival clk]
set framer_inputs [get_ports {in_data* in_valid}]
set_input_delay {*}$core_outside -max 400 $framer_inputs
set_input_delay {*}$core_outside -min 0 $framer_inputs
set_output_delay {*}$core_outside -max 400 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# FEC bus, east edge
set_input_delay {*}$core_outside -max 450 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set fec_outputs [get_ports {out_data* out_valid}]
set_output_delay {*}$core_outside -max 450 $fec_outputs
set_output_delay {*}$core_outside -min 0 $fec_outputs

# APB, north edge
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports, half a cycle each way; chain 8 is the pclk chain
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
if {$mode ni {func shift}} {
  # The flow's hold repair runs with the test controls free, so that shift
  # paths are repaired too
  set core_scan_inputs [concat $core_scan_inputs $test_ports]
}
set_input_delay {*}$core_outside -max [expr {$period / 2}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {$period / 2}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max [expr {$apb_period / 2}] [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max [expr {$apb_period / 2}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

# Resets
# Both resets are asserted asynchronously and reach only their own two-flop
# synchronizers, so the wire is bounded to one core cycle and has no hold
# check. The zero input delay only gives the timer a start for that bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Request, acknowledge and the core-in-reset level pass two-flop
# synchronizers. The request's payload is held until the acknowledge is
# seen, and the core's answer from the acknowledge until the core executes
# its next request, through a core reset too. Bounding every crossing to one
# core cycle keeps the held bits settled well before the synchronized level
# that qualifies them is seen; hold does not apply.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
