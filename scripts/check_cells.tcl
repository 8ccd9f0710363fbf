read_db $::env(TOP_ODB)
set top_block [ord::get_db_block]
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $::env(TILE_ODB)
set tile_block [[$tile_db getChip] getBlock]

set failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts [format "PASS %-20s %s" $name $detail]
  } else {
    puts [format "FAIL %-20s %s" $name $detail]
    incr ::failures
  }
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

puts "top $::env(TOP_ODB)"
puts "tile $::env(TILE_ODB)"

# TARGETS
# The routed tile is held within two points of its utilization target. The
# floorplan check holds a final database to the narrower band of 57 to 59%.
set slvt_limit 32.0
set tile_count 16
set utilization_target 58.0
set utilization_band {56.0 60.0}
set channel_limit 12.0

# CELLS BY VT
# Fill, decap, taps and the tiles themselves are no cells of the logic.
proc count_cells {block} {
  set counts [dict create L 0 R 0 SL 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
  }
  return $counts
}

proc total {counts} {
  return [tcl::mathop::+ {*}[dict values $counts]]
}

set tile_cells [count_cells $tile_block]
set top_cells [count_cells $top_block]
set whole_cells [dict create]
foreach vt {L R SL other} {
  dict set whole_cells $vt [expr {[dict get $top_cells $vt] + $tile_count * [dict get $tile_cells $vt]}]
}

foreach level {tile top whole} counts [list $tile_cells $top_cells $whole_cells] {
  set cells [total $counts]
  set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 100.0}]
  puts [format "cells %-5s %7d, LVT %d, RVT %d, SLVT %d, other %d" $level $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts other]]
  verdict "slvt_share $level" [expr {$cells > 0 && $share <= $slvt_limit}] \
    [format "%.1f%% of %d cells, limit %.0f%%" $share $cells $slvt_limit]
}

# SPARE CELLS
# Spares for metal-only fixes are LVT logic cells and count as such.
foreach level {tile top} block [list $tile_block $top_block] {
  set spares 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr spares
    }
  }
  puts "spares $level $spares, counted among the cells above"
}

# TILE UTILIZATION
# Cells and taps over the core area, fill and decap aside.
set area 0.0
foreach inst [$tile_block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {$area + [microns $tile_block [$master getWidth]] * [microns $tile_block [$master getHeight]]}]
}
set core [$tile_block getCoreArea]
set utilization [expr {100.0 * $area / ([microns $tile_block [$core dx]] * [microns $tile_block [$core dy]])}]
verdict utilization [expr {$utilization >= [lindex $utilization_band 0] && $utilization <= [lindex $utilization_band 1]}] \
  [format "tile %.1f%%, target %.0f%%, band %.0f to %.0f%%" $utilization $utilization_target {*}$utilization_band]

# TILE COLUMNS
# The tiles are found as the blocks placed in the top, grouped into columns
# by their west edge and sorted from south to north.
set columns [dict create]
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
}
set placed [llength [concat {*}[dict values $columns]]]
if {$placed != $tile_count || [dict size $columns] != 2} {
  verdict tiles 0 "$placed tiles in [dict size $columns] columns, expected $tile_count in two"
  puts "CELL CHECK FAIL, $failures checks"
  exit 1
}
set by_y {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}}
lassign [lsort -integer [dict keys $columns]] west_x east_x
set west [lsort -command $by_y [dict get $columns $west_x]]
set east [lsort -command $by_y [dict get $columns $east_x]]

# CHANNELS
# Row channels in each column, the centre channel at each row, and the north
# turn. The turn is measured to the die edge, because the margin outside the
# core costs die area as well.
set widest 0.0
set where ""
foreach column [list $west $east] side {west east} {
  foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
    set gap [microns $top_block [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    if {$gap > $widest} {
      set widest $gap
      set where "$side column, above [string map {\\ {}} [$lower getName]]"
    }
  }
}
verdict row_channels [expr {$widest <= $channel_limit}] [format "widest %.3f um, %s" $widest $where]

set centre {}
foreach left $west right $east {
  lappend centre [microns $top_block [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
}
set centre_max [tcl::mathfunc::max {*}$centre]
verdict centre_channel [expr {$centre_max <= $channel_limit && [tcl::mathfunc::min {*}$centre] > 0}] \
  [format "%.3f to %.3f um" [tcl::mathfunc::min {*}$centre] $centre_max]

set north [expr {max([[[lindex $west end] getBBox] yMax], [[[lindex $east end] getBBox] yMax])}]
set turn [microns $top_block [expr {[[$top_block getDieArea] yMax] - $north}]]
verdict north_turn [expr {$turn <= $channel_limit && $turn > 0}] \
  [format "%.3f um from the northern tiles to the die edge" $turn]

if {$failures} {
  puts "CELL CHECK FAIL, $failures checks"
  exit 1
}
puts "CELL CHECK PASS"
