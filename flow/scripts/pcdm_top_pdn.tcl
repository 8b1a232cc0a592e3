# Top power grid: M1 and M2 rails in the strip, M5 to M7 straps, and an M8
# and M9 mesh that drops to the partitions' M6 pins through M7

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
# M8 and M9 at twice the density of M7, because the thin M9 (0.4 ohm a
# square) spreads each bump's current: at a 21.6 um pitch the top dropped
# 2.4% against its 2% share
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants 45 nm between V6 cuts and 114 nm between V8 cuts
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 pins are reached from the M7 straps above them
define_pdn_grid -name partition -macro -cells pcdm_matcher -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM supply pins are M4 bars, reached from the M5 straps that cross them
define_pdn_grid -name sram -macro -cells fakeram7_128x64 -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
