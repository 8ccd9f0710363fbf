source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/wires.tcl
source flow/top/plan.tcl
source flow/top/timing.tcl
source flow/top/balance.tcl
source flow/top/split.tcl

# ECO ON THE ROUTED DATABASE
# One round of repair on the routed top, timed on its extracted parasitics:
# slew, capacitance and fanout, then setup at SS and hold at FF, each only
# where it fails. Cells that the round leaves alone stay locked where they
# are; new and resized cells are legalized, and only their nets are routed
# again.
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The tile's views carry the tile's own derates, early and late, so the
# tiles take none from the constraints.
set_timing_derate -early -cell_delay 1.0 [get_cells -filter "ref_name == $::env(TILE)" *]
set_timing_derate -late -cell_delay 1.0 [get_cells -filter "ref_name == $::env(TILE)" *]

set reports $::env(REPORTS)
set block [ord::get_db_block]

proc new_cells {placed} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $placed [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# PARASITICS BEFORE
# Extraction rewrites the wire of every net in its session and drops the
# router's patches, so that the router would get a database that differs
# from the routed one on every net. The routed database is extracted in a
# session of its own instead. Each corner reads the SPEF with -corner, since
# one read for both corners left the fast corner's hold off.
set spef $::env(STAGE_DIR)/9_4_eco_input.spef
exec env EXTRACT_DB=$::env(STAGE_IN) EXTRACT_SPEF=$spef \
  openroad -threads [thread_count] -no_init -exit flow/common/extract.tcl \
  > $::env(STAGE_DIR)/logs/eco_extract.log 2>@1
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}

# The repairs below time on these parasitics: the resizer warns that it has
# no estimate of its own (EST-0027) and reads the annotated SPEF, and only
# the nets that it adds go without wire. Every driver with a load must be
# annotated; the tree's dummy loads, unread inputs and the last tile's
# unused outputs drive nothing.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set printed [sta::redirect_string_end]
  if {![regexp {Found ([0-9]+) unannotated drivers} $printed -> listed]} {
    error "report_parasitic_annotation printed no count: $printed"
  }
  set loaded {}
  foreach line [lrange [split $printed \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name not found"
    }
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs]} {
      lappend loaded $name
    }
  }
  puts "unannotated drivers: $listed, [llength $loaded] of them with loads: [lrange $loaded 0 9]"
  return [llength $loaded]
}
set unannotated_before [unannotated_drivers]
if {$unannotated_before > 0} {
  error "$unannotated_before drivers have no extracted parasitics"
}
set before [concat [timing_lines] [skew_lines]]
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $reports/eco_paths_before.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $reports/eco_paths_before.txt

# WHAT THE ROUND MAY TOUCH
# Every instance's master and place, every net's terminals and every wire,
# before the round.
set placed [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set terminals [terminal_digests]
set wires [wire_digests]

# The fill goes out so that new cells can be legalized, and its place is
# kept: the routed wires were drawn beside it, and run r13's trial, which
# filled the rows again from scratch, put decap cells where plain fill had
# stood and left 855 M1 and M2 spacing violations that the router could not
# clear in three passes.
proc box_corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fillers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [$inst getLocation] [box_corners [$inst getBBox]]]
}
remove_fillers
global_route -start_incremental

# CLOCK BALANCE
# clk's chain is trimmed to the tiles first, then axi_clk's to clk. Every
# net on a chain buffer, before or after the trim, is the ECO's and is
# routed again, whether the trim took it out, reconnected or renamed it.
proc chain_nets {} {
  set names {}
  foreach clock {clk axi_clk} {
    foreach inst [delay_chain $clock] {
      foreach pin {A Y} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          lappend names [$net getName]
        }
      }
    }
  }
  return $names
}
set trim_nets [chain_nets]
set ::boundary_registers [boundary_registers]
set balance [concat [trim_clock_balance clk $::env(ECO_TRIM_STEPS)] \
  [trim_clock_balance axi_clk $::env(ECO_TRIM_STEPS)]]
puts [join $balance \n]
set trim_nets [lsort -unique [concat $trim_nets [chain_nets]]]
set trim_cells [new_cells $placed]

