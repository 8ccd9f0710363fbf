read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set passes 0

proc verdict {name ok detail} {
  if {$ok} {
    incr ::passes
    puts "PASS $name: $detail"
  } else {
    incr ::failures
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# TARGETS
set target_utilization 0.58
set utilization_band {0.54 0.59}
set final_utilization_band {0.57 0.59}
set aspect_band {1.8 2.2}
set top_signal_layer M5
set chain_layer M5
set side_layer M4
set supply_layer M6
set flop_cell DFFHQNx1_ASAP7_75t_L
set scan_flop_cell SDFHx1_ASAP7_75t_L
set scan_flop_cells {SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R}   ;# the RVT twin holds the product registers
set clock_gate_cell ICGx1_ASAP7_75t_L
set slice_depth 2.7 ;# ten rows: the slices fill nine at the south edge and six at the north

# FLOW SETTINGS
verdict setting_utilization [expr {$::env(CORE_UTILIZATION) == $target_utilization}] \
  "CORE_UTILIZATION $::env(CORE_UTILIZATION)"
set layer_order [lmap layer [$tech getLayers] {$layer getName}]
verdict setting_routing_layer \
  [expr {[lsearch -exact $layer_order $::env(MAX_ROUTING_LAYER)] <= [lsearch -exact $layer_order $top_signal_layer]}] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
verdict setting_pin_layers \
  [expr {$::env(PIN_LAYER_CHAIN) eq $chain_layer && $::env(PIN_LAYER_SIDE) eq $side_layer && $::env(PIN_LAYER_SUPPLY) eq $supply_layer}] \
  "chain $::env(PIN_LAYER_CHAIN), east $::env(PIN_LAYER_SIDE), supply $::env(PIN_LAYER_SUPPLY)"
verdict setting_scan_twin [expr {$::env(FLOP_CELL) eq $flop_cell && $::env(SCAN_FLOP_CELL) eq $scan_flop_cell}] \
  "$::env(FLOP_CELL) becomes $::env(SCAN_FLOP_CELL)"

# STAGE
# A routed database is the final one. Its flops must all be scan flops in the
# declared chains, and its utilization holds the clock tree and the repair.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts "database $::env(CHECK_DB), [expr {$routed ? "routed" : "placed"}]"

# OUTLINE AND UTILIZATION
# Utilization counts cells and taps over the core, fill aside. On a placed
# database every flop that is still a plain flop is grown to its scan twin,
# and the band reaches below the target by the floorplan's allowance for the
# repair after the clock tree.
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {$aspect >= [lindex $aspect_band 0] && $aspect <= [lindex $aspect_band 1]}] \
  [format "%.2f x %.2f um, width over height %.2f" [microns [$die dx]] [microns [$die dy]] $aspect]

set flop_master [$db findMaster $flop_cell]
set scan_master [$db findMaster $scan_flop_cell]
set growth [expr {double([$scan_master getWidth] - [$flop_master getWidth]) * [$flop_master getHeight]}]
set area 0.0
set flops 0
set scan_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isSequential] && [$master getName] ne $clock_gate_cell} {
    if {[$master getName] eq $flop_cell} {
      incr flops
    } elseif {[$master getName] in $scan_flop_cells} {
      lappend scan_flops $inst
    } else {
      lappend other_flops [$inst getName]
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set placed [expr {$area / $core_area}]
if {$routed} {
  verdict utilization [expr {$placed >= [lindex $final_utilization_band 0] && $placed <= [lindex $final_utilization_band 1]}] \
    [format "%.1f%% with scan flops, clock tree and repair, band %.0f to %.0f%%" [expr {100 * $placed}] \
      [expr {100 * [lindex $final_utilization_band 0]}] [expr {100 * [lindex $final_utilization_band 1]}]]
} else {
  set with_scan [expr {($area + $flops * $growth) / $core_area}]
  verdict utilization [expr {$with_scan >= [lindex $utilization_band 0] && $with_scan <= [lindex $utilization_band 1]}] \
    [format "%.1f%% placed, %.1f%% with scan flops, band %.0f to %.0f%%" [expr {100 * $placed}] [expr {100 * $with_scan}] \
      [expr {100 * [lindex $utilization_band 0]}] [expr {100 * [lindex $utilization_band 1]}]]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
verdict macros [expr {[llength $macros] == 0}] "[llength $macros] macros, the tile has none"

# PIN SIDES
proc pin_box {term} {
  set pins [$term getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc edge_of {box} {
  lassign $box layer x0 y0 x1 y1
  set die [[ord::get_db_block] getDieArea]
  if {$y0 == [$die yMin]} {return south}
  if {$y1 == [$die yMax]} {return north}
  if {$x1 == [$die xMax]} {return east}
  if {$x0 == [$die xMin]} {return west}
  return inside
}

set misplaced {}
set pairs 0
set unpaired {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set box [pin_box $term]
  if {$box eq ""} {
    lappend misplaced "$name has no single pin shape"
    continue
  }
  set edge [edge_of $box]
  set layer [lindex $box 0]
  if {[regexp {^(in_|scan_in)} $name]} {
    set want [list south $chain_layer]
  } elseif {[regexp {^(out_|scan_out)} $name]} {
    set want [list north $chain_layer]
  } elseif {[regexp {^(clk|tile_index|scan_en)} $name]} {
    set want [list east $side_layer]
  } else {
    set want {unknown unknown}
  }
  if {[list $edge $layer] ne $want} {
    lappend misplaced "$name on $edge $layer"
  }
  if {[regexp {^in_(.*)$} $name -> rest] || [regexp {^scan_in(.*)$} $name -> rest]} {
    set partner [$block findBTerm [expr {[string match in_* $name] ? "out_$rest" : "scan_out$rest"}]]
    if {$partner eq "NULL" || [lindex [pin_box $partner] 1] != [lindex $box 1]} {
      lappend unpaired $name
    } else {
      incr pairs
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] ", "] : "chain pins south and north on $chain_layer, clock, position and scan enable east on $side_layer"}]
verdict pin_pairs [expr {[llength $unpaired] == 0 && $pairs > 0}] \
  [expr {[llength $unpaired] ? "not above their outputs: [lrange $unpaired 0 4]" : "$pairs inputs at the x of their outputs"}]

set supply_pins {}
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  set layers {}
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  lappend supply_pins [expr {[llength $layers] > 0 && [lsort -unique $layers] eq $supply_layer}]
}
verdict supply_pins [expr {[lsort -unique $supply_pins] eq 1}] "VDD and VSS pins on $supply_layer"

# SIGNAL LAYERS
proc wire_layers {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers [dict create]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set layers [$layer getName] 1
    }
  }
  return [dict keys $layers]
}

set high {}
set top_index [lsearch -exact $layer_order $top_signal_layer]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer [wire_layers $wire] {
    if {[lsearch -exact $layer_order $layer] > $top_index} {
      lappend high [$net getName]
    }
  }
}
verdict signal_layers [expr {[llength $high] == 0}] \
  [expr {[llength $high] ? "above $top_signal_layer: [lrange $high 0 4]" : "no signal wire above $top_signal_layer"}]

