# Setup endpoints by class of logic, for a timed session of either level:
# each class's worst slack and its count of failing endpoints. PATH_CLASSES
# names the level (teq_tile or teq_top), PATH_CLASS_REPORT the output file.

# CLASSES
# The first pattern that matches the startpoint (reset) or else the
# endpoint gives the class. Patterns are glob patterns on pin names.
# PATH_CLASS_SLACK bounds the endpoints read, and PATH_CLASS_PS gives the
# picoseconds of one time unit of the session (1 in OpenROAD with the kit's
# Liberty, 1000 where sta reads ns).
set classes(teq_top) {
  {reset start} {u_core_reset_sync.* u_axi_reset_sync.* u_axi_regs.core_rst_ack_q* u_axi_regs.core_rst_seen_q* u_core_ctrl.mirror_rst_ack_q*}
  {meter end} {u_meter.*}
  {fit end} {u_update.u_fit.*}
  {synthesizer end} {u_update.u_synth.* u_update.u_shape.*}
  {axi end} {u_axi_regs.*}
  {chain_start end} {u_chain_start.*}
  {chain_end end} {u_chain_end.*}
  {core_control end} {u_core_ctrl.*}
  {update end} {u_update.*}
  {band_store end} {u_band_store.*}
  {tiles end} {u_tile*}
}
set classes(teq_tile) {
  {swap start} {*swap*}
  {swap end} {*swap*}
  {booth_rows end} {*booth* *u_mul*.row* *recode*}
  {compressor_trees end} {*csa* *tree*}
  {sum_adder end} {*sum*}
}

proc pin_class {level start end} {
  foreach {key patterns} $::classes($level) {
    lassign $key name side
    set pin [expr {$side eq "start" ? $start : $end}]
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        return $name
      }
    }
  }
  return other
}

set level $::env(PATH_CLASSES)
set scale [expr {[info exists ::env(PATH_CLASS_PS)] ? $::env(PATH_CLASS_PS) : 1}]
set limit [expr {([info exists ::env(PATH_CLASS_SLACK)] ? $::env(PATH_CLASS_SLACK) : 50) / double($scale)}]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]

set worst [dict create]
set failing [dict create]
set examples [dict create]
foreach path_end $ends {
  set end_pin [get_full_name [get_property $path_end endpoint]]
  set start_pin [get_full_name [get_property $path_end startpoint]]
  set slack [get_property $path_end slack]
  set name [pin_class $level $start_pin $end_pin]
  if {[string match "*/*" $end_pin] == 0 && [get_ports -quiet $end_pin] ne ""} {
    set name ports
  }
  if {[get_ports -quiet $start_pin] ne "" && $name ne "reset"} {
    set name ports
  }
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
    dict set worst $name $slack
    dict set examples $name "$start_pin -> $end_pin"
  }
  if {![dict exists $failing $name]} {
    dict set failing $name 0
  }
  if {$slack < 0} {
    dict incr failing $name
  }
}

set handle [open $::env(PATH_CLASS_REPORT) w]
puts $handle [format "%-17s %10s %8s  %s" class worst_ps failing "worst path"]
foreach name [lsort [dict keys $worst]] {
  puts $handle [format "%-17s %10.1f %8d  %s" $name [expr {$scale * [dict get $worst $name]}] \
    [dict get $failing $name] [dict get $examples $name]]
}
puts $handle "endpoints within [expr {$scale * $limit}] ps: [llength $ends]"
close $handle