# CLOCK LEAF SLEW
# Leaves of up to 30 sinks can spread far: in run r19 one leaf buffer of the
# meter gave its sinks 84.8 ps at SS and 67.3 ps at TT, against sign-off's
# 60 ps for a clock pin. A leaf buffer whose sinks see more than
# ECO_CLOCK_SLEW at SS takes the next larger buffer of ECO_CLOCK_BUFFERS,
# and is legalized and routed again like any resized cell.
set upsized {}
foreach inst [get_cells clkbuf*] {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= $::env(ECO_CLOCK_SLEW)} continue
  set master [get_property $inst ref_name]
  set index [lsearch -exact $::env(ECO_CLOCK_BUFFERS) $master]
  if {$index < 0 || $index == [llength $::env(ECO_CLOCK_BUFFERS)] - 1} {
    error "clock buffer [get_full_name $inst] ($master) gives [format %.1f $worst] ps at SS and has no larger size"
  }
  set larger [lindex $::env(ECO_CLOCK_BUFFERS) [expr {$index + 1}]]
  [sta::sta_to_db_inst $inst] swapMaster [[ord::get_db] findMaster $larger]
  lappend upsized [format "%s %.1f ps to %s" [get_full_name $inst] $worst $larger]
}
puts "clock leaf buffers upsized: [llength $upsized]"

# ELECTRICAL REPAIR
# repair_design leaves alone a net that case analysis holds constant, so
# scan_en's tree is repaired with the case analysis lifted. The limits need
# no margin here, since the parasitics are the extracted ones.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set design_cells [new_cells $placed]
set unannotated_after_repair [unannotated_drivers]

# SIGNAL NET SPLIT
# The global route stage has split the nets over its limit on the global
# routes' estimate (flow/top/split.tcl). A net still over ECO_SIGNAL_SLEW
# on the extracted routes is split here, as a backstop; nets that this
# stage routes again are routed with the clock nets' spacing rules held
# back on M1 and M2 (flow/top/eco_route.tcl).
lassign [split_signal_nets $::env(ECO_SIGNAL_SLEW) eco_split] split_count split_lines
puts "signal nets split: $split_count"
puts [join $split_lines \n]

# TIMING REPAIR
repair_timing -setup -setup_margin 0 -skip_pin_swap
set setup_cells [new_cells $placed]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_case_analysis 0 [get_ports scan_en]

# TILE BOUNDARY
# The registers that capture from a tile are repaired again in functional
# mode with ECO_BOUNDARY_HOLD_MARGIN more hold uncertainty than the
# constraints give, so that their scan inputs take no extra buffers.
set handle [open $::env(TOP_SDC)]
set text [read $handle]
close $handle
if {![regexp -line {^\s*set_clock_uncertainty -hold ([0-9.]+) } $text -> hold_uncertainty]} {
  error "$::env(TOP_SDC) sets no hold uncertainty"
}
set capture [boundary_registers capture]
set capture_clocks [get_pins -of_objects [get_cells [dict keys $capture]] -filter "is_register_clock == 1"]
if {[llength $capture_clocks] != [dict size $capture]} {
  error "[llength $capture_clocks] clock pins on the [dict size $capture] registers that capture from a tile"
}
set boundary_uncertainty [expr {$hold_uncertainty + $::env(ECO_BOUNDARY_HOLD_MARGIN)}]
set_clock_uncertainty -hold $boundary_uncertainty $capture_clocks
set held_cells [new_cells $placed]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set boundary_buffers [expr {[llength [new_cells $placed]] - [llength $held_cells]}]
set_clock_uncertainty -hold $hold_uncertainty $capture_clocks

