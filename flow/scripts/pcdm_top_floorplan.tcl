# Top level: partitions in a row along the south edge, top logic in a strip along the north edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Outline from the partition's abstract, the channels and the strip
set partitions {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    pcdm_matcher {
      lappend partitions [$inst getName]
    }
    fakeram7_128x64 {
      lappend banks [$inst getName]
    }
  }
}
set partitions [lsort $partitions]
set banks [lsort $banks]
if {[llength $partitions] != 4} {
  error "expected four partitions, found '$partitions'"
}
set master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]
set channel $::env(CHANNEL_WIDTH)
set margin $::env(CORE_MARGIN)
set core_width [expr {[snap [expr {4 * $partition_width + 3 * $channel}] 0.54] + 0.54}]
set core_height [expr {[snap [expr {$partition_height + $::env(STRIP_HEIGHT)}] 0.54] + 0.54}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)
puts [format "Outline: die %.2f x %.2f um (%.2f:1), core %.2f x %.2f um, partitions %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $partition_width $partition_height]

# Partitions
# Flush with the core's south edge, west to east in instance order, with
# plain channels between them. The buses reach the partitions from the strip
# above, so no wire crosses the row.
set x $margin
foreach name $partitions {
  place_macro -macro_name $name -location [list [snap $x 0.054] $margin] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $partition_width + $channel}]
}

# Codebook store
# Both banks sit at the top of the strip in its west third, back to back,
# the even bank with its pins facing west to the loader and APB block, the
# odd one facing east.
if {[llength $banks] != 2} {
  error "expected two codebook store banks, found '$banks'"
}
set sram_width 16.72
set sram_height 21.6
set core_top [expr {$margin + $core_height}]
set store_y [snap [expr {$core_top - $sram_height}] 0.048]
set store_x [snap [expr {$margin + $core_width / 6.0 - $sram_width}] 0.054]
place_macro -macro_name [lindex $banks 0] -location [list $store_x $store_y] -orientation R0
place_macro -macro_name [lindex $banks 1] -location [list [expr {$store_x + $sram_width}] $store_y] -orientation MY
foreach name $banks {
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep-out at the north-east corner: no cells, and no wires on M1 to M5
set keepout $::env(KEEPOUT_SIZE)
set left [expr {round(($die_width - $keepout) * $dbu)}]
set bottom [expr {round(($die_height - $keepout) * $dbu)}]
set right [expr {round($die_width * $dbu)}]
set top [expr {round($die_height * $dbu)}]
odb::dbBlockage_create $block $left $bottom $right $top
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $left $bottom $right $top
}

# Rows only in the strip, and cut short where they reach the keep-out, so
# that no tap or rail is left in a channel or under the keep-out
set row_top [expr {round(($margin + $partition_height) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_top} {
    odb::dbRow_destroy $row
  } elseif {[$box yMax] > $bottom} {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set sites [expr {($left - $x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  }
}

# Pins
# The framer bus enters at the west end of the strip and the FEC bus leaves
# on the east edge below the keep-out. APB is on the north edge in the west
# third, the clock at the middle of the north edge with reset and test.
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

set framer [ports_matching {in_*}]
set fec [ports_matching {out_*}]
set apb [ports_matching {apb_* pclk presetn}]
set middle [ports_matching {rst_n scan_* test_mode}]
set grouped [concat $framer $fec $apb $middle clk]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
    error "port [$bterm getName] has no place on the outline"
  }
}

set strip_bottom [expr {$margin + $partition_height + 1.0}]
set_io_pin_constraint -pin_names $framer -region left:$strip_bottom-[expr {$die_height - 1.0}]
set_io_pin_constraint -pin_names $framer -group -order
set_io_pin_constraint -pin_names $fec -region right:$strip_bottom-[expr {$die_height - $keepout - 1.0}]
set_io_pin_constraint -pin_names $fec -group -order
set_io_pin_constraint -pin_names $apb -region top:[expr {0.05 * $die_width}]-[expr {0.30 * $die_width}]
set_io_pin_constraint -pin_names $apb -group -order
set_io_pin_constraint -pin_names $middle -region top:[expr {0.45 * $die_width}]-[expr {0.55 * $die_width}]
set_io_pin_constraint -pin_names $middle -group -order
place_pin -pin_name clk -layer $::env(PIN_LAYER) -location [list [snap [expr {$die_width / 2}] 0.048] $die_height] \
  -pin_size {0.024 0.084} -force_to_die_boundary
place_pins -hor_layers {M4 M6} -ver_layers $::env(PIN_LAYER) -min_distance 2 -min_distance_in_tracks
