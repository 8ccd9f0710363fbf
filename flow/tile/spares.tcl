source flow/common/report.tcl
source flow/common/spares.tcl

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLUSTER GRID
# Centres are spread evenly over the core, no further apart than
# SPARE_PITCH in x and y.
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set columns [expr {int(ceil($width / $pitch_x))}]
set rows [expr {int(ceil($height / $pitch_y))}]

# SLICE KEEP-OUT
# A cluster stays three rows clear of the slice registers at either edge.
set south_top [$core yMin]
set north_bottom [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || ![regexp $::env(SLICE_PATTERN) [string map {\\ {}} [$inst getName]]]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $middle} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set row_box [[lindex [$block getRows] 0] getBBox]
set clearance [expr {3.0 * [$row_box dy] / $dbu}]
set lowest [expr {double($south_top) / $dbu + $clearance}]
set highest [expr {double($north_bottom) / $dbu - $clearance}]

set clusters {}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$core_y + ($row + 0.5) * $height / $rows}]
  set y [expr {min(max($y, $lowest), $highest)}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x + ($column + 0.5) * $width / $columns}]
    lappend clusters [list c${column}r$row $x $y]
  }
}

# SPARES
set created [place_spare_clusters $clusters $::env(SPARE_MIX)]
write_spare_plan $::env(SPARE_PLAN) $clusters $::env(SPARE_MIX)

set area 0.0
foreach inst $created {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

write_db $::env(STAGE_OUT)
write_stage_report spares [list \
  "clusters [llength $clusters], $columns x $rows" \
  [format "pitch %.3f x %.3f um" [expr {$width / $columns}] [expr {$height / $rows}]] \
  "spare_cells [llength $created]" \
  [format "spare_area %.1f um2" $area]]
