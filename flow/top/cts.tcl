source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/top/plan.tcl
source flow/top/timing.tcl

read_db $::env(STAGE_IN)
read_checked_sdc $::env(TOP_SDC)
derate_gate_checks
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set started [clock seconds]

# CLOCK WIRES
# The platform estimates every clock wire at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# TILE CLOCK PINS
# The tiles leave the clk net while the tree builder clocks the top's own
# registers, and are put on the trunk afterwards.
set tile_pins {}
foreach inst [tile_chain] {
  set iterm [$inst findITerm clk]
  lappend tile_pins $iterm
  $iterm disconnect
}

# REGISTER TREES
# No dummy loads, as in the tile: they drew 0.56 mW of the top's own
# 16.8 mW in run r17.
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -tree_buf $::env(CLOCK_TREE_BUFFER) -sink_clustering_enable \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) -dont_use_dummy_load

# LEAF SPLIT
# The tree builder clusters at a 50 um diameter, yet in run r20 it left five
# leaves whose sinks spanned 65 to 105 um (half-perimeter of their box).
# The widest, a meter leaf of 30 sinks from x = 55 to 138 um, gave 76.5 ps
# at TT on its routed wire against sign-off's 60 ps for a clock pin, even
# after the ECO had upsized its buffer to BUFx12. A leaf whose sinks span
# more than LEAF_SPAN um is cut at the widest gap between them along the
# longer side of their box. The part farther from the leaf buffer gets a
# buffer of the leaf buffer's master at its centroid, fed from the leaf
# buffer's input net, so that both parts keep the leaf's depth in the tree;
# the leaf buffer moves to the centroid of the part it keeps. A part that
# still spans more is cut again. Timing repair, legalization and the ECO
# then see the split leaves like any other.
proc leaf_sinks {inst} {
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $sinks
}
proc sink_box {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc centroid {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}
proc split_leaf {inst name} {
  set sinks [leaf_sinks $inst]
  lassign [sink_box $sinks] width height
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut 1
  set gap -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set step [expr {[lindex $sorted $i $axis] - [lindex $sorted $i-1 $axis]}]
    if {$step > $gap} {
      set gap $step
      set cut $i
    }
  }
  set parts [list [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]]
  set box [$inst getBBox]
  set bx [expr {([$box xMin] + [$box xMax]) / 2}]
  set by [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [lmap part $parts {
    lassign [centroid $part] x y
    expr {abs($x - $bx) + abs($y - $by)}
  }]
  set far [expr {[lindex $distances 0] > [lindex $distances 1] ? 0 : 1}]
  lassign [centroid [lindex $parts $far]] far_x far_y
  lassign [centroid [lindex $parts [expr {1 - $far}]]] near_x near_y

  set master [$inst getMaster]
  set buffer [clock_buffer [$master getName] $name $far_x $far_y]
  drive $buffer [lmap sink [lindex $parts $far] {lindex $sink 0}] ${name}_out
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  $inst setLocation [expr {round($near_x - [$master getWidth] / 2.0)}] \
    [expr {round($near_y - [$master getHeight] / 2.0)}]
  return $buffer
}
set leaf_span [expr {$::env(LEAF_SPAN) * $dbu}]
set work [lmap inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set inst
}]
set split_count 0
set split_lines {}
while {[llength $work] > 0} {
  set inst [lindex $work 0]
  set work [lrange $work 1 end]
  set sinks [leaf_sinks $inst]
  lassign [sink_box $sinks] width height
  if {[llength $sinks] < 2 || $width + $height <= $leaf_span} continue
  if {$split_count >= 64} {
    error "more than 64 clock leaves split; LEAF_SPAN $::env(LEAF_SPAN) um is too small for this tree"
  }
  set buffer [split_leaf $inst clkbuf_leaf_split_[incr split_count]]
  lappend split_lines [format "%s %d sinks over %.1f um: %d and %d" [$inst getName] [llength $sinks] \
    [expr {($width + $height) / double($dbu)}] [llength [leaf_sinks $inst]] [llength [leaf_sinks $buffer]]]
  lappend work $inst $buffer
}
set widest 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  lassign [sink_box [leaf_sinks $inst]] width height
  set widest [expr {max($widest, $width + $height)}]
}
puts "clock leaves split: $split_count"
puts [join $split_lines \n]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# PORT BUFFERS
# Each clock port drives one buffer at its pin, which feeds the register
# tree and, for clk, the tile trunk. The tree builder may have left more
# than one root on the port, the gated and the free registers' trees.
set register_roots [dict create]
foreach clock {clk axi_clk} {
  set term [$block findBTerm $clock]
  set box [[lindex [$term getBPins] 0] getBBox]
  set port_net [$term getNet]
  set loads [$port_net getITerms]
  set buffer [clock_buffer $::env(TRUNK_BUFFER) ${clock}_port_buffer \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core yMin] + [$box dy]}]]
  drive $buffer $loads ${clock}_root
  [$buffer findITerm A] connect $port_net
  dict set register_roots $clock $loads
}

