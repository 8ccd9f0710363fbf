source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/report.tcl

read_db $::env(STAGE_IN)
read_checked_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LEGALIZATION
# The spares are held FIRM once legal. Left PLACED, a spare buffer among
# the core control's mirrors was moved 9.5 um out of its cluster by the
# scan and tree stages' legalization, which left a mirror register 30.6 um
# from the nearest spare buffer.
detailed_placement
optimize_mirroring
set spare_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spare_cells
  }
}
check_placement -verbose
global_connect
check_supplies
check_macros

# TIMING
estimate_parasitics -placement
set timing $::env(REPORTS)/detail_place_timing.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $timing
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 1 -digits 1 >> $timing
set lines [list "spare_cells_firm $spare_cells"]
foreach clock {clk axi_clk} {
  set path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  lappend lines [format "setup_slack_%s %.1f ps" $clock [get_property [lindex $path 0] slack]]
}
lappend lines [format "setup_tns %.1f ps" [total_negative_slack -max]]
lappend lines [format "hold_slack %.1f ps" [worst_slack -min]]

# MISSES BY UNIT
# Failing endpoints grouped by the unit whose register they end on.
set misses [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  regexp {^[^.]+(\.u_[a-z_]+)?} [get_full_name [get_property $path endpoint]] unit
  set slack [get_property $path slack]
  if {[dict exists $misses $unit]} {
    lassign [dict get $misses $unit] worst count
    dict set misses $unit [list [expr {min($worst, $slack)}] [incr count]]
  } else {
    dict set misses $unit [list $slack 1]
  }
}
foreach unit [lsort [dict keys $misses]] {
  lassign [dict get $misses $unit] worst count
  lappend lines [format "misses %-28s %5d endpoints, worst %.1f ps" $unit $count $worst]
}

write_db $::env(STAGE_OUT)
write_stage_report detail_place $lines
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORTS)/detail_place.png
