source flow/common/libraries.tcl
source flow/common/checks.tcl

read_db $::env(DATABASE)

set design [[ord::get_db_block] getName]
set corner [lindex $::env(CORNERS) 0]

# CONSTRAINTS
# write_timing_model would count the driving cell of every input, the clock
# port's too, into each arc, and the parent would then read hold about 25 ps
# better than flat timing gives. The constraints are therefore read without
# set_driving_cell, and without the scan_en case analysis, so that one view
# serves both modes.
set handle [open $::env(SDC)]
set text [read $handle]
close $handle
set kept {}
foreach line [split $text \n] {
  if {[regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} continue
  lappend kept $line
}
set sdc $::env(WORK)/${design}_$corner.views.sdc
set handle [open $sdc w]
puts $handle [join $kept \n]
close $handle

# The view's own session also leaves out the port delays. Its timing puts
# every port at the ideal clock edge, and OpenSTA can neither replace nor
# unset the top's port delays, which count from a -reference_pin.
set own_sdc $::env(WORK)/${design}_$corner.liberty.sdc
set handle [open $own_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $kept {^\s*(set_input_delay|set_output_delay)\M}] \n]
close $handle

# PARASITICS
# The flow's SPEF goes in before the constraints, for their clock arrival,
# and again after them, for their loads.
set spef [file rootname $::env(DATABASE)].spef
read_spef $spef
set ::clock_tree_built 1
read_checked_sdc $own_sdc
read_spef $spef

# TIMING MODEL
set library ${design}_$corner
set liberty $::env(HANDOFF)/$library.lib
source flow/common/derated_liberty.tcl
puts "wrote $liberty from $spef"
