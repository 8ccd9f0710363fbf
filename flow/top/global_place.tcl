source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/top/plan.tcl

read_db $::env(STAGE_IN)
read_checked_sdc $::env(TOP_SDC)
check_constrained
check_macros
check_supplies

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]

# PIN REGISTERS
# Every register that takes a pin straight in, or drives one through at most
# a buffer or an inverter, is placed under that pin before the rest: the
# port registers in the bottom rows of the strip, and the registers of the
# chain start and chain end in its top rows, under the south pins of tile 0
# and tile 15. Each gets the footprint of its scan twin, so the scan swap,
# which keeps the origin, leaves them legal.
set flop_master [$db findMaster $::env(FLOP_CELL)]
set footprint [[$db findMaster $::env(SCAN_FLOP_CELL)] getWidth]
set site_width [[$flop_master getSite] getWidth]

proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && [[$inst getMaster] getType] eq "CORE"}]
}

proc pin_registers {net} {
  set flop $::env(FLOP_CELL)
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $flop && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[$iterm isOutputSignal] && [[$inst getMaster] getName] eq $flop} {
      lappend found $inst
    } elseif {[$iterm isOutputSignal] && [single_input $inst]} {
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        foreach driver [[$input getNet] getITerms] {
          if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $flop} {
            lappend found [$driver getInst]
          }
        }
      }
    } elseif {[$iterm isInputSignal] && [single_input $inst]} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        foreach sink [[$output getNet] getITerms] {
          if {[[[$sink getInst] getMaster] getName] eq $flop && [[$sink getMTerm] getName] eq "D"} {
            lappend found [$sink getInst]
          }
        }
      }
    }
  }
  return $found
}

# The strip ends at the lowest tile, as placed on the tracks.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles $inst
  }
}
set strip_top [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] yMin}]]
set row_pitch [expr {round([plan teq_row_pitch] * $dbu)}]

set targets {bottom {} top {}}
set seen [dict create]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND CLOCK} || [$term getNet] eq "NULL"} continue
  set box [[lindex [$term getBPins] 0] getBBox]
  foreach inst [pin_registers [$term getNet]] {
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    dict lappend targets bottom [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
  }
}
foreach tile $tiles {
  set south [[$tile getBBox] yMin]
  if {$south - $strip_top > $row_pitch / 2} continue
  foreach iterm [$tile getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    if {[$box yMin] != $south} continue
    foreach inst [pin_registers [$iterm getNet]] {
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      dict lappend targets top [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
    }
  }
}

# Rows of the strip, nearest the edge first. Fixed cells already in a row
# (taps and end caps) block their span.
set strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $strip_top - $halo_y} {
    lappend strip_rows $row
  }
}
set strip_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $strip_rows]
set row_order [dict create bottom $strip_rows top [lreverse $strip_rows]]

set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc is_free {spans left right} {
  foreach span $spans {
    lassign $span start end
    if {$left < $end && $start < $right} {
      return 0
    }
  }
  return 1
}

# Registers go from west to east, each into the row nearest its edge where
# its footprint is free right at its pin, shifted by up to three sites.
set lines {}
foreach edge {bottom top} {
  set deepest 0
  set worst 0
  foreach target [lsort -integer -index 0 [dict get $targets $edge]] {
    lassign $target x inst
    set placed 0
    set depth 0
    foreach row [dict get $row_order $edge] {
      set box [$row getBBox]
      if {$x < [$box xMin] || $x > [$box xMax]} continue
      set y [$box yMin]
      set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
      set origin [expr {[$box xMin] + $site_width * round(double($x - $footprint / 2 - [$box xMin]) / $site_width)}]
      foreach shift {0 -1 1 -2 2 -3 3} {
        set left [expr {$origin + $shift * $site_width}]
        if {$left < [$box xMin] || $left + $footprint > [$box xMax]} continue
        if {[is_free $spans $left [expr {$left + $footprint}]]} {
          $inst setOrient [$row getOrient]
          $inst setLocation $left $y
          $inst setPlacementStatus FIRM
          dict lappend taken $y [list $left [expr {$left + $footprint}]]
          set placed 1
          break
        }
      }
      if {$placed} break
      incr depth
    }
    if {!$placed} {
      error "no room for [$inst getName] near its pin at x = [expr {double($x) / $dbu}] um"
    }
    set deepest [expr {max($deepest, $depth + 1)}]
    set worst [expr {max($worst, abs([[$inst getBBox] xMin] + [$flop_master getWidth] / 2 - $x))}]
  }
  if {![llength [dict get $targets $edge]]} {
    error "no pin registers found at the $edge of the strip"
  }
  lappend lines "pin_registers_$edge [llength [dict get $targets $edge]]"
  lappend lines "pin_register_rows_$edge $deepest"
  lappend lines [format "pin_register_offset_$edge %.3f um" [expr {double($worst) / $dbu}]]
}