# LEGALIZATION
# Unchanged cells are locked while the placer legalizes the rest. New and
# resized cells keep a site free on each side: in run r13 the router left
# three M2 shorts between new hold buffers' pins and their neighbours'.
set changed {}
set locked {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} continue
  if {![dict exists $placed $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set padded {}
foreach name [new_cells $placed] {
  set inst [sta::find_instance $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "new cell $name not found by the timer"
  }
  lappend padded $inst
}
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
if {[llength $padded]} {
  set_placement_padding -instances $padded -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set all_new [new_cells $placed]
set hold_buffers [expr {[llength $all_new] - [llength $setup_cells]}]
set setup_buffers [expr {[llength $setup_cells] - [llength $design_cells]}]
set removed [expr {[dict size $placed] - ([llength [$block getInsts]] - [llength $all_new])}]

# NETS TO ROUTE AGAIN
# A net is routed again when a cell on it is new or resized, or when its
# terminals changed (a buffer put in or taken out).
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] 1
    }
  }
}
dict for {name digest} [terminal_digests] {
  if {![dict exists $terminals $name] || [dict get $terminals $name] ne $digest} {
    dict set rerouted $name 1
  }
}
foreach name $trim_nets {
  if {[$block findNet $name] ne "NULL"} {
    dict set rerouted $name 1
  }
}
# A repair can take a net's wire off and leave its terminals as they were:
# on trial t32's routes, hold repair did so to one net, whose terminals
# were the same four before and after. Such a net is routed again too.
set unwired {}
dict for {name digest} $wires {
  if {$digest eq "none" || [dict exists $rerouted $name]} continue
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    lappend unwired $name
    dict set rerouted $name 1
  }
}
foreach name [dict keys $rerouted] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::teeStringBegin
global_route -end_incremental -verbose
set printed [utl::teeStringEnd]
if {[regexp -line {^Total\s.*\s([0-9]+)\s*$} $printed -> overflow] && $overflow > 0} {
  error "the incremental global route left an overflow of $overflow"
}

