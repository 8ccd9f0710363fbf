source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/tile/timing.tcl

read_db $::env(STAGE_IN)
read_checked_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)

# CLOCK WIRES
# The platform estimates every clock wire at 51 ohm/um, where M5 has 19. The
# tree is routed on M4 and M5, so it is built and timed with M5's RC.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# TREE
# No dummy loads: they only weigh down the lighter branches for balance, and
# drew 0.31 mW of the tile's 12.52 mW in run r17.
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -tree_buf $::env(CLOCK_TREE_BUFFER) -sink_clustering_enable \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
global_connect

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean clock arrival, which exists once the
# tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_checked_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# PRODUCT REGISTERS IN RVT
# The product and phase registers take the flop's RVT twin, whose clock pin
# and output draw about 4% less at TT. Both their inputs and their outputs
# have over 100 ps of slack at SS, where the twin costs about 25 ps.
set flop_master [[ord::get_db] findMaster [string map {_75t_L _75t_R} $::env(SCAN_FLOP_CELL)]]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_FLOP_CELL)} continue
  foreach pattern $::env(RVT_FLOPS) {
    if {[string match $pattern [$inst getName]]} {
      $inst swapMaster $flop_master
      incr swapped
      break
    }
  }
}
if {$swapped == 0} {
  error "RVT_FLOPS matched no $::env(SCAN_FLOP_CELL): $::env(RVT_FLOPS)"
}
puts "RVT flops $swapped"
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired at SS and hold at FF in one session. Hold keeps a margin
# because flat timing of the whole block reads hold inside a tile a few ps
# worse than the tile alone. Slew and capacitance keep 20%: in run r20 a
# placement buffer (BUFx2, 18 loads) met the 320 ps limit on the placement
# estimate and read 336 ps at SS once extracted.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
check_grid

# TIMING
estimate_parasitics -placement
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 5 -format end > $reports/cts_paths.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/cts_paths.txt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $reports/cts_paths.txt
report_clock_skew >> $reports/cts_paths.txt

write_db $::env(STAGE_OUT)
write_stage_report cts [timing_lines]
