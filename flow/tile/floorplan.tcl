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

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# CORE SIZE
# The core holds the synthesized cells after timing repair, scan and the
# clock tree at the target utilization, with the tap cells on top.
#   repair: REPAIR_GROWTH (5%) of the synthesized cells for the resizing and
#           buffers of placement, hold repair on the hops and setup repair
#   scan:   every DFFHQNx1 (0.292 um2) becomes an SDFHx1 (0.365 um2)
#   tree:   one BUFx8 (0.175 um2) for each 16 flops at the leaves, and a
#           quarter as many again above them
#   taps:   one TAPCELL (0.029 um2) at both ends of each row and one every
#           50 um in between, since tapcell staggers them by 25 um between
#           rows, about 0.5% of an 80 um wide core
#   core = (cells * (1 + growth) + flops * (0.073 + 0.0137)) / (utilization - tap share)
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $::env(FLOP_CELL)} {
    incr flops
  }
}
set scan_growth [expr {$flops * ([master_area $::env(SCAN_FLOP_CELL)] - [master_area $::env(FLOP_CELL)])}]
set tree_area [expr {1.25 * $flops / 16.0 * [master_area BUFx8_ASAP7_75t_L]}]
set repair_area [expr {$cell_area * $::env(REPAIR_GROWTH)}]
set planned_area [expr {$cell_area + $repair_area + $scan_growth + $tree_area}]

set tap_master [$db findMaster $::env(TAP_CELL)]
set tap_width [expr {double([$tap_master getWidth]) / $dbu}]
set row_height [expr {double([$tap_master getHeight]) / $dbu}]
set width [expr {sqrt($planned_area / $::env(CORE_UTILIZATION) / $::env(ASPECT_RATIO))}]
set tap_share [expr {$tap_width * (0.5 / $::env(TAP_DISTANCE) + 2.0 / $width)}]
set core_area [expr {$planned_area / ($::env(CORE_UTILIZATION) - $tap_share)}]

# OUTLINE
# The height is an even number of rows, so that both edges carry the same
# rail. The die leaves one row height around the core, so that the edge rails
# and their vias lie inside it.
set site_width [expr {double([[$tap_master getSite] getWidth]) / $dbu}]
set rows [expr {2 * int(ceil(sqrt($core_area * $::env(ASPECT_RATIO)) / $row_height / 2.0))}]
set planned_height [expr {$rows * $row_height}]
set planned_width [expr {$site_width * ceil($core_area / $planned_height / $site_width)}]
set margin $row_height

# FROZEN OUTLINE
# The tile's outline is frozen with the RTL (doc/integration.rst, Outline
# and pins): the top's channels, trunk and straps are drawn around it. The
# core takes the frozen size, which the sizing above gave for run r07's
# netlist. A netlist that needs a larger core stops here; a smaller one
# leaves the core below the target utilization.
lassign $::env(TILE_CORE) width height
if {abs($width / $site_width - round($width / $site_width)) > 1e-6 ||
    abs($height / $row_height - round($height / $row_height)) > 1e-6 ||
    int(round($height / $row_height)) % 2 != 0} {
  error "the frozen core $width x $height um is not whole sites and an even number of rows"
}
if {$planned_width * $planned_height > $width * $height} {
  error [format "the netlist needs a %.3f x %.3f um core, more than the frozen %.3f x %.3f um" \
    $planned_width $planned_height $width $height]
}
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

# TRACKS
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL)

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
    set tap_area [expr {$tap_area + $tap_width * $row_height}]
  }
}

check_macros

write_db $::env(STAGE_OUT)
write_stage_report floorplan [list \
  "flops $flops" \
  [format "synthesized_area %.1f um2" $cell_area] \
  [format "repair_growth %.1f um2" $repair_area] \
  [format "scan_growth %.1f um2" $scan_growth] \
  [format "clock_tree_estimate %.1f um2" $tree_area] \
  [format "tap_area %.1f um2" $tap_area] \
  [format "sized_core %.3f x %.3f um" $planned_width $planned_height] \
  [format "frozen_core %.3f x %.3f um" $width $height] \
  [format "planned_utilization %.1f %%" [expr {100.0 * ($planned_area + $tap_area) / ($width * $height)}]]]
