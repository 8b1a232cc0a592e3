# Clock pins over the slew target at the typical corner, where sign-off
# judges clock slew, and the cells that drive them. Runs in a session of its
# own with only the typical corner loaded; the ECO upsizes the drivers.

read_db $::env(RESULTS_DIR)/6_final.odb
source flow/scripts/load.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set target $::env(CLOCK_SLEW_TARGET)
set drivers [dict create]
set pins [open $::env(RESULTS_DIR)/clock_slew_pins.txt w]
foreach pin [get_pins -hierarchical * -filter "direction==input && is_clock==1"] {
  set slew [get_property $pin slew_max]
  if {$slew <= $target} {
    continue
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    set inst [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $drivers $inst] || [dict get $drivers $inst] < $slew} {
      dict set drivers $inst $slew
    }
  }
  puts [format "Clock slew %.1f ps at %s" $slew [get_full_name $pin]]
  puts $pins [format "%s %.1f" [get_full_name $pin] $slew]
}
close $pins

set file [open $::env(RESULTS_DIR)/clock_slew_drivers.txt w]
dict for {inst slew} $drivers {
  puts $file [format "%s %.1f" $inst $slew]
}
close $file
puts "Clock slew: [dict size $drivers] drivers of pins over $target ps at the typical corner"
