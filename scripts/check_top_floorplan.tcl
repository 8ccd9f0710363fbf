read_db $::env(ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-18s %s" $name $detail]
  } else {
    puts [format "FAIL %-18s %s" $name $detail]
    incr failures
  }
}

# TILES IN CHAIN ORDER
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TILE)} {
    lappend tiles $inst
  }
}
set starts {}
foreach inst $tiles {
  set net [[$inst findITerm in_rst] getNet]
  set from_tile 0
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $tiles [$iterm getInst]] >= 0 && [[$iterm getMTerm] getName] eq "out_rst"} {
      set from_tile 1
    }
  }
  if {!$from_tile} {
    lappend starts $inst
  }
}
set chain [lrange $starts 0 0]
while {[llength $starts] == 1 && [llength $chain] <= [llength $tiles]} {
  set net [[[lindex $chain end] findITerm out_rst] getNet]
  set next ""
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $tiles [$iterm getInst]] >= 0 && [[$iterm getMTerm] getName] eq "in_rst"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} break
  lappend chain $next
}
verdict tiles [expr {[llength $tiles] == 16 && [llength $chain] == 16}] \
  "[llength $tiles] tiles, [llength $chain] linked by the reset hop"
if {[llength $chain] != 16} {
  error "tile chain incomplete, no further checks"
}

# COLUMNS AND ORIENTATIONS
# Tiles 0 to 7 climb the west column in R0, tiles 8 to 15 come down the east
# column in R180.
set ok 1
set detail ""
set west [[[lindex $chain 0] getBBox] xMin]
set east [[[lindex $chain 15] getBBox] xMin]
for {set t 0} {$t < 16} {incr t} {
  set inst [lindex $chain $t]
  set box [$inst getBBox]
  if {$t < 8} {
    set want_x $west
    set want_orient R0
    set below [expr {$t > 0 ? [lindex $chain [expr {$t - 1}]] : ""}]
  } else {
    set want_x $east
    set want_orient R180
    set below [expr {$t < 15 ? [lindex $chain [expr {$t + 1}]] : ""}]
  }
  if {[$box xMin] != $want_x || [$inst getOrient] ne $want_orient || ![$inst isFixed]} {
    set ok 0
    append detail " tile $t at [um [$box xMin]] [$inst getOrient] [$inst getPlacementStatus];"
  }
  if {$below ne "" && [[$below getBBox] yMax] > [$box yMin]} {
    set ok 0
    append detail " tile $t not above its neighbour;"
  }
}
verdict columns [expr {$ok && $east > $west}] \
  [expr {$ok ? "west x [um $west] R0, east x [um $east] R180, all fixed" : $detail}]

# CHANNELS
# Every channel between tiles, the centre channel and the north turn are at
# most the specification's 12 um.
set limit 12.0
set widest 0.0
set where ""
for {set t 0} {$t < 16} {incr t} {
  if {$t == 7 || $t == 15} continue
  set lower [lindex $chain [expr {$t < 8 ? $t : $t + 1}]]
  set upper [lindex $chain [expr {$t < 8 ? $t + 1 : $t}]]
  set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  if {$gap > $widest} {
    set widest $gap
    set where "above tile [expr {$t < 8 ? $t : $t + 1}]"
  }
}
verdict row_channels [expr {$widest <= $limit}] [format "widest %.3f um %s" $widest $where]

set centre 1e9
set centre_max 0.0
for {set t 0} {$t < 8} {incr t} {
  set left [lindex $chain $t]
  set right [lindex $chain [expr {15 - $t}]]
  set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  set centre [expr {min($centre, $gap)}]
  set centre_max [expr {max($centre_max, $gap)}]
}
verdict centre_channel [expr {$centre_max <= $limit && $centre > 0}] \
  [format "%.3f to %.3f um" $centre $centre_max]

set core [$block getCoreArea]
set turn [um [expr {[$core yMax] - max([[[lindex $chain 7] getBBox] yMax], [[[lindex $chain 8] getBBox] yMax])}]]
verdict north_turn [expr {$turn <= $limit && $turn > 0}] [format "%.3f um above tiles 7 and 8" $turn]

