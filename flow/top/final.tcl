source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/top/plan.tcl
source flow/top/timing.tcl

read_db $::env(STAGE_IN)
check_placement
check_supplies
check_grid
check_macros

# HAND-OFF FILES
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
set base [file rootname $::env(STAGE_OUT)]
write_db $::env(STAGE_OUT)
write_def $base.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $base.v

# PARASITICS
# The timer does not see what extract_parasitics finds, so the SPEF is read
# back for each corner, and again after the constraints: once they have
# asked for a clock arrival, the timer keeps each net's reduced model, which
# their set_load does not reach.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $base.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $base.spef
}
set ::clock_tree_built 1
read_checked_sdc $::env(TOP_SDC)
write_sdc -no_timestamp $base.sdc
foreach corner [sta::scenes] {
  read_spef -corner $corner $base.spef
}

# TIMING
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $reports/final_paths.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/final_paths.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $reports/final_paths.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $reports/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_paths.txt

# CLOCK PIN SLEW
# The worst slew at a register's or a tile's clock pin, over the corners.
set pins [concat [sta::all_registers -clock_pins] [lmap inst [tile_chain] {get_pins "[$inst getName]/clk"}]]
set worst 0.0
foreach pin $pins {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
set slews [list [format "clock_pin_slew %.1f ps" $worst]]

# STATIC DROP
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# They get the extraction rules' sheet resistance. The analyzer's own bump
# array, the rails taking turns every 25 um, stands in for the SoC's bumps,
# so its figure is an estimate beside the drop that sign-off finds at the
# bumps' feed points.
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)
set_pdnsim_source_settings -bump_dx 25 -bump_dy 50 -bump_size 16 -bump_interval 2
set drops {}
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -corner [lindex [sta::scenes] 0] -source_type BUMPS \
    -voltage_file $reports/ir_$net.csv
  set printed [utl::teeStringEnd]
  if {![regexp -line {Worstcase IR drop:\s*([0-9.eE+-]+)\s*V} $printed -> drop]} {
    error "the drop analysis of $net printed no worst drop"
  }
  lappend drops [format "flow_ir_drop_%s_%s %.1f mV" $net [lindex [sta::scenes] 0] [expr {$drop * 1000}]]
}

# TRUNK BY NET
set trunk_lines {}
if {[catch {trunk_table $reports/final_trunk.txt} message]} {
  set trunk_lines [list "trunk_table_error $message"]
}

# PICTURE
# The supply nets are hidden, or the M8 and M9 straps would cover the wires.
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/final.png
save_image -width 1000 -display_option {Nets/* false} -display_option {Nets/Clock true} \
  -display_option {Instances/* false} $reports/final_clock.png

# AREA WITHOUT FILL
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set top_cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  incr cells
  if {![$master isBlock]} {
    incr top_cells
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

write_stage_report final [concat [list \
  "cells_without_fill $cells" \
  "top_cells_without_fill $top_cells" \
  [format "area_without_fill %.1f um2" $area] \
  [format "utilization_without_fill %.1f %%" [expr {100.0 * $area / $core_area}]]] \
  [timing_lines] [skew_lines] [hop_lines] $slews $drops $trunk_lines]
