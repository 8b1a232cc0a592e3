# Matcher partition: portrait outline, SRAMs in the north corners, pins on the north edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Outline from the synthesized area, scan flops and SRAMs included, grown
# by what placement adds
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_area [expr {$area * $::env(AREA_GROWTH) * 100.0 / $::env(CORE_UTILIZATION)}]
set core_width [expr {[snap [expr {sqrt($core_area / $::env(CORE_ASPECT))}] 0.54] + 0.54}]
set core_height [expr {[snap [expr {$core_area / $core_width}] 0.54] + 0.54}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)
puts [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um, %.0f um2 of cells and SRAMs (%.1f%%)" \
  $die_width $die_height $core_width $core_height $area [expr {100.0 * $area / ($core_width * $core_height)}]]

# SRAMs
# The queue sits at the north-west corner, mirrored so that its pins face
# east into the core. The two output buffer banks are stacked at the
# north-east corner with their pins facing west. Origins are kept on the M4
# pitch (0.048 um), so every SRAM pin lies on an M4 track.
set queue {}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  if {[string match *queue* [$inst getName]]} {
    lappend queue [$inst getName]
  } else {
    lappend banks [$inst getName]
  }
}
set banks [lsort $banks]
if {[llength $queue] != 1 || [llength $banks] != 2} {
  error "expected one queue SRAM and two output buffer banks, found '$queue' and '$banks'"
}

set sram_width 16.72
set sram_height 21.6
set core_top [expr {$margin + $core_height}]
set core_right [expr {$margin + $core_width}]
set top_row [snap [expr {$core_top - $sram_height}] 0.048]
place_macro -macro_name $queue -location [list $margin $top_row] -orientation MY
set bank_x [snap [expr {$core_right - $sram_width}] 0.054]
place_macro -macro_name [lindex $banks 0] -location [list $bank_x $top_row] -orientation R0
# The lower bank stands 24 M4 tracks below the upper one. Abutted, the upper
# bank's lowest read-data pin had no legal M4 exit past the lower bank's edge
# (one spacing marker left in each of two routed runs).
set bank_gap 1.152
place_macro -macro_name [lindex $banks 1] -location [list $bank_x [expr {$top_row - $sram_height - $bank_gap}]] -orientation R0
foreach name [concat $queue $banks] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Pins
# All signal pins are on the north edge: queue writes in the west half,
# codebook, clock, reset and test in the middle, output buffer and status in
# the east half. Buses keep their bit order.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set west [ports_matching {q_*}]
set middle [ports_matching {cb_* rst_n scan_* test_mode}]
set east [ports_matching {ob_* st_*}]
set grouped [concat $west $middle $east clk]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
    error "port [$bterm getName] has no place on the north edge"
  }
}

set_io_pin_constraint -pin_names $west -region top:[expr {0.04 * $die_width}]-[expr {0.38 * $die_width}]
set_io_pin_constraint -pin_names $west -group -order
set_io_pin_constraint -pin_names $middle -region top:[expr {0.40 * $die_width}]-[expr {0.60 * $die_width}]
set_io_pin_constraint -pin_names $middle -group -order
set_io_pin_constraint -pin_names $east -region top:[expr {0.62 * $die_width}]-[expr {0.96 * $die_width}]
set_io_pin_constraint -pin_names $east -group -order
place_pin -pin_name clk -layer $::env(PIN_LAYER) -location [list [snap [expr {$die_width / 2}] 0.048] $die_height] \
  -pin_size {0.024 0.084} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYER) -min_distance 2 -min_distance_in_tracks