# PINS
# Every signal pin is on the south edge. Each bus runs from bit 0 in the
# west. The sample input lies under tile 0, the sample output under tile 15,
# the AXI port and irq between them, and clk at the middle of the edge.
set pins [dict create]
set off_edge {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set bpins [$term getBPins]
  if {![llength $bpins]} {
    lappend off_edge "[$term getName] (unplaced)"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  if {[$box yMin] != [$die yMin]} {
    lappend off_edge [$term getName]
  }
  dict set pins [$term getName] [expr {([$box xMin] + [$box xMax]) / 2}]
}
verdict south_edge [expr {![llength $off_edge]}] \
  [expr {[llength $off_edge] ? "off the south edge: [lrange $off_edge 0 7]" : "[dict size $pins] pins"}]

proc bus_bits {pins name} {
  set bits {}
  dict for {pin x} $pins {
    if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base bit] && $base eq $name} {
      lappend bits [list $bit $x]
    }
  }
  return [lsort -integer -index 0 $bits]
}

set reversed {}
foreach bus {adc_data eq_data s_axi_awaddr s_axi_wdata s_axi_wstrb s_axi_bresp s_axi_araddr
    s_axi_rdata s_axi_rresp scan_in scan_out} {
  set previous ""
  if {![llength [bus_bits $pins $bus]]} {
    lappend reversed "$bus (missing)"
  }
  foreach bit [bus_bits $pins $bus] {
    if {$previous ne "" && [lindex $bit 1] <= $previous} {
      lappend reversed $bus
      break
    }
    set previous [lindex $bit 1]
  }
}
verdict bit_order [expr {![llength $reversed]}] \
  [expr {[llength $reversed] ? "not west to east: $reversed" : "every bus from bit 0 in the west"}]

proc span {pins pattern} {
  set xs {}
  dict for {pin x} $pins {
    if {[string match $pattern $pin]} {
      lappend xs $x
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

lassign [span $pins adc_*] adc_left adc_right
lassign [span $pins eq_*] eq_left eq_right
lassign [span $pins s_axi_*] axi_left axi_right
lassign [span $pins irq] irq_x
set tile0 [[lindex $chain 0] getBBox]
set tile15 [[lindex $chain 15] getBBox]
verdict sample_pins [expr {$adc_left >= [$tile0 xMin] && $adc_right <= [$tile0 xMax]
    && $eq_left >= [$tile15 xMin] && $eq_right <= [$tile15 xMax]}] \
  [format "adc %.1f to %.1f um under tile 0, eq %.1f to %.1f um under tile 15" \
    [um $adc_left] [um $adc_right] [um $eq_left] [um $eq_right]]
verdict axi_pins [expr {$axi_left > $adc_right && $axi_right < $eq_left && $irq_x > $adc_right && $irq_x < $eq_left}] \
  [format "s_axi %.1f to %.1f um, irq %.1f um" [um $axi_left] [um $axi_right] [um $irq_x]]

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_offset [um [expr {abs([dict get $pins clk] - $middle)}]]
verdict clock_pin [expr {$clock_offset <= 1.0}] [format "clk %.3f um from the middle" $clock_offset]

# ROUTING LAYERS
# Signals use M1 to M7, and M8 and M9 carry only the supplies.
set top_signal [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set limit_layer [$tech findLayer M7]
verdict signal_layers [expr {[$top_signal getRoutingLevel] <= [$limit_layer getRoutingLevel]}] \
  "flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

set high {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$limit_layer getRoutingLevel]} {
        lappend high [$term getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > [$limit_layer getRoutingLevel]} {
        lappend high [$net getName]
      }
    }
  }
}
set supply_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
verdict power_layers [expr {![llength $high] && [dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
  [expr {[llength $high] ? "signals above M7: [lrange [lsort -unique $high] 0 7]" : "supply straps on [lsort [dict keys $supply_layers]]"}]

# STAGE
# From the scan stage on, every flop of the top is a scan flop on chain 4
# (clk) or chain 5 (axi_clk), and a routed database is the final one.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# SPARE FLOPS
# A spare flop is kept off the chains: it is named spare_ and its clock pin
# is held by a tie cell. A flop with either missing counts as functional
# and must be on a chain.
proc is_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match CORE_TIE* [[[$iterm getInst] getMaster] getType]]} {
      return 1
    }
  }
  return 0
}

set plain {}
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $::env(FLOP_CELL)} {
    lappend plain $inst
  } elseif {$name eq $::env(SCAN_FLOP_CELL) && [is_spare $inst]} {
    lappend spare_flops $inst
  } elseif {$name eq $::env(SCAN_FLOP_CELL)} {
    lappend scan_flops $inst
  }
}
set scanned [expr {[llength $scan_flops] > 0 || $routed}]
puts "database $::env(ODB), [expr {$routed ? "routed" : $scanned ? "scanned" : "placed"}]"

