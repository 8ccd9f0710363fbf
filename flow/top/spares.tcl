source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/spares.tcl

read_db $::env(STAGE_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# STRIP
# Clusters stand in the strip only. The rows above it are the channels and
# the tiles' halos, which stay plain.
set strip_top [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : [continue]}
}]]
set strip_ceiling [expr {[microns $strip_top] - $::env(MACRO_HALO_Y)}]

# A cluster's centre keeps 3 um from the strip's edges, clear of the rows
# of pin registers there (six at the bottom and eight at the top), and
# 4 um from the core's sides.
set x_low [expr {[microns [$core xMin]] + 4.0}]
set x_high [expr {[microns [$core xMax]] - 4.0}]
set y_low [expr {[microns [$core yMin]] + 3.0}]
set y_high [expr {$strip_ceiling - 3.0}]

# REGISTERS BY UNIT
# Every flop of the top's own logic, by the longest unit prefix of its
# name. Flops under no prefix (the reset synchronizers) are left to the
# cover clusters.
set units [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $::env(FLOP_CELL) && $master ne $::env(SCAN_FLOP_CELL)} continue
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set point [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {[lindex $point 1] > $strip_ceiling} {
    error "flop $name stands above the strip at y = [lindex $point 1] um"
  }
  dict set flops $name $point
  set unit ""
  set longest 0
  foreach {unit_name prefix} $::env(SPARE_UNITS) {
    if {[string first "$prefix." $name] == 0 && [string length $prefix] > $longest} {
      set unit $unit_name
      set longest [string length $prefix]
    }
  }
  dict lappend units $unit $name
}

# CANDIDATE CENTRES
# A grid of SPARE_GRID um over the strip. A cluster covers the flops within
# SPARE_RADIUS less SPARE_SPREAD, the room left for its cells to spread
# when they are legalized.
set step $::env(SPARE_GRID)
set reach [expr {$::env(SPARE_RADIUS) - $::env(SPARE_SPREAD)}]
set columns [expr {int(floor(($x_high - $x_low) / $step)) + 1}]
set rows [expr {int(floor(($y_high - $y_low) / $step)) + 1}]

proc candidate_point {index} {
  global columns x_low y_low step
  return [list [expr {$x_low + ($index % $columns) * $step}] [expr {$y_low + ($index / $columns) * $step}]]
}

proc near {point other} {
  expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1]) <= $::reach + 1e-6}
}

# The candidates that lie within reach of a point, row by row of the grid.
proc candidates_near {point} {
  global columns rows x_low y_low step reach
  lassign $point x y
  set found {}
  set j_first [expr {max(0, int(ceil(($y - $reach - $y_low) / $step - 1e-9)))}]
  set j_last [expr {min($rows - 1, int(floor(($y + $reach - $y_low) / $step + 1e-9)))}]
  for {set j $j_first} {$j <= $j_last} {incr j} {
    set across [expr {$reach - abs($y_low + $j * $step - $y)}]
    set i_first [expr {max(0, int(ceil(($x - $across - $x_low) / $step - 1e-9)))}]
    set i_last [expr {min($columns - 1, int(floor(($x + $across - $x_low) / $step + 1e-9)))}]
    for {set i $i_first} {$i <= $i_last} {incr i} {
      lappend found [expr {$j * $columns + $i}]
    }
  }
  return $found
}

# GREEDY COVER
# Each pick is the candidate that reaches the most flops still uncovered,
# the first in grid order on a tie. Counts are kept per candidate and taken
# down as flops are covered. A pick that would reach fewer than least
# flops ends the cover, but the first is always taken.
proc cover {names {least 1}} {
  global flops
  set counts [dict create]
  set reached [dict create]
  foreach name $names {
    set list [candidates_near [dict get $flops $name]]
    if {![llength $list]} {
      error "no candidate centre within reach of $name"
    }
    dict set reached $name $list
    foreach index $list {
      dict incr counts $index
    }
  }
  set open [dict create {*}[concat {*}[lmap name $names {list $name 1}]]]
  set picks {}
  while {[dict size $open]} {
    set best -1
    set most 0
    foreach index [lsort -integer [dict keys $counts]] {
      if {[dict get $counts $index] > $most} {
        set most [dict get $counts $index]
        set best $index
      }
    }
    if {$most < $least && [llength $picks]} break
    set centre [candidate_point $best]
    lappend picks [list $centre $most]
    foreach name [dict keys $open] {
      if {![near [dict get $flops $name] $centre]} continue
      dict unset open $name
      foreach index [dict get $reached $name] {
        dict incr counts $index -1
      }
    }
  }
  return $picks
}

