# SLACK BY CLOCK AND CORNER
# Worst and total negative slack of each clock's path group at each loaded
# corner, and the share of SLVT cells, for the stage reports.
proc timing_lines {} {
  set lines {}
  foreach corner [sta::scenes] {
    foreach clock {clk axi_clk} {
      foreach {check delay} {setup max hold min} {
        set worst ""
        set total 0.0
        foreach path [find_timing_paths -path_delay $delay -scenes $corner -path_group $clock \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          set slack [get_property $path slack]
          set total [expr {$total + $slack}]
          set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
        if {$worst eq ""} {
          set path [find_timing_paths -path_delay $delay -scenes $corner -path_group $clock -group_path_count 1]
          set worst [get_property [lindex $path 0] slack]
        }
        lappend lines [format "%s_%s_%s wns %.1f ps, tns %.1f ps" $check $clock $corner $worst $total]
      }
    }
  }

  set vt_cells [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr vt_cells $vt
    }
  }
  set logic_cells [tcl::mathop::+ {*}[dict values $vt_cells]]
  lappend lines [format "slvt_share %.1f %%" [expr {100.0 * [dict get $vt_cells SL] / $logic_cells}]]
  lappend lines [format "rvt_share %.1f %%" [expr {100.0 * [dict get $vt_cells R] / $logic_cells}]]
  return $lines
}

# CLOCK GATE ENABLES
# The tree clocks a gate's clock pin ahead of its registers by the gated
# tree below it, so a gate's enable has the least time of any path (run
# r13: the live tap gate was clocked 205 ps before its enable's source).
# Such an enable was the worst setup path at SS on extracted routes in run
# r10, found only after routing. The tree and global route
# stages therefore time every gate's enable against GATE_CHECK_DERATE times
# its setup requirement, so that repair leaves it a margin of that order.
proc derate_gate_checks {} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {![llength $gates]} {
    error "no clock gate found to derate"
  }
  set_timing_derate -cell_check -late $::env(GATE_CHECK_DERATE) $gates
  puts "gate setup checks derated by $::env(GATE_CHECK_DERATE) on [llength $gates] clock gates"
}

# TILE INSERTION DELAY
# The tile's view gives the earliest and latest rising arrival at its
# registers behind its clk pin. The midpoint stands for its registers, as
# the mean arrival does for the top's.
proc tile_insertion {corner} {
  set handle [open $::env(TILE_VIEWS)/$::env(TILE)_$corner.lib]
  set text [read $handle]
  close $handle
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $type]
    if {![regexp $pattern $text -> time]} {
      error "the $corner view of $::env(TILE) has no $type"
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# CLOCK ARRIVAL
# Arrivals in ps, each midway between early and late, as the constraints'
# mean arrival takes them: at every tile's registers (the clk pin plus the
# tile's insertion delay), and at every register of the top by clock.
proc tile_latencies {corner} {
  set insertion [tile_insertion $corner]
  set latencies [dict create]
  sta::worst_slack_cmd max
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins "[$inst getName]/clk"]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict set latencies [$inst getName] [expr {[dict get $arrival clk $corner] * 1e12 + $insertion}]
  }
  return $latencies
}

# On placement estimates every clock wire is timed at CLOCK_WIRE_LAYER's
# resistance. The tree stage sets trunk_wire_rc, a resistance and a
# capacitance per um, and then times the tiles' side of the tree at the
# trunk rule's values instead.
set ::trunk_wire_rc {}
proc tile_latencies_by_corner {} {
  if {[llength $::trunk_wire_rc]} {
    lassign $::trunk_wire_rc resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    estimate_parasitics -placement
  }
  set found [dict create]
  foreach corner [sta::scenes] {
    dict set found $corner [tile_latencies $corner]
  }
  if {[llength $::trunk_wire_rc]} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
  }
  return $found
}

