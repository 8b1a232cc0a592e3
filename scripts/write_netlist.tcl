# Netlist of a database, for the netlist checks, or with NETLIST_SUPPLY=1
# with the cells' supply pins
read_db $::env(IN_ODB)
if {[info exists ::env(NETLIST_SUPPLY)] && $::env(NETLIST_SUPPLY)} {
  write_verilog -include_pwr_gnd $::env(OUT_V)
} else {
  write_verilog $::env(OUT_V)
}