# TRUNK
# Each tile row gets a branch buffer in the centre channel at the height of
# its two clock pins, which face each other across the channel. The rows
# hang from a binary tree of buffers up and down the channel, so the wires
# from the root to every branch buffer have one length, and those from a
# branch buffer to its two pins another. Repeaters carry clk from the port
# buffer up the channel to the root.
set trunk {}
proc trunk_buffer {name x y} {
  set inst [clock_buffer $::env(TRUNK_BUFFER) $name $x $y]
  lappend ::trunk $inst
  return $inst
}

# The pins pair up by height, one west (R0) and one east (R180) tile a row.
# The east tile's pin stands mirrored about the tile's centre line, so the
# two pins of a row may differ in height by a little; a pair further apart
# than the row channel stops the stage.
set pin_heights {}
set west_edge {}
set east_edge {}
foreach iterm $tile_pins {
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend pin_heights [list $iterm $y [[$iterm getInst] getOrient]]
  set tile [[$iterm getInst] getBBox]
  if {[[$iterm getInst] getOrient] eq "R0"} {
    lappend west_edge [$tile xMax]
  } else {
    lappend east_edge [$tile xMin]
  }
}
set channel_x [expr {([tcl::mathfunc::max {*}$west_edge] + [tcl::mathfunc::min {*}$east_edge]) / 2.0}]

# TRUNK COLUMNS
# The channel's M5 supply straps run its whole height at its centre line.
# In run r13 the trunk stood on them, and the router took the feeds and the
# arms down to M3 at the layer's width, 33 ohm/um extracted against the
# 19 ohm/um estimated for M5, with the lower arms and the feeds in one
# column. The tree now stands east of the straps and the feeds west of
# them, each on M5 tracks of its own.
set channel_west [expr {[tcl::mathfunc::max {*}$west_edge] + $::env(TRUNK_EDGE_MARGIN) * $dbu}]
set channel_east [expr {[tcl::mathfunc::min {*}$east_edge] - $::env(TRUNK_EDGE_MARGIN) * $dbu}]
set strap_west $channel_east
set strap_east $channel_west
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box xMax] <= $channel_west || [$box xMin] >= $channel_east} continue
      set strap_west [expr {min($strap_west, [$box xMin])}]
      set strap_east [expr {max($strap_east, [$box xMax])}]
    }
  }
}
if {$strap_west >= $strap_east} {
  set strap_west $channel_x
  set strap_east $channel_x
}
set feed_x [expr {($channel_west + $strap_west) / 2.0}]
set tree_x [expr {($strap_east + $channel_east) / 2.0}]
set buffer_width [[$db findMaster $::env(TRUNK_BUFFER)] getWidth]
foreach {name from to} [list west $channel_west $strap_west east $strap_east $channel_east] {
  if {$to - $from < 2 * $buffer_width} {
    error [format "the channel's %s column is %.3f um wide, too narrow for a trunk buffer" \
      $name [expr {($to - $from) / double($dbu)}]]
  }
}
set pin_heights [lsort -integer -index 1 $pin_heights]
if {[llength $pin_heights] % 2 != 0} {
  error "[llength $pin_heights] tile clock pins, expected pairs"
}
set branches {}
foreach {lower upper} $pin_heights {
  set orients [lsort [list [lindex $lower 2] [lindex $upper 2]]]
  set gap [expr {abs([lindex $upper 1] - [lindex $lower 1]) / double($dbu)}]
  if {$orients ne {R0 R180} || $gap > 10.0} {
    error [format "tile clock pins at y = %.3f and %.3f um (%s) do not form a west and east pair" \
      [expr {[lindex $lower 1] / double($dbu)}] [expr {[lindex $upper 1] / double($dbu)}] $orients]
  }
  lappend branches [list [list [lindex $lower 0] [lindex $upper 0]] [expr {([lindex $lower 1] + [lindex $upper 1]) / 2.0}]]
}

