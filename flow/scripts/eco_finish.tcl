# Fill, the ECO's database and netlist, extraction and reports
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $results/7_eco.odb
write_def $results/7_eco.def
write_verilog $results/7_eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/7_eco.spef
}
report_stage 7_eco
