# SIGNAL NET SPLIT
# repair_design sizes a net's driver and buffers its wire on an estimate of
# its own, and leaves a net alone whose loads stand close together, such as
# a buffer that drives the clear of a tap mirror's 93 flops in a box of 12
# x 14 um. A signal net whose worst load slew, at any loaded corner, is over
# the stage's limit is cut into parts of at most SPLIT_LOADS loads, in strips
# along the longer side of its loads' box; a net of fewer loads is listed
# and left to repair_design. A buffer or inverter driver keeps the part
# nearest it, and each other part gets a copy of it at the part's centroid,
# fed from the driver's input net, so that every load keeps its depth. Any
# other driver gets a buffer of SPLIT_BUFFER for each part. Loads on a tile
# are left out, since the tile's views give their pins' slews.
#
# The global route stage splits on the global routes' estimate
# (GR_SIGNAL_SLEW) and the ECO stage on the extracted routes
# (ECO_SIGNAL_SLEW); flow/top/top.mk gives the limits and their grounds.

proc slew_loads {net} {
  set loads {}
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $worst $loads]
}

# Signal nets whose worst load slew is over limit, worst first, each as
# {db net, worst slew in ps, loads}.
proc slew_nets {limit} {
  set found {}
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [$db_net getITermCount] < 2} continue
    lassign [slew_loads $net] worst loads
    if {[llength $loads] && $worst > $limit} {
      lappend found [list $db_net $worst $loads]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

proc load_centroid {loads} {
  set x 0
  set y 0
  foreach load $loads {
    incr x [lindex $load 1]
    incr y [lindex $load 2]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

proc split_net {net loads name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set count [expr {int(ceil(double([llength $sorted]) / $::env(SPLIT_LOADS)))}]
  set parts {}
  for {set i 0} {$i < $count} {incr i} {
    set from [expr {$i * [llength $sorted] / $count}]
    set to [expr {($i + 1) * [llength $sorted] / $count - 1}]
    lappend parts [lrange $sorted $from $to]
  }
  # A port or a cell of more than one input gets buffers below it.
  set driver [$net getFirstOutput]
  set copy 0
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set input [$inst findITerm A]
    set copy [expr {[regexp {^(BUF|INV)} [$master getName]] && $input ne "NULL" && [$input getNet] ne "NULL"}]
  }
  if {$copy} {
    # The part nearest the driver stays on it.
    set box [$inst getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2}]
    set by [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 0
    set best ""
    for {set i 0} {$i < $count} {incr i} {
      lassign [load_centroid [lindex $parts $i]] x y
      set distance [expr {abs($x - $bx) + abs($y - $by)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $i
      }
    }
    set cell $master
  } else {
    set nearest -1
    set cell [$db findMaster $::env(SPLIT_BUFFER)]
  }
  set made {}
  for {set i 0} {$i < $count} {incr i} {
    if {$i == $nearest} continue
    lassign [load_centroid [lindex $parts $i]] x y
    set buffer_name ${name}_$i
    set buffer [odb::dbInst_create $block $cell $buffer_name]
    $buffer setLocation [expr {round($x - [$cell getWidth] / 2.0)}] [expr {round($y - [$cell getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${buffer_name}_out]
    [$buffer findITerm Y] connect $out
    [$buffer findITerm A] connect [expr {$copy ? [$input getNet] : $net}]
    foreach load [lindex $parts $i] {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $out
    }
    lappend made $buffer_name
  }
  return [list $count [expr {$copy ? "copies of [$master getName]" : "$::env(SPLIT_BUFFER) buffers"}]]
}

# Splits every net of more than SPLIT_LOADS loads over limit; the new
# instances are named prefix_N_part. Returns the count of nets split and a
# line for each net over the limit.
proc split_signal_nets {limit prefix} {
  set lines {}
  set count 0
  foreach found [slew_nets $limit] {
    lassign $found net worst loads
    set name [$net getName]
    if {[llength $loads] <= $::env(SPLIT_LOADS)} {
      lappend lines [format "%s %.1f ps over %d loads: not split" $name $worst [llength $loads]]
      continue
    }
    lassign [split_net $net $loads ${prefix}_[incr count]] parts kind
    lappend lines [format "%s %.1f ps over %d loads: %d parts, %s" $name $worst [llength $loads] $parts $kind]
  }
  return [list $count $lines]
}

# The nets of more than SPLIT_LOADS loads still over limit, and the worst
# of all nets over it.
proc split_left {limit} {
  set over [slew_nets $limit]
  set large [lmap found $over {
    if {[llength [lindex $found 2]] <= $::env(SPLIT_LOADS)} continue
    format "%s %.1f ps" [[lindex $found 0] getName] [lindex $found 1]
  }]
  set worst [expr {[llength $over] ? [format "%.1f ps on %s" [lindex $over 0 1] [[lindex $over 0 0] getName]] : "none"}]
  return [list [llength $over] $large $worst]
}
