# Matcher partition constraints (ps, fF)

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

# Test controls, held by mode
set test_ports [get_ports {scan_en test_mode}]
if {$mode eq "shift"} {
  # Shift mode: every flop shifts and every clock gate is open
  set_case_analysis 1 $test_ports
} elseif {$mode eq "func"} {
  # Functional mode: scan and the gate override are off
  set_case_analysis 0 $test_ports
}

# Drivers and loads. The timing views are written without a driving cell,
# because write_timing_model would add the clock driver to every arc.
set inputs [all_inputs]
if {![info exists ::env(VIEW_CORNER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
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

# Partition ports
# Every port is registered inside the partition and the top registers its
# end too, so each side of a crossing gets half a cycle less the wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$period / 2}]
set port_inputs [get_ports {rst_n q_valid q_data* q_sob q_cb* cb_valid cb_addr* cb_data* ob_rd scan_in*}]
if {$mode ni {func shift}} {
  # The flow's hold repair runs with the test controls free, so that shift
  # paths are repaired too
  set port_inputs [concat $port_inputs $test_ports]
}
set port_outputs [all_outputs]
set_input_delay {*}$outside -max $budget $port_inputs
set_input_delay {*}$outside -min 0 $port_inputs
set_output_delay {*}$outside -max $budget $port_outputs
set_output_delay {*}$outside -min 0 $port_outputs
