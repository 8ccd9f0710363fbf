suppress_msg 1212

set corner $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports

# LIBRARIES AND NETLISTS
# The tile's netlist stands in for its timing view, so the top links down to
# every register of the sixteen tiles.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design teq_top

set tiles [dict create]
foreach inst [get_cells * -filter "ref_name == teq_tile"] {
  if {[regexp {^tile\[([0-9]+)\]\.u_tile$} [get_full_name $inst] -> index]} {
    dict set tiles $index [get_full_name $inst]
  }
}
for {set t 0} {$t < 16} {incr t} {
  if {![dict exists $tiles $t]} {
    error "teq_top has no tile $t among its [dict size $tiles] teq_tile instances"
  }
}

# PARASITICS
# Without SPEF files the run estimates the placed design: wires are ideal,
# and so are the clocks, since the top has no tree before its own clock
# tree stage.
set routed [expr {$::env(TOP_SPEF) ne "" && $::env(TILE_SPEF) ne ""}]
if {$routed} {
  read_spef $::env(TOP_SPEF)
  dict for {index name} $tiles {
    read_spef -path $name $::env(TILE_SPEF)
  }
  set ::clock_tree_built 1
}

# CONSTRAINTS
# Once the SDC has asked for the mean clock arrival, the timer keeps each
# port net's reduced model and misses the SDC's set_load, so the top's SPEF
# is read again.
read_sdc $::env(TOP_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(TOP_SPEF)
}

# TILE PORT NETS
# Reading the top's SPEF again leaves each net that crosses a tile pin with
# the top's part alone, and the timer then ignores the net's parasitics for
# a driver or load inside the tile (the clk port wire among them). The tile's
# port nets are read again from a copy of its SPEF that holds only them, and
# each joins the top's part at the tile pin. A second read of the whole tile
# SPEF would count every inner net twice. TILE_PORT_WIRES=0 leaves them out.
set port_wires [expr {$routed && (![info exists ::env(TILE_PORT_WIRES)] || $::env(TILE_PORT_WIRES))}]
if {$port_wires} {
  set port_spef $reports/teq_tile_port_nets.spef
  set source [open $::env(TILE_SPEF)]
  set copy [open $port_spef w]
  set block {}
  set port_nets 0
  set inner_nets 0
  while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set block [list $line]
      set port_net 0
    } elseif {$block eq ""} {
      puts $copy $line
    } else {
      lappend block $line
      if {[string match {\*P *} $line]} {
        set port_net 1
      } elseif {$line eq "*END"} {
        if {$port_net} {
          puts $copy [join $block \n]
          puts $copy ""
          incr port_nets
        } else {
          incr inner_nets
        }
        set block {}
      }
    }
  }
  close $source
  close $copy
  if {$port_nets == 0} {
    error "$::env(TILE_SPEF) has no net on a port of teq_tile"
  }
  dict for {index name} $tiles {
    read_spef -path $name $port_spef
  }
}

# REGISTER GROUPS
# Group t holds the registers of tile t and group -1 the top's own.
set groups [dict create]
foreach inst [all_registers -cells] {
  set name [get_full_name $inst]
  if {[regexp {^tile\[([0-9]+)\]\.u_tile/} $name -> index]} {
    dict lappend groups $index $inst
  } elseif {[string first / $name] < 0} {
    dict lappend groups -1 $inst
  }
}