# SCAN
if {$scanned} {
  verdict scan_flops [expr {![llength $plain]}] \
    "[llength $scan_flops] $::env(SCAN_FLOP_CELL), [llength $plain] $::env(FLOP_CELL) left, [llength $spare_flops] spare flops"
} else {
  verdict scan_flops [expr {![llength $scan_flops]}] \
    "[llength $plain] $::env(FLOP_CELL) before the scan stage, [llength $spare_flops] spare flops"
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return 0
  }
  set inputs [llength [lsearch -all [lmap mterm [$master getMTerms] {$mterm getIoType}] INPUT]]
  return [expr {$inputs == 1 && [regexp {^(BUF|INV)} [$master getName]]}]
}

proc first_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  return ""
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port that a pin's net comes from, through repeaters and clock gates.
proc source_port {net} {
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set output [driver $net]
    if {$output eq ""} break
    set inst [$output getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[first_pin $inst input] getNet]
    } else {
      break
    }
  }
  return ""
}

# The scan inputs and scan_out pins that a net reaches through repeaters.
proc scan_successors {net} {
  set inputs {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getBTerms] {
      lappend ports [$term getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $iterm
      } elseif {[$iterm isInputSignal] && [is_repeater $inst]} {
        lappend nets [[first_pin $inst output] getNet]
      }
    }
  }
  return [list $inputs $ports]
}

# CHAINS
# Each of the top's chains is traced from its scan_in pin, through repeaters,
# from one flop's QN to the next flop's SI, to its scan_out pin. Its flops
# must all be clocked from its own clock port, and its last flop must not be
# the first stage of a reset synchronizer.
if {$scanned} {
  set chained [dict create]
  foreach {bit clock} {4 clk 5 axi_clk} {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set flops {}
    set ended 0
    set strays {}
    while {[llength $flops] <= [llength $scan_flops]} {
      lassign [scan_successors $net] inputs ports
      if {"scan_out\[$bit\]" in $ports} {
        set ended 1
        break
      }
      if {[llength $inputs] != 1} break
      set inst [[lindex $inputs 0] getInst]
      lappend flops $inst
      if {[source_port [[$inst findITerm CLK] getNet]] ne $clock} {
        lappend strays [$inst getName]
      }
      set net [[$inst findITerm QN] getNet]
    }
    set last [lindex $flops end]
    set first_stage [expr {$last ne "" && [source_port [[$last findITerm D] getNet]] in {rst_n axi_rst_n}}]
    foreach flop $flops {
      dict incr chained [$flop getName]
    }
    verdict chain_$bit [expr {$ended && [llength $flops] && ![llength $strays] && !$first_stage}] \
      [expr {!$ended ? "scan_in\[$bit\] does not reach scan_out\[$bit\] after [llength $flops] flops" :
        [llength $strays] ? "[llength $strays] flops not on $clock: [lrange $strays 0 2]" :
        $first_stage ? "ends on the synchronizer stage [$last getName]" :
        "[llength $flops] flops on $clock, last [$last getName]"}]
  }
  set twice 0
  foreach count [dict values $chained] {
    if {$count > 1} {
      incr twice
    }
  }
  set missing {}
  foreach flop $scan_flops {
    if {![dict exists $chained [$flop getName]]} {
      lappend missing [$flop getName]
    }
  }
  verdict chain_cover [expr {[dict size $chained] == [llength $scan_flops] && !$twice && ![llength $missing]}] \
    [expr {[llength $missing] ? "[llength $missing] functional flops on no chain: [lrange $missing 0 2]" :
      "[dict size $chained] of [llength $scan_flops] scan flops on chains 4 and 5, $twice on more than one"}]
  set spares_chained [lmap flop $spare_flops {expr {[dict exists $chained [$flop getName]] ? [$flop getName] : [continue]}}]
  verdict spare_flops [expr {![llength $spares_chained]}] \
    [expr {[llength $spares_chained] ? "[llength $spares_chained] spare flops on a chain: [lrange $spares_chained 0 2]" :
      "[llength $spare_flops] spare flops off the chains, clock and inputs tied for metal-only fixes"}]
}

# THRESHOLD VOLTAGES
# SLVT is held to 32% of the cells.
set vt_cells [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_cells $vt
  }
}
set share [expr {100.0 * [dict get $vt_cells SL] / [tcl::mathop::+ {*}[dict values $vt_cells]]}]
verdict slvt_share [expr {$share <= 32.0}] [format "%.1f %% of the top's cells" $share]

if {$failures} {
  error "$failures floorplan checks failed"
}
puts "floorplan checks passed"
