# DERATED TIMING VIEW
# Sourced with the design, its parasitics and its constraints loaded, and
# $library and $liberty naming the view to write. write_timing_model times
# the arcs without the OCV derates and gives each output one arc, the latest
# path's. The view is corrected here from the design's own derated timing,
# so that its checks and arcs read what the level's own timing reads. The
# session's port delays are replaced by ones at the ideal clock edge.

# CLOCKS BY PORT
set derate_clocks [dict create]
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  if {$source eq "" || [get_ports -quiet [get_full_name $source]] eq ""} continue
  dict set derate_clocks [get_full_name $source] $clock
}
if {![dict size $derate_clocks]} {
  error "$liberty: the constraints define no clock on a port"
}

# Every port is timed from the ideal clock edge, scan_en too, which the
# constraints leave untimed, as write_timing_model times it. The figures
# count from the port's own arrival or the launching edge, so the delay
# values themselves drop out.
set_input_delay -clock [lindex [all_clocks] 0] 0 [all_inputs -no_clocks]
set_output_delay -clock [lindex [all_clocks] 0] 0 [all_outputs]

# Each figure in Liberty terms, by port, clock port, check and edge at the
# port: setup and hold as write_timing_model takes them from the data delay,
# the capture clock's latency and the check's margin, and the earliest and
# latest arrival at an output after the launching edge.
set derated [dict create]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  dict for {clock_port clock} $derate_clocks {
    foreach edge {rise fall} {
      foreach delay {max min} {
        set end [lindex [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay -group_path_count 1] 0]
        if {$end eq "" || [$end is_unconstrained]} continue
        set points [get_property $end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        if {$delay eq "max"} {
          dict set derated $name $clock_port setup $edge [expr {$data - $latency + $margin}]
        } else {
          dict set derated $name $clock_port hold $edge [expr {$latency - $data + $margin}]
        }
      }
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  dict for {clock_port clock} $derate_clocks {
    foreach edge {rise fall} {
      foreach delay {max min} {
        set end [lindex [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay -group_path_count 1] 0]
        if {$end eq "" || [$end is_unconstrained]} continue
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        set launch [sta::time_sta_ui [[get_property $end startpoint_clock] time rise]]
        dict set derated $name $clock_port $delay $edge [expr {$arrival - $launch}]
      }
    }
  }
}

# Paths from an input straight to an output, for combinational arcs.
set outputs [all_outputs]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach delay {max min} {
      foreach end [find_timing_paths -from $port -${edge}_to $outputs -path_delay $delay \
                     -group_path_count [llength $outputs] -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        set points [get_property $end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        dict set derated [get_full_name [get_property $end endpoint]] $name $delay $edge $data
      }
    }
  }
}

# The design is timed before write_timing_model, which takes the external
# loads off the ports and leaves the parasitics reduced without them, so that
# the outputs read up to 26 ps early afterwards until the SPEF is read again.
write_timing_model -library_name $library -cell_name [[ord::get_db_block] getName] $liberty

# REWRITE
# Each timing group is taken whole, and each of its delay and constraint
# tables is moved so that it reads the derated figure at the conditions of
# this session: no driving cell, and the constraints' load at an output.
# An output's table is indexed by the whole net's capacitance, which a reader
# takes as the pin's own capacitance (the level's side of the net) plus the
# load outside. write_timing_model follows the load by the driver's table
# alone, so an output behind a long wire reads early by more than the
# derates; moving the table to the timed figure corrects that at this load.
#
# A clock-to-output or combinational group moves to the derated latest
# path, and a copy of it, moved to the derated earliest path, follows it.
# OpenSTA keeps only one of two groups with the same pin, related pin, timing
# type and conditions, and drops the other without a warning. The copy
# therefore carries an sdf_cond of its own, which keeps it apart and has no
# effect on timing. A reader then takes the larger arc for late paths and
# the smaller for early ones.
proc derate_targets {figures group pin related check tables} {
  set targets [dict create]
  foreach {table edge} $tables {
    if {[lsearch -regexp $group "^\\s*$table\\("] < 0} continue
    if {![dict exists $figures $pin $related $check $edge]} {
      error "$pin has a $check arc from $related, but the design has no such path on its $edge edge"
    }
    dict set targets $table [dict get $figures $pin $related $check $edge]
  }
  return $targets
}

# Linear in the load, extended past the ends, as OpenSTA reads a table.
proc derate_lookup {index values load} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set right 1
  while {$right < [llength $index] - 1 && [lindex $index $right] < $load} {
    incr right
  }
  set x0 [lindex $index [expr {$right - 1}]]
  set x1 [lindex $index $right]
  set y0 [lindex $values [expr {$right - 1}]]
  set y1 [lindex $values $right]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc derate_group {group targets load} {
  set result {}
  set table ""
  set index {}
  foreach line $group {
    if {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> name]} {
      set table $name
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
      set index [lmap value [split $numbers ,] {string trim $value}]
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail] && [dict exists $targets $table]} {
      set values [lmap value [split $numbers ,] {string trim $value}]
      set shift [expr {[dict get $targets $table] - [derate_lookup $index $values $load]}]
      set values [lmap value $values {format %.5f [expr {$value + $shift}]}]
      set line "$head[join $values ,]$tail"
    }
    lappend result $line
  }
  return $result
}

set handle [open $liberty]
set lines [split [read $handle] \n]
close $handle

set output {}
set group {}
set depth 0
set pin ""
set corrected [dict create setup 0 hold 0 late 0 combinational 0]
foreach line $lines {
  if {$depth == 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set capacitance 0.0
    } elseif {[regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> capacitance]} {
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    lappend output $line
    continue
  }

  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} continue

  set type combinational
  set related ""
  regexp {timing_type : (\w+);} [join $group \n] -> type
  regexp {related_pin : "([^"]+)";} [join $group \n] -> related
  switch $type {
    setup_rising -
    hold_rising {
      set check [lindex [split $type _] 0]
      set targets [derate_targets $derated $group $pin $related $check {rise_constraint rise fall_constraint fall}]
      lappend output {*}[derate_group $group $targets 0]
      dict incr corrected $check
    }
    rising_edge -
    combinational {
      set load [expr {$capacitance + [sta::port_ext_pin_cap [get_ports $pin] max] * 1e15}]
      set targets [derate_targets $derated $group $pin $related max {cell_rise rise cell_fall fall}]
      lappend output {*}[derate_group $group $targets $load]
      set targets [derate_targets $derated $group $pin $related min {cell_rise rise cell_fall fall}]
      set early [derate_group $group $targets $load]
      set indent [lindex [regexp -inline {^\s*} [lindex $group 1]] 0]
      set early [linsert $early 1 "${indent}sdf_cond : \"early\";"]
      lappend output {*}$early
      dict incr corrected [expr {$type eq "combinational" ? "combinational" : "late"}]
    }
    min_clock_tree_path -
    max_clock_tree_path {
      lappend output {*}$group
    }
    default {
      error "$liberty: $pin has a $type timing group, which the derates are not applied to"
    }
  }
}
if {$depth != 0} {
  error "$liberty: unbalanced braces"
}
if {![dict get $corrected late] || ![dict get $corrected setup]} {
  error "$liberty: no clock-to-output arc or input check to derate"
}

set handle [open $liberty w]
puts -nonewline $handle [join $output \n]
close $handle
puts "derated $liberty: [dict get $corrected setup] setup and [dict get $corrected hold] hold checks,\
[dict get $corrected late] clock-to-output and [dict get $corrected combinational] combinational arcs,\
each with a latest and an earliest group"