# An arm longer than the trunk spacing gets repeaters along it, so that no
# stage of the trunk drives more wire than a feed does. Both arms of a node
# have one length and so one count. In run r10 the tiles' clock came 47 ps
# (SS) and 59 ps (FF) after the top's registers on the extracted routes: the
# trunk is the only wire-dominated branch of the tree, and its wire delay
# does not scale with the corner as the buffers' does.
proc arm {load from_y to_y name} {
  global tree_x
  set length [expr {abs($to_y - $from_y) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set repeaters [expr {max(0, int(ceil($length / $::env(TRUNK_SPACING))) - 1)}]
  for {set i 1} {$i <= $repeaters} {incr i} {
    set y [expr {$to_y + ($from_y - $to_y) * $i / double($repeaters + 1)}]
    set inst [trunk_buffer ${name}_$i $tree_x $y]
    drive $inst [list $load]
    set load [$inst findITerm A]
  }
  return $load
}

# A node drives two nodes below it, or a tile pair, and returns its input
# pin and height.
proc node {branches level index} {
  global tree_x
  if {[llength $branches] == 1} {
    lassign [lindex $branches 0] pins y
    set inst [trunk_buffer clk_trunk_row_$index $tree_x $y]
    drive $inst $pins
    return [list [$inst findITerm A] $y]
  }
  set half [expr {[llength $branches] / 2}]
  set lower [node [lrange $branches 0 $half-1] [expr {$level + 1}] [expr {2 * $index}]]
  set upper [node [lrange $branches $half end] [expr {$level + 1}] [expr {2 * $index + 1}]]
  set y [expr {([lindex $lower 1] + [lindex $upper 1]) / 2.0}]
  set inst [trunk_buffer clk_trunk_${level}_$index $tree_x $y]
  set lower_pin [arm [lindex $lower 0] $y [lindex $lower 1] clk_trunk_${level}_${index}_lower]
  set upper_pin [arm [lindex $upper 0] $y [lindex $upper 1] clk_trunk_${level}_${index}_upper]
  drive $inst [list $lower_pin $upper_pin]
  return [list [$inst findITerm A] $y]
}
if {[llength $branches] & ([llength $branches] - 1)} {
  error "[llength $branches] tile rows, the trunk needs a power of two"
}
lassign [node $branches 0 0] root_pin root_y

set start [expr {[$core yMin] + [[$db findMaster $::env(TRUNK_BUFFER)] getHeight]}]
set feeds [expr {int(ceil(($root_y - $start) / ($::env(TRUNK_SPACING) * $dbu)))}]
set load $root_pin
for {set i [expr {$feeds - 1}]} {$i > 0} {incr i -1} {
  set inst [trunk_buffer clk_trunk_feed_$i $feed_x [expr {$start + ($root_y - $start) * $i / $feeds}]]
  drive $inst [list $load]
  set load [$inst findITerm A]
}
$load connect [$block findNet clk_root]

# The trunk keeps its place through every later legalization.
detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
}

# TRUNK WIRES
# Feeds and tree arms route at twice the width and spacing on M5 to M7,
# which halves their resistance and keeps the channel's signals off them.
# M4 carries only the short steps between the columns and the vertical
# layers, and keeps the layer's width there with twice the spacing: the
# deck's M4.W.3 forbids an even multiple of the minimum width, which the
# height of such a step reads as (16 markers in run r13's sign-off).
# The row nets stay at the default rule to reach the tiles' pins.
set tech [$db getTech]
set widths {}
set spacings {}
foreach {name scale} {M4 1.0 M5 2.0 M6 2.0 M7 2.0} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {$scale * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name trunk_2w2s -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule trunk_2w2s]
set trunk_nets 0
foreach inst $trunk {
  if {[string match clk_trunk_row_* [$inst getName]]} continue
  [[$inst findITerm Y] getNet] setNonDefaultRule $trunk_rule
  incr trunk_nets
}
global_connect
set ::trunk_wire_rc $::env(TRUNK_WIRE_RC)
estimate_parasitics -placement

# BALANCE
# The top's clk registers are delayed to the tiles' registers, which the
# trunk and the tile's own tree clock, and axi_clk's to clk's. Delay buffers
# go in front of the register tree's roots, the first alone to measure its
# delay at each corner. The count is the one that leaves the smaller of the
# worst mismatches at SS and FF, since the trunk's wire keeps part of its
# delay at FF while the buffers' shrinks.
set lines {}
foreach clock {clk axi_clk} {
  set root [dict get $register_roots $clock]
  set port_buffer [[$block findInst ${clock}_port_buffer] getBBox]
  set steps ""
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    set shorts [shortfalls $clock]
    if {$steps eq ""} {
      if {[tcl::mathfunc::max {*}$shorts] <= 0} break
      set count 1
    } else {
      set count 0
      while {[worst_after $shorts $steps [expr {$count + 1}]] < [worst_after $shorts $steps $count]} {
        incr count
      }
      if {$count == 0} break
    }
    for {set i 0} {$i < $count} {incr i} {
      delay_buffer $root ${clock}_delay_[incr added] [$port_buffer xMax] [$port_buffer yMax]
    }
    estimate_parasitics -placement
    set steps [lmap before $shorts after [shortfalls $clock] {expr {($before - $after) / $count}}]
  }
  lappend lines "${clock}_delay_buffers $added"
  foreach corner [sta::scenes] short [shortfalls $clock] {
    lappend lines [format "%s_balance_%s %.1f ps" $clock $corner $short]
  }
}
lappend lines "clock_leaves_split $split_count"
lappend lines [format "clock_leaf_span_widest %.1f um" [expr {$widest / double($dbu)}]]
foreach line $split_lines {
  lappend lines "clock_leaf_split $line"
}
lappend lines "trunk_buffers [llength $trunk]"
lappend lines "trunk_ndr_nets $trunk_nets"
lappend lines [format "trunk_tree_x %.3f um" [expr {$tree_x / $dbu}]]
lappend lines [format "trunk_feed_x %.3f um" [expr {$feed_x / $dbu}]]