# CLUSTERS
# Each unit gets clusters of its own over the body of its flops, each
# reaching at least SPARE_UNIT_FLOPS of them. Cover clusters then take every
# flop that no cluster reaches, the units' stragglers among them. Without
# that floor the meter alone took 14 clusters, 5 of them for fewer than 8
# flops each.
set clusters {}
set lines {}
foreach {unit_name prefix} $::env(SPARE_UNITS) {
  if {![dict exists $units $unit_name]} {
    error "no flop under $prefix for the $unit_name clusters"
  }
  set count 0
  foreach pick [cover [dict get $units $unit_name] $::env(SPARE_UNIT_FLOPS)] {
    lassign $pick centre reached
    lappend clusters [list $unit_name[incr count] {*}$centre]
    lappend lines [format "cluster %-14s %6.1f %5.1f um, %4d of %4d flops of its unit" \
      $unit_name$count {*}$centre $reached [llength [dict get $units $unit_name]]]
  }
}
set left {}
dict for {name point} $flops {
  set reached 0
  foreach cluster $clusters {
    if {[near $point [lrange $cluster 1 2]]} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    lappend left $name
  }
}
set count 0
if {[llength $left]} {
  foreach pick [cover $left] {
    lassign $pick centre reached
    lappend clusters [list cover[incr count] {*}$centre]
    lappend lines [format "cluster %-14s %6.1f %5.1f um, %4d flops left by the unit clusters" cover$count {*}$centre $reached]
  }
}

# BLOCKAGES
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach cluster $clusters {
    lassign $cluster name x y
    if {$x >= [microns [$box xMin]] && $x <= [microns [$box xMax]] && $y >= [microns [$box yMin]] && $y <= [microns [$box yMax]]} {
      error "cluster $name at $x $y um falls in a placement blockage"
    }
  }
}

# SPARE CELLS
set spares [place_spare_clusters $clusters $::env(SPARE_MIX)]
write_spare_plan $::env(SPARE_PLAN) $clusters $::env(SPARE_MIX)
check_supplies

# SHARE OF THE TOP
# At least SPARE_SHARE percent of the top's own cells at synthesis, which
# the synthesis report counts with the tiles. Tie cells are not counted.
set kinds [dict create]
set area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  regexp {^spare_[^_]+_([^_]+)_} [$inst getName] -> kind
  dict incr kinds $kind
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set usable [expr {[llength $spares] - [dict get $kinds tie]}]

set handle [open $::env(SYNTH_REPORT)]
set text [read $handle]
close $handle
if {![regexp -line {^cells ([0-9]+)$} $text -> synth_cells] || ![regexp -line "^$::env(TILE) (\[0-9\]+)$" $text -> tiles]} {
  error "$::env(SYNTH_REPORT) gives no cell and tile count"
}
set own_cells [expr {$synth_cells - $tiles}]
set needed [expr {int(ceil($::env(SPARE_SHARE) / 100.0 * $own_cells))}]
if {$usable < $needed} {
  error "$usable spare cells, below $::env(SPARE_SHARE)% of the top's $own_cells cells ($needed)"
}

set lines [concat [list \
  "spare_clusters [llength $clusters]" \
  "spare_cells $usable and [dict get $kinds tie] tie cells" \
  [format "spare_area %.1f um2 with the tie cells" $area] \
  [format "spare_share %.2f %% of %d cells at synthesis" [expr {100.0 * $usable / $own_cells}] $own_cells] \
  "spare_kinds [join [lmap {kind n} $kinds {string cat $kind " " $n}] {, }]" \
  "flops_covered [dict size $flops] within [format %.1f $reach] um of a cluster centre"] $lines]

write_db $::env(STAGE_OUT)
write_stage_report spares $lines
