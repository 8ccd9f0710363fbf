source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/wires.tcl

set started [clock seconds]
set dir $::env(STAGE_DIR)
set reports $::env(REPORTS)

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLACK BEFORE
# The base database with its own parasitics, one scene a corner.
proc slack_lines {when} {
  set lines {}
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s_setup_wns_%s %.1f ps" $when $corner [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
    lappend lines [format "%s_setup_tns_%s %.1f ps" $when $corner [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
    lappend lines [format "%s_hold_wns_%s %.1f ps" $when $corner [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    lappend lines [format "%s_hold_tns_%s %.1f ps" $when $corner [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  return $lines
}
set ::clock_tree_built 1
read_checked_sdc $::env(ECO_SDC)
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(ECO_BASE_SPEF)
}
set before [slack_lines before]
puts [join $before \n]

# BASE NETLIST AND PLACES
# Instances and ports with their centres in um, each net's driver, and the
# free spares: a spare is free while every input sits on a tie net and its
# output drives nothing.
write_verilog -remove_cells $::env(REMOVE_CELLS) $dir/eco_base.v
proc centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc free_spare {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
      if {![tie_net [$iterm getNet]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
        return 0
      }
    }
  }
  return [expr {$inputs > 0}]
}
set handle [open $dir/eco_places.txt w]
set kinds [dict create]
set flop_kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set name [$inst getName]
  puts $handle "inst $name [$master getName] [centre [$inst getBBox]]"
  if {[regexp $::env(ECO_SPARE_PATTERN) $name] && [free_spare $inst]} {
    puts $handle "spare $name [$master getName] [centre [$inst getBBox]]"
    if {[$master isSequential]} {
      lappend flop_kinds [$master getName]
    } else {
      dict incr kinds [$master getName]
    }
  }
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $handle "port [$bterm getName] [centre $box]"
}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      puts $handle "driver [$net getName] [[$iterm getInst] getName]"
      break
    }
  }
}
close $handle
set flop_kinds [lsort -unique $flop_kinds]
puts "free spares: [dict size $kinds] logic kinds [dict get $kinds], flops $flop_kinds"
if {[dict size $kinds] == 0} {
  error "the base database has no free spare matching $::env(ECO_SPARE_PATTERN)"
}

# CHANGED CONES
# The kit's Liberty alone: a hardened block's view leaves it a black box.
set liberty [lsearch -all -inline -glob $::env(LIBS_[string toupper [lindex $::env(CORNERS) 0]]) *asap7sc7p5t*]
set constants [lmap item $::env(ECO_CONSTANTS) {string cat --constant= $item}]
set macro_outputs [lmap item $::env(ECO_MACRO_OUTPUTS) {string cat --macro-output= $item}]
set inserted [lmap item $::env(ECO_INSERTED_PORTS) {string cat --inserted= $item}]
exec python3 flow/common/eco_cones.py diff --base $dir/eco_base.v --new $::env(STAGE_IN) \
  --top $::env(DESIGN) --out $dir --spare-pattern $::env(ECO_SPARE_PATTERN) {*}$constants {*}$macro_outputs {*}$inserted \
  {*}$liberty > $reports/eco_cones.txt 2>@1
puts [exec cat $reports/eco_cones.txt]

# MAPPING ONTO THE SPARE KINDS
# The tie cells give ABC its constants, which &nf needs, and a constant
# comes from the spare's own cluster.
exec python3 flow/common/eco_cones.py genlib --out $dir/eco_spares.genlib \
  {*}[lmap kind [concat [dict keys $kinds] $::env(ECO_TIE_CELLS)] {string cat --kind= $kind}] {*}$liberty >@ stdout 2>@1
exec env ECO_REGION=$dir/eco_region.v ECO_GENLIB=$dir/eco_spares.genlib ECO_MAPPED=$dir/eco_mapped.v \
  ECO_MAPPED_STAT=$reports/eco_mapped_stat.txt yosys -q -c flow/common/eco_map.tcl > $dir/logs/eco_map.log 2>@1
puts [exec cat $reports/eco_mapped_stat.txt]

# NEAREST FREE SPARES
exec python3 flow/common/eco_cones.py place --region $dir/eco_region.json --mapped $dir/eco_mapped.v \
  --instances $dir/eco_places.txt --flop-kind [lindex $flop_kinds 0] --out $dir/eco_edits.tcl \
  {*}$liberty > $reports/eco_spares.txt 2>@1
puts [exec cat $reports/eco_spares.txt]

# REWIRING
# Each edit takes a pin off its net, the tie net for a spare, and puts it on
# another. Spares and tie nets are dont_touch, which odb honours when
# connecting, so the mark is lifted for the edit and set again after it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set terminals [terminal_digests]
set wires [wire_digests]
global_route -start_incremental

set used {}
set touched [dict create]