# CLOCK ARRIVAL
# Mean of the early and late arrival of the rising edge at each group's clk
# registers. An ideal clock has none, although the timer still carries the
# buffers' delays at the pins. A positive skew below means that the
# capturing group is clocked later, which takes from its hold slack.
set arrivals [dict create]
if {$routed} {
  set sums [dict create]
  foreach pin [all_registers -clock_pins -clock clk] {
    set group [expr {[regexp {^tile\[([0-9]+)\]\.u_tile/} [get_full_name $pin] -> index] ? $index : -1}]
    dict lappend sums $group [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  set arrivals [dict map {group values} $sums {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
}

set failures 0
set details $reports/paths_$corner.txt
close [open $details w]

# Worst path of a search, as slack, startpoint and endpoint, with its full
# report kept in the details file. A path object does not outlive the next
# search, so only these figures are returned.
proc worst {title args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return {}
  }
  set handle [open $::details a]
  puts $handle "# $title"
  close $handle
  sta::redirect_file_append_begin $::details
  sta::report_path_ends [list $path]
  sta::redirect_file_end
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

proc slack_text {result} {
  if {$result eq ""} {
    return "no path"
  }
  return [format "%+.1f ps" [lindex $result 0]]
}

# A missing path fails, as does negative slack.
proc verdict {results} {
  foreach result $results {
    if {$result eq "" || [lindex $result 0] < 0} {
      incr ::failures
      return FAIL
    }
  }
  return PASS
}

puts "flat timing of teq_top at $corner, func mode"
if {$routed} {
  puts "netlists $::env(TOP_NETLIST) $::env(TILE_NETLIST), parasitics from SPEF, propagated clocks"
  if {$port_wires} {
    puts "tile port nets joined to the top's nets at the tile pins, $port_nets of the tile's [expr {$port_nets + $inner_nets}] nets"
  } else {
    puts "note: tile port nets left out (TILE_PORT_WIRES=0), nets across a tile pin are timed without wires"
  }
} else {
  puts "netlists $::env(TOP_NETLIST) $::env(TILE_NETLIST)"
  puts "note: no parasitics and ideal clocks, an estimate of the placed design"
}

# PARASITIC ANNOTATION
# A driver whose net misses some of its pins in the parasitics is timed
# with pin capacitance alone, so one such driver fails the run.
if {$routed} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> unannotated partial]} {
    error "no summary from report_parasitic_annotation"
  }
  set verdict [expr {$partial == 0 ? "PASS" : "FAIL"}]
  if {$partial} {
    incr failures
  }
  puts [format "%s %-28s %d drivers with part of their net, %d without parasitics" $verdict "parasitics" $partial $unannotated]
}

# WHOLE BLOCK
foreach side {max min} check {setup hold} {
  set result [worst "worst $check" -path_delay $side]
  puts [format "%s %-28s %s, %s to %s" [verdict [list $result]] "worst $check" [slack_text $result] \
    [lindex $result 1] [lindex $result 2]]
}

# HOPS
# Every path between two neighbouring register groups is judged: the sum,
# sample, control and reset hops, and the scan links through the channels.
set hops [list [list -1 0 "chain start -> tile 0"]]
for {set t 0} {$t < 15} {incr t} {
  lappend hops [list $t [expr {$t + 1}] "tile $t -> tile [expr {$t + 1}][expr {$t == 7 ? ", north turn" : ""}]"]
}
lappend hops [list 15 -1 "tile 15 -> chain end"]

set worst_skew 0.0
foreach hop $hops {
  lassign $hop from to label
  set results {}
  foreach side {max min} check {setup hold} {
    lappend results [worst "$label $check" -from [dict get $groups $from] -to [dict get $groups $to] -path_delay $side]
  }
  set line [format "%s %-28s setup %s, hold %s" [verdict $results] $label \
    [slack_text [lindex $results 0]] [slack_text [lindex $results 1]]]
  if {$routed} {
    set skew [expr {[dict get $arrivals $to] - [dict get $arrivals $from]}]
    if {$from >= 0 && $to >= 0} {
      set worst_skew [expr {max($worst_skew, abs($skew))}]
    }
    append line [format ", clock skew %+.1f ps" $skew]
  }
  puts $line
}

# CLOCK SKEW
# Reported only: the hop hold slack above is what the skew has to leave.
if {$routed} {
  set tile_arrivals [lmap t [lsort -integer [dict keys $tiles]] {dict get $arrivals $t}]
  set top_offset 0.0
  foreach arrival $tile_arrivals {
    set top_offset [expr {max($top_offset, abs($arrival - [dict get $arrivals -1]))}]
  }
  puts [format "clock arrival at the tiles %.1f to %.1f ps, at the top's clk registers %.1f ps" \
    [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals] [dict get $arrivals -1]]
  puts [format "clock skew between neighbouring tiles at most %.1f ps, between a tile and the top %.1f ps" \
    $worst_skew $top_offset]
} else {
  puts "clock skew not measured, the clocks are ideal"
}

if {$failures} {
  puts "FLAT TIMING FAIL at $corner, $failures checks failed (negative slack, no path or partial parasitics)"
  exit 1
}
puts "FLAT TIMING PASS at $corner"
