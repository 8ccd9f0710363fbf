source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/top/plan.tcl
source flow/top/timing.tcl

# ECO ON THE ROUTED DATABASE
# One round of timing repair on the routed top, timed on its extracted
# parasitics: setup at SS and hold at FF, each only where it fails. Cells
# that the round leaves alone stay locked where they are; new and resized
# cells are legalized, and only their nets are routed again.
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports $::env(REPORTS)
set spef $::env(STAGE_DIR)/eco_input.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
set before [timing_lines]
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $reports/eco_paths_before.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $reports/eco_paths_before.txt

# What the round may touch: every instance's master and place before it.
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_pin_swap
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_case_analysis 0 [get_ports scan_en]

# Unchanged cells are locked while the placer legalizes the rest.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a new, resized or moved cell are taken up, so
# that the router joins them again from fresh guides.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_supplies

write_db $::env(STAGE_OUT)
write_stage_report eco [concat [list "changed_cells [llength $changed]" "rerouted_nets [dict size $nets]" \
  "router_violations $violations"] [lmap line $before {string cat "before " $line}]]
