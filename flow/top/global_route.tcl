source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/top/plan.tcl
source flow/top/timing.tcl
source flow/top/split.tcl

read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
derate_gate_checks
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE)

# LAYERS
# Signals stay on M2 to M7, and the tree and the trunk on M4 to M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(LAYER_ADJUSTMENT)
# LAYER_ADJUSTMENTS, pairs of a layer and its adjustment, overrides single
# layers, so that long nets can be pushed off the crowded low layers.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The router is allowed to end congested so that the overflow can be counted
# and reported, and the stage then stops on any overflow.
set reports $::env(REPORTS)
utl::teeStringBegin
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $reports/global_route_congestion.rpt
set printed [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s([0-9]+)\s*$} $printed -> overflow]} {
  error "global_route printed no congestion total"
}
if {$overflow > 0} {
  error "global routing left an overflow of $overflow"
}

# REPAIR ON THE GLOBAL ROUTES
# The routes' parasitics read setup some 25 ps worse than placement did, so
# setup and hold are repaired again, hold with scan_en free as after the
# tree. The cells that moved or came in are legalized, and only their nets
# are routed again.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
# The signal net split (flow/top/split.tcl) runs inside the incremental
# route, so that its new nets are routed with the repair's; made before
# -start_incremental, it stopped the router with a segmentation fault.
lassign [split_signal_nets $::env(GR_SIGNAL_SLEW) gr_split] split_count split_lines
puts "signal nets split: $split_count"
puts [join $split_lines \n]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
# In run r08 the routes' parasitics gave -42.4 ps over 150 endpoints of the
# meter's mixers, and setup repair on them made no step in 30 minutes; that
# run set SETUP_REPAIR_ON_ROUTES = 0. With the mixers' recoding moved into
# the oscillator (run r10) the routes gave -23.4 ps over 45 endpoints, and
# the repair took them to +9.7 ps in minutes, mostly by Vt swaps.
if {$::env(SETUP_REPAIR_ON_ROUTES)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repaired.rpt
set rerouted [utl::teeStringEnd]
if {[regexp -line {^Total\s.*\s([0-9]+)\s*$} $rerouted -> overflow] && $overflow > 0} {
  error "the incremental global route after repair left an overflow of $overflow"
}
global_connect
check_placement
check_supplies

# TIMING ON THE GLOBAL ROUTES
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $reports/global_route_paths.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $reports/global_route_paths.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $reports/global_route_paths.txt

set trunk_lines {}
if {[catch {trunk_table $reports/global_route_trunk.txt} message]} {
  set trunk_lines [list "trunk_table_error $message"]
}

lassign [split_left $::env(GR_SIGNAL_SLEW)] over_after large_after worst_after

write_db $::env(STAGE_OUT)
regexp {Total wirelength: ([0-9.]+) um} $printed -> wire_length
write_stage_report global_route [concat [list "overflow $overflow" "wire_length $wire_length um" \
  "signal_nets_split $split_count" \
  {*}[lmap line $split_lines {string cat "signal_net_over_slew " $line}] \
  "signal_nets_over_slew_after $over_after over $::env(GR_SIGNAL_SLEW) ps, worst $worst_after; of more than $::env(SPLIT_LOADS) loads: [llength $large_after] [join $large_after {, }]"] \
  [timing_lines] [skew_lines] [hop_lines] $trunk_lines]