# odb keeps the brackets of a flattened name escaped, and those of a bus
# bit plain.
proc find_object {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}
proc editable {inst} {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::relocked $inst
  }
}
set ::relocked {}
proc net_for {spare target} {
  set block [ord::get_db_block]
  lassign [split $target :] kind name
  switch $kind {
    base {
      set net [find_object Net $name]
      if {$net eq "NULL"} {
        set bterm [find_object BTerm $name]
        if {$bterm ne "NULL"} {
          set net [$bterm getNet]
        }
      }
      if {$net eq "NULL"} {
        error "base net $name not found"
      }
      return $net
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    flop {
      set inst [find_object Inst $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          if {[$iterm getNet] eq "NULL"} {
            editable $inst
            $iterm connect [odb::dbNet_create $block eco_${name}_[[$iterm getMTerm] getName]]
          }
          return [$iterm getNet]
        }
      }
      error "spare flop $name has no output"
    }
    const {
      if {![regexp {^(.*)_[^_]+_[^_]+$} $spare -> cluster]} {
        error "cannot find the tie nets of $spare"
      }
      set net [$block findNet ${cluster}_[expr {$name ? "hi" : "lo"}]]
      if {$net eq "NULL"} {
        error "tie net ${cluster}_[expr {$name ? "hi" : "lo"}] not found"
      }
      return $net
    }
  }
  error "unknown net $target"
}
proc move_pin {inst_name pin net} {
  set inst [find_object Inst $inst_name]
  if {$inst eq "NULL"} {
    error "instance $inst_name not found"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  editable $inst
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend ::relocked $old
    }
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}
proc use_spare {name} {
  lappend ::used $name
}
proc connect {spare pin target} {
  move_pin $spare $pin [net_for $spare $target]
}
proc drive {spare pin target} {
  move_pin $spare $pin [net_for $spare $target]
}
proc redrive {inst pin target} {
  move_pin $inst $pin [net_for $inst $target]
}
proc redrive_port {port target} {
  set net [[find_object BTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inputs {}
    foreach term [[$iterm getInst] getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      error "output $port is driven by [[$iterm getInst] getName], not by a buffer"
    }
    set input [lindex $inputs 0]
    move_pin [[$input getInst] getName] [[$input getMTerm] getName] [net_for "" $target]
    return
  }
  error "output $port has no driver"
}
proc clock_spare {spare flop pin} {
  set iterm [[find_object Inst $flop] findITerm $pin]
  set inst [find_object Inst $spare]
  foreach spare_iterm [$inst getITerms] {
    if {[[$spare_iterm getMTerm] getSigType] eq "CLOCK" || [[$spare_iterm getMTerm] getName] eq "CLK"} {
      move_pin $spare [[$spare_iterm getMTerm] getName] [$iterm getNet]
      puts "clock of $spare: [[$iterm getNet] getName], as on $flop"
      return
    }
  }
  error "spare flop $spare has no clock pin"
}
source $dir/eco_edits.tcl
foreach object $::relocked {
  $object setDoNotTouch 1
}

# NETS TO ROUTE AGAIN
# Every net whose terminals changed: the spares' new nets, the nets that
# gained or lost a pin and the tie nets the spares left.
set rerouted [dict create]
dict for {name digest} [terminal_digests] {
  if {![dict exists $terminals $name] || [dict get $terminals $name] ne $digest} {
    dict set rerouted $name 1
  }
}
foreach name [dict keys $touched] {
  dict set rerouted $name 1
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
check_placement

# DETAILED ROUTE
# Each round runs in a router process of its own (flow/top/eco_route.tcl),
# on the database that the previous round wrote.
set route_in $dir/eco_route_in.odb
write_db $route_in
set handle [open $dir/eco_route_state.tcl w]
puts $handle [list set rerouted $rerouted]
puts $handle [list set wires $wires]
close $handle
set round_violations {}
for {set round 1} {$round <= 3} {incr round} {
  set route_out $dir/eco_round$round.odb
  exec env ECO_ROUND=$round ECO_ROUTE_IN=$route_in ECO_ROUTE_OUT=$route_out \
    ECO_ROUTE_STATE=$dir/eco_route_state.tcl ECO_ROUTE_RESULT=$dir/eco_round$round.tcl \
    ECO_ROUTE_DRC=$reports/eco_route_drc_round$round.rpt \
    ECO_PREVIOUS_DRC=$reports/eco_route_drc_round[expr {$round - 1}].rpt \
    openroad -threads $::env(ECO_ROUTE_THREADS) -no_init -exit flow/top/eco_route.tcl \
    > $dir/logs/eco_route_round$round.log 2>@1
  source $dir/eco_round$round.tcl
  lappend round_violations $violations
  puts "round $round: $violations violations, $shorts shorts, $retries access retries, $taken nets taken up"
  set route_in $route_out
  if {$violations == 0} break
}
if {[llength $unrouted]} {
  error "[llength $unrouted] rerouted nets have no wire: [lrange $unrouted 0 9]"
}
if {$violations > 0} {
  error "the router left $violations violations ($reports/eco_route_drc_round[llength $round_violations].rpt)"
}
file copy -force $route_in $::env(STAGE_OUT)

set handle [open $reports/eco_nets.txt w]
puts $handle "# rerouted"
puts $handle [join [lsort [dict keys $rerouted]] \n]
puts $handle "# changed by the router beyond them"
puts $handle [join $neighbours \n]
close $handle

write_stage_report metal_eco [concat [list \
  "spares_used [llength $used]: [join $used {, }]" \
  "rerouted_nets [dict size $rerouted]" \
  "nets_changed_beyond_eco [llength $neighbours]: [lrange $neighbours 0 9]" \
  "router_violations_by_round [join $round_violations { / }]" \
  "run_time [expr {[clock seconds] - $started}] s"] $before]