# FILL
# Each filler goes back where it stood unless a new or moved cell overlaps
# it. The gaps left are filled with plain fill only, which has no metal but
# the rails, so that no routed wire gains a new neighbour. The rows are
# filled before routing, as in the detailed route stage.
proc restore_fillers {fillers placed} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  # The sites that the round freed, by row: dropped fill, and the old place
  # of every cell taken out, resized or moved.
  set ::freed [dict create]
  dict for {name was} $placed {
    lassign $was master location
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list [[$inst getMaster] getName] [$inst getLocation]] eq $was} continue
    set width [[$db findMaster $master] getWidth]
    lassign $location x y
    dict lappend ::freed $y [list $x [expr {$x + $width}]]
  }
  # The cells that are new, resized or moved, by row.
  set moved [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    if {[dict exists $placed $name] &&
        [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    set box [$inst getBBox]
    dict lappend moved [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set dropped 0
  foreach filler $fillers {
    lassign $filler name master orient location box
    lassign $box x0 y0 x1 y1
    set overlap 0
    if {[dict exists $moved $y0]} {
      foreach span [dict get $moved $y0] {
        if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
          set overlap 1
          break
        }
      }
    }
    if {$overlap} {
      incr dropped
      dict lappend ::freed $y0 [list $x0 $x1]
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    if {[box_corners [$inst getBBox]] ne $box} {
      error "filler $name came back at [box_corners [$inst getBBox]], not at $box"
    }
    incr restored
  }
  return [list $restored $dropped]
}
# The placer's filler_placement does not see fill already in the rows, so
# the gaps are filled here: the sites that the round freed and left empty
# take plain fill of the Vt of the cell on their left (on their right at a
# row's start), so that no implant strip is left narrower than a cell.
# Sites that were empty in the routed database stay empty.
proc cell_vt {master} {
  if {[regexp {_75t_(SL|L|R)$} $master -> vt]} {
    return $vt
  }
  return ""
}
proc fill_gaps {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  # Every instance's span, by the rows it stands in.
  set rows [$block getRows]
  set spans [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set vt [cell_vt [[$inst getMaster] getName]]
    if {[[$inst getMaster] isBlock]} {
      foreach row $rows {
        set rbox [$row getBBox]
        if {[$rbox yMin] < [$box yMax] && [$rbox yMax] > [$box yMin]} {
          dict lappend spans [$rbox yMin] [list [$box xMin] [$box xMax] ""]
        }
      }
    } else {
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $vt]
    }
  }
  set count 0
  set sites 0
  set index 0
  foreach row $rows {
    set rbox [$row getBBox]
    set y [$rbox yMin]
    set site [[$row getSite] getWidth]
    set orient [$row getOrient]
    set taken [expr {[dict exists $spans $y] ? [lsort -integer -index 0 [dict get $spans $y]] : {}}]
    set x [$rbox xMin]
    set left_vt ""
    lappend taken [list [$rbox xMax] [$rbox xMax] ""]
    foreach span $taken {
      lassign $span x0 x1 vt
      if {$x0 > $x && $x < [$rbox xMax]} {
        set end [expr {min($x0, [$rbox xMax])}]
        set fill_vt [expr {$left_vt ne "" ? $left_vt : $vt}]
        if {$fill_vt eq ""} {
          set fill_vt L
        }
        set cursor $x
        set freed [expr {[dict exists $::freed $y] ? [lsort -integer -index 0 [dict get $::freed $y]] : {}}]
        foreach piece $freed {
          lassign $piece f0 f1
          set from [expr {max($cursor, $f0)}]
          set to [expr {min($end, $f1)}]
          if {$to <= $from} continue
          if {($from - [$rbox xMin]) % $site || ($to - $from) % $site} {
            error "freed sites $from to $to in the row at y $y are off the site grid"
          }
          while {$from < $to} {
            set master [expr {$to - $from >= 2 * $site ? "FILLER_ASAP7_75t_$fill_vt" : "FILLERxp5_ASAP7_75t_$fill_vt"}]
            while {[$block findInst ECO_FILLER_$index] ne "NULL"} {
              incr index
            }
            set inst [odb::dbInst_create $block [$db findMaster $master] ECO_FILLER_$index]
            $inst setOrient $orient
            $inst setLocation $from $y
            $inst setPlacementStatus PLACED
            set width [[$inst getBBox] getDX]
            incr from $width
            incr sites [expr {$width / $site}]
            incr count
          }
          set cursor $to
        }
      }
      set x [expr {max($x, $x1)}]
      set left_vt $vt
    }
  }
  return [list $count $sites]
}
lassign [restore_fillers $fillers $placed] fillers_restored fillers_dropped
lassign [fill_gaps] gap_fillers gap_sites
global_connect
check_placement
check_supplies

# WIRE CHECK
# Every net outside the rerouted set must reach the router with its wire as
# the routed database had it, and a net changed here stops the stage. The
# router's later passes may still rip up a neighbour to clear a violation,
# so the nets it changed are listed, and the stage stops when they are more
# than ECO_NEIGHBOUR_PERCENT of the rerouted nets.
proc changed_beyond {wires rerouted} {
  set names {}
  foreach name [changed_wires $wires [wire_digests]] {
    # A net that the round itself took out (a delay or repair buffer's
    # output) is the ECO's, not the router's.
    if {[[ord::get_db_block] findNet $name] eq "NULL"} continue
    if {![dict exists $rerouted $name]} {
      lappend names $name
    }
  }
  return [lsort $names]
}
set early [changed_beyond $wires $rerouted]
if {[llength $early]} {
  error "[llength $early] nets outside the ECO lost their routed wire before detailed route: [lrange $early 0 9]"
}

# DETAILED ROUTE
# Each round of the router runs in an OpenROAD process of its own
# (flow/top/eco_route.tcl), on the database that the previous round wrote.
# Run in this session, on run r16's routed top, a second round that had
# taken up every net within 1 um of the first round's 13 violations ended
# on the same 13 violations at the same places (6 shorts), read here as the
# router keeping its own copy of the design between calls in one session
# rather than reading the database again (the router's source was not
# read). On the database of run r16's third attempt, a new session that
# took up the nets within 1 um of its 13 violations routed with 0
# violations in the router's fourth pass. Each round writes its database,
# its violations and the nets it took up, which this session reads back.
set route_in $::env(STAGE_DIR)/9_4_eco_route_in.odb
write_db $route_in
set handle [open $::env(STAGE_DIR)/9_4_eco_route_state.tcl w]
puts $handle [list set rerouted $rerouted]
puts $handle [list set wires $wires]
close $handle
set access_retries 0
set round_violations {}
set window_taken {}
for {set round 1} {$round <= 3} {incr round} {
  set route_out $::env(STAGE_DIR)/9_4_eco_round$round.odb
  exec env ECO_ROUND=$round ECO_ROUTE_IN=$route_in ECO_ROUTE_OUT=$route_out \
    ECO_ROUTE_STATE=$::env(STAGE_DIR)/9_4_eco_route_state.tcl \
    ECO_ROUTE_RESULT=$::env(STAGE_DIR)/9_4_eco_round$round.tcl \
    ECO_ROUTE_DRC=$reports/eco_route_drc_round$round.rpt \
    ECO_PREVIOUS_DRC=$reports/eco_route_drc_round[expr {$round - 1}].rpt \
    openroad -threads [thread_count] -no_init -exit flow/top/eco_route.tcl \
    > $::env(STAGE_DIR)/logs/eco_route_round$round.log 2>@1
  # The result sets violations, shorts, retries, taken, neighbours and
  # unrouted, and the rerouted set as the round leaves it.
  source $::env(STAGE_DIR)/9_4_eco_round$round.tcl
  incr access_retries $retries
  lappend round_violations $violations
  if {$round > 1} {
    lappend window_taken $taken
  }
  puts "round $round: $violations violations, $shorts shorts, $retries access retries, $taken nets taken up"
  file copy -force $reports/eco_route_drc_round$round.rpt $reports/eco_route_drc.rpt
  set route_in $route_out
  if {$violations == 0} break
}

# NETS CHANGED BY THE ROUTER
set handle [open $reports/eco_nets.txt w]
puts $handle "# rerouted"
puts $handle [join [lsort [dict keys $rerouted]] \n]
puts $handle "# changed beyond the rerouted nets"
puts $handle [join $neighbours \n]
close $handle
# A stage that stops below keeps its routed database beside it for a look.
file copy -force $route_in $::env(STAGE_DIR)/9_4_eco_unchecked.odb
if {[llength $unrouted]} {
  error "[llength $unrouted] rerouted nets have no wire: [lrange $unrouted 0 9]"
}
if {$shorts > 0} {
  error "the router left $shorts shorts (reports/eco_route_drc.rpt)"
}
set limit [expr {int($::env(ECO_NEIGHBOUR_PERCENT) * [dict size $rerouted] / 100.0)}]
if {[llength $neighbours] > $limit} {
  error "the router changed [llength $neighbours] nets beyond the ECO's [dict size $rerouted],\
    over the limit of $limit: [lrange $neighbours 0 9]"
}

# The last round's database is the stage's; this session's database has
# the placement and netlist but not the routes.
file copy -force $route_in $::env(STAGE_OUT)

# PARASITICS AFTER
# The routed database is extracted in a session of its own, as before the
# repair; its netlist is this session's.
set spef $::env(STAGE_DIR)/9_4_eco.spef
exec env EXTRACT_DB=$::env(STAGE_OUT) EXTRACT_SPEF=$spef \
  openroad -threads [thread_count] -no_init -exit flow/common/extract.tcl \
  > $::env(STAGE_DIR)/logs/eco_extract_after.log 2>@1
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
set after [concat [timing_lines] [skew_lines]]
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $reports/eco_paths_after.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $reports/eco_paths_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_paths_after.txt
lassign [split_left $::env(ECO_SIGNAL_SLEW)] over_after large_after worst_after

write_stage_report eco [concat [list \
  "hold_buffers $hold_buffers" \
  "resized_cells $resized" \
  "trim_cells [llength $trim_cells]" \
  "repair_design_buffers [expr {[llength $design_cells] - [llength $trim_cells]}]" \
  "setup_buffers $setup_buffers" \
  "removed_cells $removed" \
  "fillers_restored $fillers_restored" \
  "fillers_dropped $fillers_dropped" \
  "gap_fillers $gap_fillers in $gap_sites sites" \
  "rerouted_nets [dict size $rerouted]" \
  "nets_unwired_by_repair [llength $unwired]: [lrange $unwired 0 9]" \
  "rules_held_back $held" \
  "nets_changed_beyond_eco [llength $neighbours], $clock_neighbours of them clock nets: [lrange $neighbours 0 9]" \
  "router_violations $violations" \
  "router_shorts $shorts" \
  "router_access_retries $access_retries" \
  "unannotated_drivers_before $unannotated_before" \
  "unannotated_drivers_after_repair_design $unannotated_after_repair" \
  "router_violations_by_round [join $round_violations { / }]" \
  "nets_taken_up_by_later_rounds [join $window_taken { / }]" \
  "clk_trim_registers [dict size $::boundary_registers] at the tile boundary" \
  "clock_leaf_buffers_upsized [llength $upsized]: [join $upsized {, }]" \
  "signal_nets_split $split_count" \
  {*}[lmap line $split_lines {string cat "signal_net_over_slew " $line}] \
  "signal_nets_over_slew_after $over_after over $::env(ECO_SIGNAL_SLEW) ps, worst $worst_after; of more than $::env(SPLIT_LOADS) loads: [llength $large_after] [join $large_after {, }]" \
  "boundary_hold_buffers $boundary_buffers on [dict size $capture] registers at $boundary_uncertainty ps hold uncertainty"] \
  $balance [lmap line $before {string cat "before " $line}] [lmap line $after {string cat "after " $line}]]