proc register_latencies {clock corner} {
  set found [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  dict for {pin corners} [dict get $found $clock] {
    lappend times [expr {[dict get $corners $corner] * 1e12}]
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# CLOCK SKEW
# Skew between tiles that exchange data (chain neighbours), between the
# tiles and the top's registers, and between the two clocks' registers.
proc skew_lines {} {
  set chain [lmap inst [tile_chain] {$inst getName}]
  set lines {}
  set all_tiles [tile_latencies_by_corner]
  foreach corner [sta::scenes] {
    set tiles [dict get $all_tiles $corner]
    set neighbour 0.0
    set where ""
    for {set t 0} {$t < [llength $chain] - 1} {incr t} {
      set skew [expr {[dict get $tiles [lindex $chain [expr {$t + 1}]]] - [dict get $tiles [lindex $chain $t]]}]
      if {abs($skew) > abs($neighbour)} {
        set neighbour $skew
        set where "tile $t to [expr {$t + 1}]"
      }
    }
    set tile_times [dict values $tiles]
    set clk_times [register_latencies clk $corner]
    set axi_times [register_latencies axi_clk $corner]
    lappend lines [format "tile_latency_%s %.1f to %.1f ps" $corner \
      [tcl::mathfunc::min {*}$tile_times] [tcl::mathfunc::max {*}$tile_times]]
    lappend lines [format "neighbour_skew_%s %.1f ps, %s" $corner $neighbour $where]
    lappend lines [format "clk_latency_%s mean %.1f ps, %.1f to %.1f ps" $corner [mean $clk_times] \
      [tcl::mathfunc::min {*}$clk_times] [tcl::mathfunc::max {*}$clk_times]]
    lappend lines [format "axi_clk_latency_%s mean %.1f ps, %.1f to %.1f ps" $corner [mean $axi_times] \
      [tcl::mathfunc::min {*}$axi_times] [tcl::mathfunc::max {*}$axi_times]]
    lappend lines [format "tiles_to_top_skew_%s %.1f ps" $corner [expr {[mean $tile_times] - [mean $clk_times]}]]
    lappend lines [format "axi_clk_to_clk_skew_%s %.1f ps" $corner [expr {[mean $axi_times] - [mean $clk_times]}]]
  }
  return $lines
}

# HOPS
# Worst slack of the paths from one tile's north pins to the next tile's
# south pins, hold at every corner and setup at the first.
proc hop_lines {} {
  set from [get_pins -of_objects [get_cells -filter "ref_name == $::env(TILE)" *] -filter "direction == output"]
  set to [get_pins -of_objects [get_cells -filter "ref_name == $::env(TILE)" *] -filter "direction == input"]
  set lines {}
  foreach corner [sta::scenes] {
    foreach {check delay} {setup max hold min} {
      set path [find_timing_paths -path_delay $delay -scenes $corner -through $from -to $to -group_path_count 1]
      if {![llength $path]} {
        error "no path between tiles at $corner"
      }
      lappend lines [format "hop_%s_%s %.1f ps, %s" $check $corner [get_property [lindex $path 0] slack] \
        [get_full_name [get_property [lindex $path 0] endpoint]]]
    }
  }
  return $lines
}

# TRUNK BY NET
# Each trunk stage's buffer delay and wire delay (the latest rising arrival
# at its loads after its output) at each corner, with the routed length
# where the net has wires, so that a stage's estimate can be set against
# the extraction net by net.
proc trunk_table {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  set handle [open $path w]
  puts $handle [format "%-30s %-6s %10s %10s %10s %6s %s" net corner buffer_ps wire_ps length_um loads layers]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clk_trunk_* $name] && $name ne "clk_port_buffer"} continue
    set net [[$inst findITerm Y] getNet]
    set length -
    set layers -
    if {[$net getWire] ne "NULL"} {
      # The wire's own length reaches Tcl as a pointer, so the router's
      # report gives it, by layer.
      utl::teeStringBegin
      report_wire_length -net [$net getName] -detailed_route -verbose
      set printed [utl::teeStringEnd]
      if {![regexp {wire length: ([0-9.]+)um} $printed -> length]} {
        error "no routed length for [$net getName]"
      }
      set layers [join [lmap {all layer metres} [regexp -all -inline {Layer (M[0-9]+)\s*:\s*([0-9.]+)um} $printed] {
        expr {$metres > 0.05 ? "$layer:$metres" : [continue]}
      }] ,]
    }
    set input [::clock_arrival::at_vertex [lindex [[get_pins $name/A] vertices] 0] rise]
    set output [::clock_arrival::at_vertex [lindex [[get_pins $name/Y] vertices] 0] rise]
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    foreach corner [sta::scenes] {
      set out [dict get $output clk $corner]
      set wire 0.0
      foreach load $loads {
        set arrival [::clock_arrival::at_vertex [lindex [$load vertices] end] rise]
        set wire [expr {max($wire, [dict get $arrival clk $corner] - $out)}]
      }
      puts $handle [format "%-30s %-6s %10.1f %10.1f %10s %6d %s" [$net getName] $corner \
        [expr {($out - [dict get $input clk $corner]) * 1e12}] [expr {$wire * 1e12}] $length [llength $loads] $layers]
    }
  }
  foreach corner [sta::scenes] {
    puts $handle [format "tile_insertion_%s %.1f ps" $corner [tile_insertion $corner]]
  }
  close $handle
}

# CLOCK BUFFERS
# A buffer is centred on its point and left to the legalizer. A new net from
# its output takes over the loads it is given.
proc clock_buffer {master name x y} {
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc drive {inst loads {name ""}} {
  set net [odb::dbNet_create [ord::get_db_block] [expr {$name eq "" ? "[$inst getName]_out" : $name}]]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

# DELAY BUFFERS AND BALANCE
# Delay buffers go in front of a register tree's roots. A shortfall is how
# much later the tiles' registers (for clk) or clk's registers (for
# axi_clk) are clocked than the clock's own registers, at each corner.
proc delay_buffer {loads name x y} {
  set net [[lindex $loads 0] getNet]
  set inst [clock_buffer $::env(DELAY_BUFFER) $name $x $y]
  drive $inst $loads
  [$inst findITerm A] connect $net
}

proc shortfalls {clock} {
  set found {}
  if {$clock eq "clk"} {
    set all_tiles [tile_latencies_by_corner]
  }
  foreach corner [sta::scenes] {
    if {$clock eq "clk"} {
      set target [mean [dict values [dict get $all_tiles $corner]]]
    } else {
      set target [mean [register_latencies clk $corner]]
    }
    lappend found [expr {$target - [mean [register_latencies $clock $corner]]}]
  }
  return $found
}

proc worst_after {shorts steps count} {
  set worst 0.0
  foreach short $shorts step $steps {
    set worst [expr {max($worst, abs($short - $count * $step))}]
  }
  return $worst
}
