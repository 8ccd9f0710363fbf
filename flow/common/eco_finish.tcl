source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/report.tcl

set started [clock seconds]
read_db $::env(STAGE_IN)
check_placement
check_supplies

# HAND-OFF FILES
# Written ahead of extraction, which drops the router's patches.
set base [file rootname $::env(STAGE_OUT)]
write_db $::env(STAGE_OUT)
write_def $base.def
write_verilog -remove_cells $::env(REMOVE_CELLS) $base.v

# PARASITICS
# Read back for each corner, and again after the constraints, as in the
# levels' own final stages.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $base.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $base.spef
}
set ::clock_tree_built 1
read_checked_sdc $::env(ECO_SDC)
write_sdc -no_timestamp $base.sdc
foreach corner [sta::scenes] {
  read_spef -corner $corner $base.spef
}

# SLACK AFTER
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $reports/eco_final_paths.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $reports/eco_final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_final_paths.txt
set lines {}
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  lappend lines [format "after_setup_wns_%s %.1f ps" $corner [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
  lappend lines [format "after_setup_tns_%s %.1f ps" $corner [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
  lappend lines [format "after_hold_wns_%s %.1f ps" $corner [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  lappend lines [format "after_hold_tns_%s %.1f ps" $corner [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
lappend lines "run_time [expr {[clock seconds] - $started}] s"
write_stage_report eco_final $lines
