# Floorplan: outline, macros, pins, taps and the power grid

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEF)] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
source flow/scripts/load.tcl
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)

# Synthesis buffers are removed, so that repair buffers by placement instead
remove_buffers
source flow/scripts/scan_swap.tcl

# Outline, tracks, macros, pins and blockages of the level
source $::env(FLOORPLAN_TCL)

# Macros must lie inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    error "macro $name is not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    set width [expr {min([$box xMax], [$near xMax]) - max([$box xMin], [$near xMin])}]
    set height [expr {min([$box yMax], [$near yMax]) - max([$box yMin], [$near yMin])}]
    if {$width > 0 && $height > 0} {
      error "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Taps, also at the ends of every row
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 2 -halo_width_y 2

# Power grid
source $::env(PDN_TCL)

# Every supply pin must be on its net, and every net's grid must reach
# the macros and its block pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RESULTS_DIR)/2_floorplan.odb
