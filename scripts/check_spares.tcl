read_db $::env(SPARE_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(SPARE_DISTANCE)
set failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts [format "PASS %-22s %s" $name $detail]
  } else {
    puts [format "FAIL %-22s %s" $name $detail]
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc short {items} {
  set text [join [lrange $items 0 2] ", "]
  if {[llength $items] > 3} {
    append text ", and [expr {[llength $items] - 3}] more"
  }
  return $text
}

puts "database $::env(SPARE_DB)"
puts "plan $::env(SPARE_PLAN)"

# PLAN
# The spare stage records its clusters and mix. The mix must still be the
# one in the settings, so that a stale plan cannot pass.
set plan_mix [dict create]
set planned [dict create]
set handle [open $::env(SPARE_PLAN)]
while {[gets $handle line] >= 0} {
  if {[regexp {^mix (\S+) (\S+) ([0-9]+)$} $line -> kind master count]} {
    dict set plan_mix $kind [list $master $count]
  } elseif {[regexp {^cluster (\S+) (\S+) (\S+)$} $line -> name x y]} {
    dict set planned $name [list $x $y]
  } else {
    error "unread line in $::env(SPARE_PLAN): $line"
  }
}
close $handle

set mix [dict create]
foreach entry $::env(SPARE_MIX) {
  lassign $entry kind master count
  dict set mix $kind [list $master $count]
}
verdict plan [expr {$mix eq $plan_mix && [dict size $planned] > 0}] \
  "[dict size $planned] clusters planned, mix [expr {$mix eq $plan_mix ? "as set" : "differs from the settings"}]"

# SPARES BY CLUSTER AND KIND
set found [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([^_]+)_([^_]+)_([^_]+)$} [$inst getName] -> cluster kind n]} {
    dict lappend found $cluster [list $kind $n $inst]
  }
}

set unplanned [lmap cluster [dict keys $found] {expr {[dict exists $planned $cluster] ? [continue] : $cluster}}]
set empty [lmap cluster [dict keys $planned] {expr {[dict exists $found $cluster] ? [continue] : $cluster}}]
verdict clusters [expr {[llength $unplanned] == 0 && [llength $empty] == 0}] \
  [expr {[llength $unplanned] || [llength $empty] ?
    "without spares: [short $empty]; not planned: [short $unplanned]" :
    "[dict size $found] clusters, the planned set"}]

set wanted [dict merge $mix [dict create tie [list TIE* 2]]]
set missing {}
set wrong {}
set unplaced {}
set spares {}
set ties [dict create]
set area_by_kind [dict create]
set count_by_kind [dict create]
dict for {cluster members} $found {
  set counts [dict create]
  foreach member $members {
    lassign $member kind n inst
    dict incr counts $kind
    set master [[$inst getMaster] getName]
    if {$kind eq "tie"} {
      set expected "no such tie"
      if {$n in {hi lo}} {
        set expected [dict get {hi TIEHI* lo TIELO*} $n]
        dict set ties $cluster $n $inst
      }
    } elseif {[dict exists $mix $kind]} {
      set expected [lindex [dict get $mix $kind] 0]
      lappend spares [list $cluster $kind $inst]
    } else {
      set expected "no such kind"
    }
    if {![string match $expected $master]} {
      lappend wrong "[$inst getName] is $master"
    }
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
    set box [$inst getBBox]
    set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    if {[dict exists $area_by_kind $kind]} {
      set area [expr {$area + [dict get $area_by_kind $kind]}]
    }
    dict set area_by_kind $kind $area
    dict incr count_by_kind $kind
  }
  dict for {kind entry} $wanted {
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$have != [lindex $entry 1]} {
      lappend missing "$cluster has $have $kind, not [lindex $entry 1]"
    }
  }
}
verdict mix [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? [short $missing] : "every cluster holds [join [lmap {k e} $wanted {list [lindex $e 1] $k}] ", "]"}]
verdict masters [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [short $wrong] : "every spare has its planned master"}]
verdict placed [expr {[llength $unplaced] == 0}] \
  [expr {[llength $unplaced] ? "not placed: [short $unplaced]" : "every spare is placed"}]

# CONNECTIONS
# Every input is on its own cluster's tie net, every output is open, and a
# tie net reaches nothing but the spares of its cluster.
set loose {}
foreach spare $spares {
  lassign $spare cluster kind inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName] open"
      } elseif {[$net getName] ni [list spare_${cluster}_lo spare_${cluster}_hi]} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
      }
    }
  }
}
dict for {cluster pair} $ties {
  dict for {level tie} $pair {
    set outputs [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set net [[lindex $outputs 0] getNet]
    if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_$level"} {
      lappend loose "[$tie getName] not on spare_${cluster}_$level"
      continue
    }
    if {[llength [$net getBTerms]]} {
      lappend loose "spare_${cluster}_$level reaches a pin"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $tie} continue
      if {![regexp "^spare_${cluster}_\[^_\]+_\[0-9\]+\$" [$inst getName]] || ![$iterm isInputSignal]} {
        lappend loose "spare_${cluster}_$level reaches [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict connections [expr {[llength $loose] == 0}] \
  [expr {[llength $loose] ? [short $loose] : "[llength $spares] spares on their own tie nets, outputs open"}]

# DISTANCE
# Each flip-flop of the block outside the spares, centre to centre
# (Manhattan), to the nearest spare of every kind.
set sites [dict create]
foreach spare $spares {
  lassign $spare cluster kind inst
  dict lappend sites $kind [centre $inst]
}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match spare_* [$inst getName]]} continue
  if {[$master findMTerm QN] ne "NULL" || [$master findMTerm Q] ne "NULL"} {
    lappend registers $inst
  }
}
verdict registers [expr {[llength $registers] > 0}] "[llength $registers] flip-flops outside the spares"

dict for {kind entry} $mix {
  if {![dict exists $sites $kind]} {
    verdict "distance $kind" 0 "no $kind spare found"
    continue
  }
  set worst 0
  set worst_register ""
  set beyond 0
  foreach register $registers {
    lassign [centre $register] x y
    set nearest ""
    foreach site [dict get $sites $kind] {
      lassign $site sx sy
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_register [string map {\\ {}} [$register getName]]
    }
    if {[microns $nearest] > $limit} {
      incr beyond
    }
  }
  verdict "distance $kind" [expr {$beyond == 0}] \
    [format "worst %.2f um (%s), %d beyond %.1f um" [microns $worst] $worst_register $beyond $limit]
}

# LISTING
puts ""
puts [format "%-8s %5s %9s" kind cells "area um2"]
set total_cells 0
set total_area 0.0
dict for {kind cells} $count_by_kind {
  puts [format "%-8s %5d %9.2f" $kind $cells [dict get $area_by_kind $kind]]
  incr total_cells $cells
  set total_area [expr {$total_area + [dict get $area_by_kind $kind]}]
}
puts [format "%-8s %5d %9.2f" total $total_cells $total_area]
puts ""
foreach cluster [lsort -dictionary [dict keys $found]] {
  set centre_text "not planned"
  if {[dict exists $planned $cluster]} {
    set centre_text [format "centre %.3f %.3f" {*}[dict get $planned $cluster]]
  }
  puts "cluster $cluster, $centre_text"
  set members [lmap member [dict get $found $cluster] {lindex $member 2}]
  foreach inst [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $members] {
    set box [$inst getBBox]
    puts [format "  %-24s %-20s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [microns [$box xMin]] [microns [$box yMin]]]
  }
}
puts ""

if {$failures} {
  puts "SPARE CHECK FAIL, $failures checks"
  exit 1
}
puts "SPARE CHECK PASS"