# SLICE REGISTERS
# The same registers as the slice placement, named independently here: each
# sits FIXED in the column of its pin, within the scan flop's footprint, and
# within the slice depth of its edge.
set groups {
  {in_sum_q {(?:^|\.)in_sum_q\[([0-9]+)\]} {in_sum\[$bit\]} south 120}
  {window_q {(?:^|\.)window_q\[([0-9]+)\]} {in_sample\[[expr {$bit % 48}]\]} south 84}
  {window_valid_q {(?:^|\.)window_valid_q\[([0-9]+)\]} {in_sample_valid\[[expr {$bit % 4}]\]} south 4}
  {out_sum_q {(?:^|\.)out_sum_q\[([0-9]+)\]} {out_sum\[$bit\]} north 120}
}
set reach [expr {[$scan_master getWidth] / 2 + 2 * [[$flop_master getSite] getWidth]}]
set depth [expr {round($slice_depth * $dbu)}]
foreach group $groups {
  lassign $group label pattern pin_format edge expected
  set found 0
  set strays {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [string map {\\ {}} [$inst getName]] -> bit]} continue
    incr found
    set pin [$block findBTerm [subst $pin_format]]
    set box [$inst getBBox]
    set column [expr {([$box xMin] + [$box xMin] + [$flop_master getWidth]) / 2}]
    set pin_x [expr {([lindex [pin_box $pin] 1] + [lindex [pin_box $pin] 3]) / 2}]
    set from_edge [expr {$edge eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
    if {![$inst isFixed] || abs($column - $pin_x) > $reach || $from_edge > $depth} {
      lappend strays [$inst getName]
    }
  }
  verdict "slices $label" \
    [expr {$found >= $expected && [llength $strays] == 0}] \
    [expr {[llength $strays] ? "[llength $strays] of $found outside their slice: [lrange $strays 0 2]" : "$found registers fixed under their pins"}]
}