# CHANNELS
# The strip holds the top's logic. Everything above it is kept from the
# placer by a soft blockage, so that the channels keep their rows for the
# clock branches and for hold and repair buffers, which may still use them.
set blockage [odb::dbBlockage_create $block [$core xMin] [expr {$strip_top - $halo_y}] [$core xMax] [$core yMax]]
$blockage setSoft

# PORT BUFFERS
buffer_ports -buffer_cell $::env(PORT_BUFFER)
global_connect

# PLACEMENT
# The placer keeps the cells that its timing pass resized or added, and
# those come without supply connections.
global_placement -timing_driven -density $::env(PLACE_DENSITY)
global_connect

# MIRROR RESET
# The copy of core_rst_ack_q that clears the two tap mirrors goes to the
# centre of the live tap mirror, so that the clear of their 1,688 gates
# starts beside them. The placer left it beside core_rst_seen_q, the other
# register of its input, about 40 um east of the mirror (trial t29).
set mirror_ack [$block findInst {u_core_ctrl.mirror_rst_ack_q$_DFF_P_}]
if {$mirror_ack eq "NULL"} {
  error "no register u_core_ctrl.mirror_rst_ack_q"
}
set mirror_x {}
set mirror_y {}
foreach inst [$block getInsts] {
  if {[string match {u_core_ctrl.live_tap_q*} [$inst getName]]} {
    set box [$inst getBBox]
    lappend mirror_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend mirror_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {![llength $mirror_x]} {
  error "no register of the live tap mirror"
}
set centre_x [expr {round(double([tcl::mathop::+ {*}$mirror_x]) / [llength $mirror_x])}]
set centre_y [expr {round(double([tcl::mathop::+ {*}$mirror_y]) / [llength $mirror_y])}]
$mirror_ack setLocation [expr {$centre_x - [[$mirror_ack getMaster] getWidth] / 2}] \
  [expr {$centre_y - [[$mirror_ack getMaster] getHeight] / 2}]
lappend lines [format "mirror_reset_register %.1f %.1f um, %d mirror registers" \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] [llength $mirror_x]]

# REPAIR
estimate_parasitics -placement
repair_design
global_connect
check_supplies
estimate_parasitics -placement

# TIMING
# Worst slack of each clock's paths at the slow corner, with derates and
# uncertainty from the SDC.
set timing $::env(REPORTS)/global_place_timing.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $timing
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 1 -digits 1 >> $timing
foreach clock {clk axi_clk} {
  set path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  lappend lines [format "setup_slack_%s %.1f ps" $clock [get_property [lindex $path 0] slack]]
}
lappend lines [format "setup_tns %.1f ps" [total_negative_slack -max]]
lappend lines [format "hold_slack %.1f ps" [worst_slack -min]]

# STRIP UTILIZATION
# Tap and end cap cells stand in every row, the channels' too, so only logic
# cells count as placed above the strip.
set strip_area 0.0
foreach row $strip_rows {
  set box [$row getBBox]
  set strip_area [expr {$strip_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set above 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[[$inst getBBox] yMax] <= $strip_top} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  } elseif {[$master getType] eq "CORE"} {
    incr above
  }
}
lappend lines [format "strip_utilization %.1f %%" [expr {100.0 * $cell_area / $strip_area}]]
lappend lines "logic_cells_above_strip $above"

# UNIT CENTRES
# Mean x of each unit's registers, which keep the unit's instance name.
set units [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(u_[a-z_]+)\\?\.} [$inst getName] -> unit]} continue
  dict lappend units $unit [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
}
foreach unit [lsort [dict keys $units]] {
  set xs [dict get $units $unit]
  lappend lines [format "unit_x %-18s %6.1f um, %d registers" $unit \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [llength $xs]]
}

write_db $::env(STAGE_OUT)
write_stage_report global_place $lines

# PICTURE
# The supply nets are hidden, or the M8 and M9 straps would cover the cells.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORTS)/global_place.png
