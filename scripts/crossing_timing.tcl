source flow/common/libraries.tcl
source flow/common/checks.tcl

read_db $::env(DATABASE)

# PARASITICS AND CONSTRAINTS
# Read as the final stage reads them: the SPEF once for the clock arrivals
# that the constraints ask for, and again after them for their loads.
set spef $::env(SPEF)
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}

# CROSSINGS
# The worst path of each direction between two clocks, setup and hold at
# every loaded corner. A pair of clocks without a path fails, since every
# crossing of the block is timed.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] < 2} {
  error "[llength $clocks] clocks in $::env(SDC), no crossing to time"
}
set lines {}
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} continue
    foreach corner [sta::scenes] {
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
          -scenes $corner -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
          error "no $check path from $from to $to at $corner"
        }
        set path [lindex $paths 0]
        lappend lines [format "%s_to_%s_%s_%s %.1f ps, %s to %s" $from $to $check $corner \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}

set handle [open $::env(REPORT) w]
puts $handle [join $lines \n]
close $handle
puts "CROSSINGS [llength $lines] figures of [llength $clocks] clocks at [sta::scenes] in $::env(REPORT)"