detailed_placement
global_connect
estimate_parasitics -placement
set tree_report $::env(REPORTS)/cts_tree.txt
set handle [open $tree_report w]
puts $handle [join [skew_lines] \n]
close $handle
report_clock_skew >> $tree_report
lappend lines "tree_minutes [expr {([clock seconds] - $started) / 60}]"

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean clock arrival, which exists once the
# tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
derate_gate_checks
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired at SS and hold at FF in one session. Hold keeps a margin
# for the hops between tiles, which flat timing reads a few ps worse than
# the tile's view. scan_en is set free for hold, so that the shift paths
# between neighbouring scan flops are repaired as well.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_case_analysis 0 [get_ports scan_en]
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
check_macros

# TIMING
estimate_parasitics -placement
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $reports/cts_paths.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $reports/cts_paths.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $reports/cts_paths.txt
set skews [skew_lines]
set_wire_rc -clock -resistance [lindex $::trunk_wire_rc 0] -capacitance [lindex $::trunk_wire_rc 1]
estimate_parasitics -placement
if {[catch {trunk_table $reports/cts_trunk.txt} message]} {
  lappend skews "trunk_table_error $message"
}
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

write_db $::env(STAGE_OUT)
write_stage_report cts [concat $lines [timing_lines] $skews [hop_lines]]
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORTS)/cts.png
