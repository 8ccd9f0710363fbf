proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare master $name not found"
  }
  return $master
}

# Row nearest to a point. A row split by a macro counts its distance in x
# as well, so that a cluster never lands beyond the macro.
proc spare_row_at {x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set cost [expr {abs([$box yMin] - $y) + max(0, [$box xMin] - $x, $x - [$box xMax])}]
    if {$best eq "" || $cost < $best_cost} {
      set best $row
      set best_cost $cost
    }
  }
  return $best
}

# A cluster is {name x_um y_um}, its centre in die coordinates, and a mix
# entry is {kind master count}. Cluster and kind names hold no underscore,
# so that spare_<cluster>_<kind>_<n> parses back. Every input of a spare is
# tied to its cluster's TIELO net, the TIEHI net is left for the fix, and
# outputs stay open.
proc place_spare_clusters {clusters mix {ties {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $ties high_name low_name
  set created {}

  foreach entry $mix {
    lassign $entry kind master count
    if {[string match *_* $kind] || $kind eq "tie" || ![string is integer -strict $count] || $count < 1} {
      error "bad spare mix entry {$entry}"
    }
    spare_master $master
  }

  foreach cluster $clusters {
    lassign $cluster name x_um y_um
    if {[string match *_* $name]} {
      error "spare cluster name $name holds an underscore"
    }

    # TIE CELLS AND NETS
    set high [odb::dbInst_create $block [spare_master $high_name] spare_${name}_tie_hi]
    set low [odb::dbInst_create $block [spare_master $low_name] spare_${name}_tie_lo]
    if {$high eq "NULL" || $low eq "NULL"} {
      error "spare cluster $name exists already"
    }
    set high_net [odb::dbNet_create $block spare_${name}_hi]
    set low_net [odb::dbNet_create $block spare_${name}_lo]
    foreach tie [list $high $low] net [list $high_net $low_net] {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
    }
    set cells [list $high $low]

    # SPARES
    foreach entry $mix {
      lassign $entry kind master count
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block [spare_master $master] spare_${name}_${kind}_$n]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low_net
          }
        }
        lappend cells $inst
      }
    }

    # PLACEMENT
    # The cells go into three rows around the centre, widest first, each
    # row centred on x. Detailed placement then makes them legal.
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set height [[[lindex $cells 0] getMaster] getHeight]
    set by_width [lsort -decreasing -command {apply {{a b} {
      expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
    }}} $cells]
    set rows {{} {} {}}
    set widths {0 0 0}
    foreach inst $by_width {
      set shortest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
      lset rows $shortest [concat [lindex $rows $shortest] $inst]
      lset widths $shortest [expr {[lindex $widths $shortest] + [[$inst getMaster] getWidth]}]
    }
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    foreach row_cells $rows width $widths offset {0 1 -1} {
      set row [spare_row_at $x [expr {$y - $height / 2 + $offset * $height}]]
      set row_box [$row getBBox]
      set left [expr {[$row_box xMin] + $site_width * round(double($x - $width / 2 - [$row_box xMin]) / $site_width)}]
      set left [expr {max([$row_box xMin], min($left, [$row_box xMax] - $width))}]
      foreach inst $row_cells {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$row_box yMin]
        $inst setPlacementStatus PLACED
        set left [expr {$left + [[$inst getMaster] getWidth]}]
      }
    }

    set created [concat $created $cells]
  }

  # PROTECTION
  # Supplies and dont_touch come only once every pin is connected, because
  # odb skips a dont_touch cell in global_connect and refuses to connect its
  # pins. Flops stay free: a dont_touch flop stops the clock tree builder
  # (ODB-0370), although its clock is tied off. The tie nets are dont_touch
  # so that repair never buffers them.
  global_connect
  foreach inst $created {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^spare_[^_]+_(hi|lo)$} [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return $created
}

# Spares of the block as a dict: cluster, then kind (tie for the tie
# cells), then instances.
proc spare_instances {{block ""}} {
  if {$block eq ""} {
    set block [ord::get_db_block]
  }
  set result [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([^_]+)_([^_]+)_[^_]+$} [$inst getName] -> cluster kind]} continue
    set listed {}
    if {[dict exists $result $cluster $kind]} {
      set listed [dict get $result $cluster $kind]
    }
    dict set result $cluster $kind [concat $listed [list $inst]]
  }
  return $result
}

# Plan of clusters and mix, one line each, for the spare check.
proc write_spare_plan {path clusters mix} {
  set handle [open $path w]
  foreach entry $mix {
    puts $handle "mix [join $entry]"
  }
  foreach cluster $clusters {
    lassign $cluster name x_um y_um
    puts $handle [format "cluster %s %.3f %.3f" $name $x_um $y_um]
  }
  close $handle
}
