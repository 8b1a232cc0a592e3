# Liberty by corner, threads and the constraints reader, shared by every stage

set_thread_count $::env(NUM_CORES)

# The kit's fast XOR and half-adder views carry arcs that the slow ones lack,
# and the SRAM's single view is read once for each corner
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

set corner_libs [dict create \
  slow [concat $::env(SLOW_LIBS) $::env(SRAM_LIB) [env_list BLOCK_SLOW_LIBS]] \
  typical [concat $::env(TYPICAL_LIBS) $::env(SRAM_LIB) [env_list BLOCK_TYPICAL_LIBS]] \
  fast [concat $::env(FAST_LIBS) $::env(SRAM_LIB) [env_list BLOCK_FAST_LIBS]]]

# A view session loads its own corner alone, every other stage slow and fast
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
} else {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# A warning while the SDC is read (most often a name that matches nothing)
# stops the flow, because the timer would go on without that constraint.
proc read_constraints {} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "reading $::env(SDC_FILE) failed: $message"
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR) } $log]
  if {$warnings > 0} {
    error "$::env(SDC_FILE) gave $warnings warnings"
  }
}

# Every endpoint must be constrained, and the timer must find no loop.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  if {[string trim $log] ne ""} {
    puts $log
    error "check_setup found problems"
  }
}
