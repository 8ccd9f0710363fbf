source flow/common/checks.tcl
source flow/common/report.tcl

# NETLIST
# Liberty is left out until timing is needed.
suppress_message ORD 2011
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(STAGE_IN)
link_design $::env(DESIGN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# TILE OUTLINE
set tile [$db findMaster $::env(TILE)]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set tap [$db findMaster $::env(TAP_CELL)]
set site_width [microns [[$tap getSite] getWidth]]
set row_height [microns [$tap getHeight]]

# TOP CELL AREA
# Cells of the top that the strip must hold after scan and the clock tree,
# counted as in the tile's floorplan.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $::env(FLOP_CELL)} {
    incr flops
  }
}
set scan_master [$db findMaster $::env(SCAN_FLOP_CELL)]
set flop_master [$db findMaster $::env(FLOP_CELL)]
set scan_growth [expr {$flops * ([microns [$scan_master getWidth]] - [microns [$flop_master getWidth]]) \
  * $row_height}]
set buffer [$db findMaster BUFx8_ASAP7_75t_L]
set tree_area [expr {1.25 * $flops / 16.0 * [microns [$buffer getWidth]] * $row_height}]
set planned_area [expr {$cell_area + $scan_growth + $tree_area}]

# DIE
# The tiles stand in two columns of eight, the chain climbing the west column
# in R0 and coming down the east one in R180.
#   width  = margin + tile + centre channel + tile + margin
#   height = south strip + 8 tiles + 7 row channels + north turn
# The row channels are 10 um, 2 um under the 12 um limit. The north turn
# needs about 12 um, since the roughly 210 turning bits take half of its M4
# and M6 tracks. It is planned at 11.5 um, so that the core's rounding to
# whole rows and the tiles' to tracks keep it within 12 um. The margins of
# 3 um keep room for the top's straps and tap cells beside the columns.
#
# The centre channel is the width nearest 10 um at which the east column's
# mirrored M5 strap columns fall on the west column's strap pitch. The top's
# own M5 straps then continue the tiles' columns through every channel, where
# the tile pins leave them free, and the hop wires stay straight.
#   east strap start = x0 + 2 tile + channel - offset - span (mirrored)
#   west strap start = x0 + offset (mod pitch)
#   channel = 2 offset + span - 2 tile (mod pitch)
source $::env(TILE_STRAPS)
set ideal [expr {2 * $tile_strap_offset + $tile_strap_span - 2 * $tile_width}]
set ideal [expr {$ideal - $tile_strap_pitch * floor($ideal / $tile_strap_pitch)}]
set centre_channel [expr {$ideal + $tile_strap_pitch * round((10.0 - $ideal) / $tile_strap_pitch)}]
if {$centre_channel > $::env(CHANNEL_MAX)} {
  set centre_channel [expr {$centre_channel - $tile_strap_pitch}]
}
set row_channel 10.0
set north_turn 11.5
set margin 3.0

# The strip keeps at least STRIP_AREA, release 1.2's strip of 55.08 x
# 201.744 um, since the top's own logic is unchanged, and takes whole rows
# to an even row count of the core. The die height follows. Synthesis of
# the same RTL varied by a few percent between runs on this machine, so the
# planned utilization is reported, and the stage stops only when it would
# exceed STRIP_UTILIZATION_MAX. The channels keep their rows free for the
# clock branches and hold buffers.
set core_width [expr {2 * $margin + 2 * $tile_width + $centre_channel}]
set core_width [expr {$site_width * ceil($core_width / $site_width)}]
set edge $row_height
set die_width [expr {$core_width + 2 * $edge}]
set columns [expr {8 * $tile_height + 7 * $row_channel + $north_turn}]
set strip [expr {$row_height * ceil($::env(STRIP_AREA) / $core_width / $row_height - 1e-6)}]
set rows [expr {int(ceil(($columns + $strip) / $row_height - 1e-6))}]
if {$rows % 2} {
  incr rows
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $edge}]
set strip [expr {$core_height - $columns}]
set strip [expr {$row_height * floor($strip / $row_height + 1e-6)}]
set strip_utilization [expr {$planned_area / $strip / $core_width}]
if {$strip_utilization > $::env(STRIP_UTILIZATION_MAX)} {
  error [format "the strip of %.3f um would hold the top's cells at %.1f%%, over %.0f%%" \
    $strip [expr {100 * $strip_utilization}] [expr {100 * $::env(STRIP_UTILIZATION_MAX)}]]
}
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge $edge [expr {$core_width + $edge}] [expr {$core_height + $edge}]]

# TRACKS
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PLAN
# The column positions go with the database to the tile placement.
set west [expr {$edge + $margin}]
odb::dbDoubleProperty_create $block teq_west_x $west
odb::dbDoubleProperty_create $block teq_east_x [expr {$west + $tile_width + $centre_channel}]
odb::dbDoubleProperty_create $block teq_bottom_y [expr {$edge + $strip}]
odb::dbDoubleProperty_create $block teq_row_pitch [expr {$tile_height + $row_channel}]

write_db $::env(STAGE_OUT)
write_stage_report floorplan [list \
  [format "die %.3f x %.3f um" $die_width $die_height] \
  [format "tile %.3f x %.3f um" $tile_width $tile_height] \
  [format "centre_channel %.3f um" $centre_channel] \
  [format "row_channel %.3f um" $row_channel] \
  [format "north_turn %.3f um" $north_turn] \
  [format "south_strip %.3f um" $strip] \
  [format "south_strip_area %.1f um2" [expr {$strip * $core_width}]] \
  "flops $flops" \
  [format "top_cell_area %.1f um2" $cell_area] \
  [format "planned_top_area %.1f um2" $planned_area] \
  [format "planned_strip_utilization %.1f %%" [expr {100 * $strip_utilization}]] \
  [format "strip_for_planned_utilization %.3f um" [expr {$planned_area / $::env(STRIP_UTILIZATION) / $core_width}]]]
