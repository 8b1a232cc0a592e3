# Partition views for the top: abstract LEF, and Liberty for this session's
# corner from the final routed database (after the ECO) and its extracted
# parasitics

set final [file rootname $::env(FINAL_ODB)]
read_db $final.odb
source flow/scripts/load.tcl
set ::clock_tree_built 1

# write_timing_model counts an input's driving cell into every arc from it,
# the clock port's too, so the views are written without one. The
# partition's SDC leaves it out in view sessions, the top's sets it always.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
set_propagated_clock [all_clocks]
read_spef $final.spef

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set views $::env(RESULTS_DIR)/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views $::env(VIEWS_DIR)
}

# Input slew budget at the partition's data pins, in ps. The view's setup and
# hold constraints are single values, taken at the slew that the pin is given
# here. Written at no slew, the slow view hid the delay that a slow edge adds
# inside: R23's scan_in[0] passed at the top by 29.4 ps with 141 ps at the
# pin and missed by 34.5 ps in flat timing. The slow view, which decides
# setup, is now written at the budget; the typical and fast views stay at no
# slew, which is the worse case for hold. Every view gives the data pins the
# budget as their limit, so that the top's repair and sign-off keep to it.
set input_slew_budget 150
set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
if {$corner eq "slow"} {
  set_input_transition $input_slew_budget [get_ports $data_inputs]
}
set lib $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib

# The top balances its registers to the partition's clock latency
if {$corner eq "slow"} {
  set file [open $views/${design}_latency.txt w]
  puts $file [format %.1f [mean_clock_arrival clk]]
  close $file
}

# write_timing_model sets the SDC's derates aside, and the top derates no
# check arc, so the view's setup and hold values held the clock and data
# paths inside at nominal delay. R28's u_matcher0/q_data[29] read +10.3 ps
# of hold at the top through the fast view and -2.7 ps in flat timing, 14.7
# ps of that from the missing derates. Each value is taken again below with
# the derates in force, the same way as the tool takes it: the widest of
# capture clock latency less data delay plus the register's own margin
# (data less clock plus margin for setup). The tool's own values must come
# out again once the derates are removed, or the script stops.
proc check_margins {ports} {
  set margins [dict create]
  foreach port $ports {
    foreach rf {rise fall} {
      foreach {check side} {hold min setup max} {
        # Every endpoint, since the widest margin need not be the worst
        # slack where a port reaches several registers (the top's APB)
        foreach end [find_timing_paths -path_delay $side -${rf}_from [get_ports $port] \
          -group_path_count 100000 -endpoint_path_count 1] {
          if {(![$end is_check] && ![$end is_gated_clock]) || [$end target_clk] eq "NULL"} {
            continue
          }
          set clock [sta::time_sta_ui [$end target_clk_delay]]
          set data [sta::time_sta_ui [$end data_arrival_time]]
          set own [sta::time_sta_ui [$end margin]]
          set margin [expr {$check eq "hold" ? $clock - $data + $own : $data - $clock + $own}]
          # The view relates each check to its clock's port, which bears the
          # clock's name at both levels
          set key [list $port $check $rf [get_name [$end target_clk]]]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
            dict set margins $key $margin
          }
        }
      }
    }
  }
  return $margins
}

# Clock to output, earliest or latest arrival at each output
proc output_arrivals {side} {
  set arrivals [dict create]
  foreach port [all_outputs] {
    foreach rf {rise fall} {
      foreach end [find_timing_paths -path_delay $side -${rf}_to $port] {
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set key [list [get_full_name $port] $rf]
        if {![dict exists $arrivals $key]} {
          dict set arrivals $key $arrival
        } elseif {$side eq "min"} {
          dict set arrivals $key [expr {min($arrival, [dict get $arrivals $key])}]
        } else {
          dict set arrivals $key [expr {max($arrival, [dict get $arrivals $key])}]
        }
      }
    }
  }
  return $arrivals
}

# Data counts from the edge of the clock that captures it, as in the tool's
# own search. The top's APB inputs and its pclk scan input belong to pclk,
# whose input delays the sign-off helper does not let another clock's
# replace. A port that reaches no register check keeps its delay: the view
# has no check value of it to take again.
proc capture_clock {port} {
  foreach end [find_timing_paths -path_delay max -from [get_ports $port]] {
    if {[$end is_check] && [$end target_clk] ne "NULL"} {
      return [get_name [$end target_clk]]
    }
  }
  return ""
}
set inputs_by_clock [dict create]
foreach port $data_inputs {
  dict lappend inputs_by_clock [capture_clock $port] $port
}
unset_input_delay [get_ports $data_inputs]
dict for {clock ports} $inputs_by_clock {
  if {$clock eq ""} {
    puts "View $corner: [llength $ports] data inputs reach no register check"
    continue
  }
  set_input_delay 0 -clock $clock [get_ports $ports]
  puts "View $corner: [llength $ports] data inputs count from $clock"
}
set derated [check_margins $data_inputs]
unset_timing_derate
set nominal [check_margins $data_inputs]

# The tool writes each output's latest arrival. The typical and fast views
# decide hold at the top, which derates the arc itself, so their outputs are
# moved to the earliest nominal arrival: R28's u_matcher2/ob_data[52] read
# 8.4 ps more hold at the top than flat. The slow view keeps the latest.
set shift [dict create]
if {$corner ne "slow"} {
  set earliest [output_arrivals min]
  set latest [output_arrivals max]
  dict for {key arrival} $earliest {
    if {[dict exists $latest $key]} {
      dict set shift $key [expr {$arrival - [dict get $latest $key]}]
    }
  }
}