# SPARE FLOPS
# A spare flop has its clock on a tie cell of its cluster and stays out of
# the chains until a metal fix stitches it in. Any other flop must be in a
# chain, so a functional flop with its scan pins tied off still fails.
proc is_spare_flop {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set spare_flops {}
set functional_flops {}
foreach flop $scan_flops {
  if {[is_spare_flop $flop]} {
    lappend spare_flops $flop
  } else {
    lappend functional_flops $flop
  }
}
puts "note: [llength $spare_flops] spare flops with the clock on a tie cell are left out of the scan checks\
  ([string map {\\ {}} [lrange [lmap flop $spare_flops {$flop getName}] 0 2]] ...)"
set scan_flops $functional_flops

# SCAN
if {$routed} {
  verdict scan_flops [expr {[llength $other_flops] == 0 && $flops == 0}] \
    [expr {[llength $other_flops] || $flops ? "not one of $scan_flop_cells: $flops plain flops, [lrange $other_flops 0 4]" : "[llength $scan_flops] flops, each one of $scan_flop_cells"}]
} else {
  verdict scan_flops [expr {[llength $other_flops] == 0}] \
    [expr {[llength $other_flops] ? "no scan twin: [lrange $other_flops 0 4]" : "$flops flops, each a $flop_cell or one of $scan_flop_cells"}]
}

set chains 0
for {set c 0} {$c < 4} {incr c} {
  if {[$block findBTerm "scan_in\[$c\]"] ne "NULL" && [$block findBTerm "scan_out\[$c\]"] ne "NULL"} {
    incr chains
  }
}
verdict scan_ports [expr {$chains == 4}] "$chains chains with scan_in at the south and scan_out at the north"

# Each test enable is driven from scan_en, through buffers at most. The
# enable tree of 1,700 loads can be some ten buffers deep.
proc on_scan_enable {iterm} {
  set net [$iterm getNet]
  for {set hops 0} {$hops < 32 && $net ne "NULL"} {incr hops} {
    if {[llength [$net getBTerms]]} break
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net ne "NULL" && [lsearch -exact [lmap term [$net getBTerms] {$term getName}] scan_en] >= 0}]
}

set loose {}
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  incr gates
  if {![on_scan_enable [$inst findITerm SE]]} {
    lappend loose [$inst getName]
  }
}
verdict clock_gates [expr {$gates > 0 && [llength $loose] == 0}] \
  [expr {[llength $loose] ? "test enable not on scan_en: [lrange $loose 0 4]" : "$gates $clock_gate_cell with SE on scan_en"}]

# CHAINS
# Each chain is traced in the netlist from its scan_in pin, through buffers
# and inverters, from one flop's QN to the next flop's SI, until it reaches
# its scan_out pin. It must meet the flops in the declared order.
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {![$master isSequential] && $inputs == 1 && $outputs == 1}]
}

proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found [list port [$term getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $::scan_flop_cells && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater [$inst getMaster]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return $found
}

if {!$routed} {
  puts "note: the chains are stitched after placement and checked on the routed database"
} else {
  set declared [dict create]
  if {![info exists ::env(SCAN_CHAIN_FILE)] || ![file exists $::env(SCAN_CHAIN_FILE)]} {
    verdict chain_declaration 0 "no chain declaration found"
  } else {
    set handle [open $::env(SCAN_CHAIN_FILE)]
    while {[gets $handle line] >= 0} {
      if {[regexp {^chain (\S+) (\S+) ([0-9]+)$} $line -> scan_in scan_out length]} {
        set chain $scan_in
        dict set declared $chain [dict create out $scan_out length $length flops {}]
      } else {
        dict with declared $chain {lappend flops $line}
      }
    }
    close $handle
  }

  set stitched [dict create]
  dict for {scan_in chain} $declared {
    set net [[$block findBTerm $scan_in] getNet]
    set order {}
    set end ""
    while {[llength $order] <= [llength $scan_flops]} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set end "[llength $loads] scan loads after [llength $order] flops"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      lappend order [$object getName]
      dict incr stitched [$object getName]
      set net [[$object findITerm QN] getNet]
    }
    set expected [dict get $chain out]
    set differs ""
    foreach traced $order listed [dict get $chain flops] {
      if {$traced ne $listed} {
        set differs ", not in the declared order from $traced on"
        break
      }
    }
    verdict "chain $scan_in" \
      [expr {$end eq $expected && $differs eq "" && [llength $order] == [dict get $chain length]}] \
      "[llength $order] flops traced to $end$differs, [dict get $chain length] declared to $expected"
  }

  set unstitched {}
  foreach flop $scan_flops {
    if {![dict exists $stitched [$flop getName]] || [dict get $stitched [$flop getName]] != 1} {
      lappend unstitched [$flop getName]
    }
  }
  verdict chains [expr {[dict size $declared] == 4 && [llength $unstitched] == 0}] \
    [expr {[llength $unstitched] ? "[llength $unstitched] flops in no chain or in several: [lrange $unstitched 0 2]" : "[dict size $declared] chains hold all [llength $scan_flops] flops once"}]

  set loose {}
  foreach flop $scan_flops {
    if {![on_scan_enable [$flop findITerm SE]]} {
      lappend loose [$flop getName]
    }
  }
  verdict scan_enable [expr {[llength $loose] == 0}] \
    [expr {[llength $loose] ? "SE not on scan_en: [lrange $loose 0 4]" : "every SE on scan_en"}]
}

puts "floorplan check: $passes passed, $failures failed"
if {$failures} {
  exit 1
}
