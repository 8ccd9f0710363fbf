source flow/common/libraries.tcl
source flow/common/checks.tcl

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set tile [$block getName]
set views $::env(VIEWS)
set corner [lindex $::env(CORNERS) 0]

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc,
# and the top would then read hold about 25 ps better than flat timing does.
# The views are therefore written from a copy of the constraints whose
# drivers leave out the clock, and without the scan_en case analysis, so that
# one view serves both modes of the top.
set handle [open $::env(TILE_SDC)]
set text [read $handle]
close $handle
set kept {}
set drivers 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_case_analysis\s} $line]} continue
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr drivers [regsub {\[all_inputs\]} $line {[all_inputs -no_clocks]} line]
  }
  lappend kept $line
}
if {$drivers != 1} {
  error "$::env(TILE_SDC): expected one set_driving_cell on \[all_inputs\], found $drivers"
}
set sdc $views/${tile}_views.sdc
set handle [open $sdc w]
puts $handle [join $kept \n]
close $handle

# PARASITICS
# The SPEF goes in before the constraints, for their clock arrival, and
# again after them, for their loads.
set spef [file rootname $::env(STAGE_IN)].spef
read_spef $spef
set ::clock_tree_built 1
read_checked_sdc $sdc
read_spef $spef

# TIMING VIEW
# One corner per session, or every view would carry the slow clock-to-output.
# The view carries the derates of the constraints.
set library ${tile}_$corner
set liberty $views/$library.lib
source flow/common/derated_liberty.tcl

# ABSTRACT
if {$corner eq $::env(LEF_CORNER)} {
  write_abstract_lef -bloat_occupied_layers $views/$tile.lef
}

set handle [open $::env(REPORTS)/views_$corner.txt w]
puts $handle "stage views_$corner"
puts $handle "liberty $views/${tile}_$corner.lib"
puts $handle [format "clock_arrival %.1f ps" [mean_clock_arrival clk]]
close $handle