# Written view: input limits, derated checks and shifted outputs
set file [open $lib]
set lines [split [read $file] "\n"]
close $file
# Checks are taken again against the core clock only, at the inputs that
# reach a register check of it. The top's APB inputs, whose checks the tool
# relates to pclk, have 4 ns budgets at 100 MHz; there the tool's own search
# gave other values than the one above (apb_penable hold: 29.2 ps against
# -86.2 ps at the fast corner, R36's top). The top's resets reach only
# their synchronizers under a maximum delay, which is no register check.
# Those checks stay as the tool wrote them, at nominal delay.
set retaken_clocks {clk}
set retaken_ports [dict create]
foreach clock $retaken_clocks {
  if {[dict exists $inputs_by_clock $clock]} {
    foreach port [dict get $inputs_by_clock $clock] {
      dict set retaken_ports $port 1
    }
  }
}
set kept 0
set pin ""
set type ""
set related ""
set value_rf ""
set limited 0
set replaced 0
set shifted 0
set apart 0.0
set out {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*timing_type : (\w+);} $line -> type
  regexp {^\s*related_pin : "([^"]+)";} $line -> related
  # A bus group's own direction line is not a pin's; supply pins are not
  # in the list
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  }
  if {[regexp {^\s*(rise|fall)_constraint\(} $line -> rf] && $type in {hold_rising setup_rising}} {
    set value_rf $rf
    set check [expr {$type eq "hold_rising" ? "hold" : "setup"}]
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> rf] && $type eq "rising_edge"} {
    set value_rf $rf
    set check output
  }
  if {$value_rf ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values]} {
    if {$check eq "output"} {
      set key [list $pin $value_rf]
      if {[dict exists $shift $key]} {
        set delta [dict get $shift $key]
        set values [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $delta}]}] ,]
        set line "${indent}values(\"$values\");"
        incr shifted
      }
    } elseif {$related ni $retaken_clocks || ![dict exists $retaken_ports $pin]} {
      incr kept
    } else {
      set key [list $pin $check $value_rf $related]
      if {![dict exists $derated $key] || ![dict exists $nominal $key]} {
        error "no $check path from $pin ($value_rf) to $related for the view's check"
      }
      set apart [expr {max($apart, abs([dict get $nominal $key] - $values))}]
      if {abs([dict get $nominal $key] - $values) > 0.5} {
        error [format "%s %s %s %s: %.2f ps against the tool's %.2f ps" $pin $check $value_rf $related \
          [dict get $nominal $key] $values]
      }
      set line [format {%svalues("%.5f");} $indent [dict get $derated $key]]
      incr replaced
    }
    set value_rf ""
  }
  lappend out $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin in $data_inputs} {
    lappend out "${indent}max_transition : $input_slew_budget;"
    incr limited
  }
}
if {$limited != [llength $data_inputs]} {
  error "limited $limited input pins of the view, expected [llength $data_inputs]"
}
set file [open $lib w]
puts -nonewline $file [join $out "\n"]
close $file
puts [format "View %s: %d check values derated (the tool's own within %.3f ps), %d output tables moved to the earliest arrival" \
  $corner $replaced $apart $shifted]
puts "View $corner: $kept check values kept at the tool's nominal delay (other clocks than [join $retaken_clocks {, }], or no register check)"
puts "View $corner: $limited data inputs limited to $input_slew_budget ps"

# The abstract obstructs every occupied layer over the whole outline. Areas
# that the level leaves to the chip are cut out of it again: a routing
# obstruction of the database on its own layer, and a hard placement
# blockage on the layers that only cells occupy. At the top that opens the
# keep-out on M1 to M5 and the implant layers.
proc box_microns {box dbu} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# The parts of RECT outside HOLE, as up to four rectangles
proc rect_minus {rect hole} {
  lassign $rect x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
    return [list $rect]
  }
  set parts {}
  if {$hy1 > $y1} { lappend parts [list $x1 $y1 $x2 $hy1] }
  if {$hy2 < $y2} { lappend parts [list $x1 $hy2 $x2 $y2] }
  set low [expr {max($y1, $hy1)}]
  set high [expr {min($y2, $hy2)}]
  if {$hx1 > $x1} { lappend parts [list $x1 $low $hx1 $high] }
  if {$hx2 < $x2} { lappend parts [list $hx2 $low $x2 $high] }
  return $parts
}

proc open_chip_areas {lef} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set holes [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL"} {
      dict lappend holes [[$box getTechLayer] getName] [box_microns $box $dbu]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} {
          dict lappend holes [$layer getName] [box_microns [$blockage getBBox] $dbu]
        }
      }
    }
  }
  if {[dict size $holes] == 0} {
    return
  }
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set layer ""
  set in_obstructions 0
  set out {}
  set opened 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    }
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {!$in_obstructions || ![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]
        || ![dict exists $holes $layer]} {
      lappend out $line
      continue
    }
    set parts [list [list $x1 $y1 $x2 $y2]]
    foreach hole [dict get $holes $layer] {
      set cut {}
      foreach part $parts {
        lappend cut {*}[rect_minus $part $hole]
      }
      set parts $cut
    }
    foreach part $parts {
      lappend out "${indent}RECT  [join [lmap value $part {regsub {\.?0+$} [format %.4f $value] {}}]] ;"
    }
    incr opened
  }
  set file [open $lef w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "View: $opened obstructions of the abstract opened over [join [dict keys $holes]]"
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  open_chip_areas $views/$design.lef
}
