source flow/common/libraries.tcl

set design $::env(DESIGN)
set handoff $::env(HANDOFF)
set mode $::env(MODE)

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $handoff/$design.sim.v
link_design $design

# PARASITICS
# Sign-off changes the SPEF's divider to | when the flat names hold a slash,
# so the reader takes the divider from the file.
foreach corner $::env(CORNERS) {
  set spef $handoff/${design}_$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# CONSTRAINTS
# A name that matches nothing is only a warning in OpenSTA, so any warning of
# the read fails.
utl::teeStringBegin
read_sdc $handoff/$design.$mode.sdc
set printed [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-[0-9]+\].*} $printed line]} {
  error "$design.$mode.sdc: $line"
}
if {![llength [all_clocks]]} {
  error "$design.$mode.sdc defines no clock"
}

# ANNOTATION AND SLACK
# The clock tree's dummy loads drive nets without a load, which the
# extraction leaves out, and so do the inputs that no register reads (the
# AXI address bits [1:0] and the reserved data bits), so only a driver with
# a load must be annotated. A name that is neither a pin nor a port counts
# as loaded.
proc driver_is_loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    if {[get_ports -quiet $name] eq ""} {
      return 1
    }
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    || [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
}

foreach corner $::env(CORNERS) {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set printed [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $printed -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $printed -> partial]} {
    error "report_parasitic_annotation printed no count"
  }
  set loaded {}
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} $printed] {
    if {[driver_is_loaded $name]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] || $partial} {
    error "$corner: [llength $loaded] loaded drivers without and $partial with partial parasitics: [lrange $loaded 0 4]"
  }
  set unloaded($corner) $unannotated
}
# The views must time the block as sign-off did, so a negative slack fails.
set missed {}
foreach corner $::env(CORNERS) {
  set setup [worst_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  puts [format "TIMING %s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    lappend missed $corner
  }
}
if {[llength $missed]} {
  error "$design $mode: negative slack at [join $missed {, }]"
}
puts "TIMING $mode: every loaded driver annotated at $::env(CORNERS), [llength [get_cells *]] instances,\
  $unloaded([lindex $::env(CORNERS) 0]) drivers without a load"
