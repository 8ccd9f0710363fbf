source flow/common/libraries.tcl

read_db $::env(TILE_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set views $::env(VIEWS)
set tile [$block getName]

# CONSTRAINTS
# write_timing_model would count the driving cell of each input, the clock
# port's too, into every arc, and the top would then read hold 20 to 25 ps
# too optimistic. The tile's SDC is therefore read without set_driving_cell.
# Its scan_en case analysis is dropped as well, so that one view serves both
# modes of the top.
set handle [open $::env(TILE_SDC)]
set text [read $handle]
close $handle
set kept {}
foreach line [split $text \n] {
  if {[regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} continue
  lappend kept $line
}
set sdc $views/${tile}_views.sdc
set handle [open $sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
# A routed tile takes the SPEF that its final stage wrote beside the
# database, so that its views time it as its final report does. A routed
# checkpoint without one is extracted, and a placed one estimated. A tile
# that is only floorplanned gives ideal wires, which serves the top's early
# stages.
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
set placed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set placed [$inst isPlaced]
  break
}
set spef [file rootname $::env(TILE_ODB)].spef
if {$routed && [file exists $spef]} {
  read_spef $spef
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} elseif {$placed} {
  estimate_parasitics -placement
}

# TIMING VIEW
# One corner per session, or every view would carry the slow clock-to-output.
# The view carries the tile's derates, early and late, so the top reads the
# tile as the tile's own timing does.
set corner [lindex $::env(CORNERS) 0]
set library ${tile}_$corner
set liberty $views/$library.lib
source flow/common/derated_liberty.tcl

# ABSTRACT AND STRAP COLUMNS
# The abstract is written with the slow view. The tile's M5 strap columns go
# beside it, so the top can line its own M5 straps up with them.
if {$corner eq $::env(LEF_CORNER)} {
  write_abstract_lef -bloat_occupied_layers $views/$tile.lef

  set layer [[[ord::get_db] getTech] findLayer M5]
  set columns {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {[$box getDY] < [$box getDX]} continue
        lappend columns [list [$box xMin] [$box xMax]]
      }
    }
  }
  set columns [lsort -integer -index 0 -unique $columns]
  if {[llength $columns] < 4} {
    error "$tile has [llength $columns] M5 strap columns, too few to find their pitch"
  }

  # Straps come in VDD and VSS pairs, so the pitch is the step from the
  # first strap to the third.
  set first [lindex $columns 0 0]
  set pitch [expr {[lindex $columns 2 0] - $first}]
  set span [expr {[lindex $columns 1 1] - $first}]
  set handle [open $views/${tile}_straps.tcl w]
  puts $handle [format "set tile_strap_offset %.3f" [expr {double($first) / $dbu}]]
  puts $handle [format "set tile_strap_pitch %.3f" [expr {double($pitch) / $dbu}]]
  puts $handle [format "set tile_strap_span %.3f" [expr {double($span) / $dbu}]]
  close $handle
}
