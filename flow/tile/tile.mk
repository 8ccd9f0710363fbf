T := $(TILE_BUILD)
S := $(TILE_BUILD)/stamps
COMMON_TCL := flow/common/checks.tcl flow/common/report.tcl flow/common/libraries.tcl
export RTL_FILES := $(TILE_RTL)

.PHONY: tile-synth tile-floorplan tile-pins tile-grid tile-slices tile-global tile-spares tile-place tile-scan tile-cts tile-global-route tile-route tile-final tile-gds tile-views
tile-synth: $(T)/1_synth.v
tile-floorplan: $(T)/2_floorplan.odb
tile-pins: $(T)/3_pins.odb
tile-grid: $(T)/4_grid.odb
tile-slices: $(T)/5_slices.odb
tile-global: $(T)/6_global_place.odb
tile-spares: $(T)/6_1_spares.odb
tile-place: $(T)/7_detail_place.odb
tile-scan: $(T)/8_scan.odb
tile-cts: $(T)/9_1_cts.odb
tile-global-route: $(T)/9_2_global_route.odb
tile-route: $(T)/9_3_detail_route.odb
tile-final: $(T)/final.odb
tile-gds: $(T)/final.gds
tile-views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/teq_tile_$(corner).lib) $(VIEWS)/teq_tile.lef

# SYNTHESIS
$(S)/synth: $(TILE_RTL) flow/common/elaborate.tcl flow/tile/synth.tcl flow/common/liberty_genlib.py FORCE
	$(call write_stamp,VT DONT_USE ABC_VT ABC_DELAY ADDER_MAP ABC_ARGS ABC_DRIVER ABC_LOAD TIE_HIGH TIE_LOW FLOP_CELL)

$(T)/1_synth.v: $(S)/synth
	$(call run_stage,synth,,$(SHELL) -ec 'yosys -c flow/common/elaborate.tcl; yosys -c flow/tile/synth.tcl')

# FLOORPLAN
$(S)/floorplan: $(T)/1_synth.v flow/tile/floorplan.tcl $(COMMON_TCL) FORCE
	$(call write_stamp,VT CORE_UTILIZATION REPAIR_GROWTH ASPECT_RATIO TILE_CORE SITE TAP_CELL TAP_DISTANCE FLOP_CELL SCAN_FLOP_CELL)

$(T)/2_floorplan.odb: $(S)/floorplan
	$(call run_stage,floorplan,$(T)/1_synth.v,$(OPENROAD) flow/tile/floorplan.tcl)

# PINS
$(S)/pins: $(T)/2_floorplan.odb flow/tile/pins.tcl $(COMMON_TCL) FORCE
	$(call write_stamp,PIN_LAYER_CHAIN PIN_LAYER_SIDE STRAP_PITCH STRAP_OFFSET STRAP_WIDTH STRAP_SPACING)

$(T)/3_pins.odb: $(S)/pins
	$(call run_stage,pins,$(T)/2_floorplan.odb,$(OPENROAD) flow/tile/pins.tcl)

# POWER GRID
$(S)/grid: $(T)/3_pins.odb flow/tile/grid.tcl $(COMMON_TCL) FORCE
	$(call write_stamp,PIN_LAYER_SUPPLY STRAP_PITCH STRAP_OFFSET STRAP_WIDTH STRAP_SPACING)

$(T)/4_grid.odb: $(S)/grid
	$(call run_stage,grid,$(T)/3_pins.odb,$(OPENROAD) flow/tile/grid.tcl)

# SLICE PLACEMENT
$(S)/slices: $(T)/4_grid.odb flow/tile/slices.tcl $(COMMON_TCL) FORCE
	$(call write_stamp,FLOP_CELL SCAN_FLOP_CELL)

$(T)/5_slices.odb: $(S)/slices
	$(call run_stage,slices,$(T)/4_grid.odb,$(OPENROAD) flow/tile/slices.tcl)

# GLOBAL PLACEMENT
$(S)/global_place: $(T)/5_slices.odb flow/tile/global_place.tcl $(TILE_SDC) $(COMMON_TCL) FORCE
	$(call write_stamp,VT CORNERS DONT_USE PLACE_DENSITY PORT_BUFFER MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(T)/6_global_place.odb: $(S)/global_place
	$(call run_stage,global_place,$(T)/5_slices.odb,$(OPENROAD) flow/tile/global_place.tcl)

# SPARE CELLS
$(S)/spares: $(T)/6_global_place.odb flow/tile/spares.tcl flow/common/spares.tcl flow/common/report.tcl FORCE
	$(call write_stamp,SPARE_PITCH SPARE_MIX SLICE_PATTERN)

$(T)/6_1_spares.odb: $(S)/spares
	$(call run_stage,spares,$(T)/6_global_place.odb,$(OPENROAD) flow/tile/spares.tcl)

# DETAILED PLACEMENT
$(S)/detail_place: $(T)/6_1_spares.odb flow/tile/detail_place.tcl flow/common/layout_image.py \
  $(TILE_SDC) $(COMMON_TCL) FORCE
	$(call write_stamp,VT CORNERS DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER SLICE_PATTERN)

$(T)/7_detail_place.odb: $(S)/detail_place
	$(call run_stage,detail_place,$(T)/6_1_spares.odb,$(OPENROAD) flow/tile/detail_place.tcl)

# SCAN
$(S)/scan: $(T)/7_detail_place.odb flow/tile/scan.tcl $(TILE_SDC) $(COMMON_TCL) FORCE
	$(call write_stamp,VT CORNERS DONT_USE FLOP_CELL SCAN_FLOP_CELL PORT_BUFFER SCAN_CHAINS SCAN_BAND_ROWS \
	  MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(T)/8_scan.odb: $(S)/scan
	$(call run_stage,scan,$(T)/7_detail_place.odb,$(OPENROAD) flow/tile/scan.tcl)

# CLOCK TREE AND TIMING REPAIR
$(S)/cts: $(T)/8_scan.odb flow/tile/cts.tcl flow/tile/timing.tcl $(TILE_SDC) $(COMMON_TCL) FORCE
	$(call write_stamp,VT REPAIR_CORNERS DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
	  CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_TREE_BUFFER CLOCK_CLUSTER_SIZE RVT_FLOPS CLOCK_WIRE_LAYER SETUP_MARGIN \
	  HOLD_MARGIN HOLD_BUFFER_PERCENT SLEW_MARGIN CAP_MARGIN)

$(T)/9_1_cts.odb: $(S)/cts
	$(call run_stage,cts,$(T)/8_scan.odb,CORNERS="$(REPAIR_CORNERS)" $(OPENROAD) flow/tile/cts.tcl)

# GLOBAL ROUTING
$(S)/global_route: $(T)/9_1_cts.odb flow/tile/global_route.tcl flow/tile/timing.tcl $(TILE_SDC) $(COMMON_TCL) FORCE
	$(call write_stamp,VT REPAIR_CORNERS DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER LAYER_ADJUSTMENT)

$(T)/9_2_global_route.odb: $(S)/global_route
	$(call run_stage,global_route,$(T)/9_1_cts.odb,CORNERS="$(REPAIR_CORNERS)" $(OPENROAD) flow/tile/global_route.tcl)

# FILL AND DETAILED ROUTING
$(S)/detail_route: $(T)/9_2_global_route.odb flow/tile/detail_route.tcl $(COMMON_TCL) FORCE
	$(call write_stamp,FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER)

$(T)/9_3_detail_route.odb: $(S)/detail_route
	$(call run_stage,detail_route,$(T)/9_2_global_route.odb,$(OPENROAD) flow/tile/detail_route.tcl)

# FINAL DATABASE, NETLIST, PARASITICS AND PICTURE
$(S)/final: $(T)/9_3_detail_route.odb flow/tile/final.tcl flow/tile/timing.tcl flow/tile/routed_image.py \
  $(TILE_SDC) $(COMMON_TCL) FORCE
	$(call write_stamp,VT REPAIR_CORNERS FILL_CELLS TAP_CELL)

$(T)/final.odb: $(S)/final
	$(call run_stage,final,$(T)/9_3_detail_route.odb,CORNERS="$(REPAIR_CORNERS)" $(OPENROAD) flow/tile/final.tcl)

# GDS
$(S)/gds: $(T)/final.odb flow/tile/stream.py FORCE
	$(call write_stamp,LEFS CELL_GDS)

$(T)/final.gds: $(S)/gds
	klayout -zz -rd def_path=$(T)/final.def -rd gds_path=$@ -rd design=$(DESIGN) -r flow/tile/stream.py \
	  > $(T)/logs/gds.log 2>&1 || { tail -20 $(T)/logs/gds.log; exit 1; }
	@tail -1 $(T)/logs/gds.log

# VIEWS FOR THE TOP
# Each corner's timing view is written in a session of its own, and the
# abstract with the slow one.
$(S)/views: $(T)/final.odb flow/tile/views.tcl flow/common/derated_liberty.tcl $(TILE_SDC) $(COMMON_TCL) FORCE
	$(call write_stamp,VT LEF_CORNER)

$(VIEWS)/teq_tile_%.lib: $(S)/views
	@mkdir -p $(VIEWS)
	$(call run_stage,views_$*,$(T)/final.odb,CORNERS=$* $(OPENROAD) flow/tile/views.tcl)

$(VIEWS)/teq_tile.lef: $(VIEWS)/teq_tile_$(LEF_CORNER).lib

# SCAN, NETLIST AND FOUR-STATE SIMULATION
.PHONY: tile-scan-sim tile-netlist-bench tile-xcheck
tile-scan-sim: $(T)/final.odb
	scripts/scan_shift_sim $(T)/final.v $(SCAN_CHAIN_FILE)

# The tile bench on the synthesized netlist, so that a wrong mapping fails
# before any layout.
tile-netlist-bench: $(T)/1_synth.v
	scripts/netlist_bench $<

# The four-state run takes the RTL, or a netlist named in XCHECK_NETLIST.
XCHECK_NETLIST ?=
tile-xcheck:
	scripts/four_state_sim $(XCHECK_NETLIST)

# CHECKS
.PHONY: tile-check tile-check-final tile-early tile-spare-check
export CHECK_DB ?= $(T)/7_detail_place.odb
tile-check: $(CHECK_DB)
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(T)/logs/check_floorplan.log

tile-check-final: $(T)/final.odb
	$(MAKE) -o $< tile-check CHECK_DB=$<

# TILE_SPARE_DB may name any database after the spare stage.
TILE_SPARE_DB ?= $(T)/final.odb
tile-spare-check: $(TILE_SPARE_DB)
	SPARE_DB=$< SPARE_PLAN=$(SPARE_PLAN) SPARE_MIX='$(SPARE_MIX)' SPARE_DISTANCE=$(SPARE_DISTANCE) \
	  $(OPENROAD) scripts/check_spares.tcl 2>&1 | tee $(T)/logs/check_spares.log

tile-early: $(T)/7_detail_place.odb
	signoff run signoff/teq_tile.toml --early $<

# POWER ESTIMATE
# The flow's own estimate of a stage's power at TT, with the workload's
# activity from a sign-off run (TILE_ACTIVITY), to judge a change before
# routing.
TILE_POWER_ODB ?= $(call newest_database,$(T))
TILE_ACTIVITY ?= build/signoff/teq_tile/activity/activity.tcl

.PHONY: tile-power
tile-power:
	@test -f $(TILE_ACTIVITY) || { echo "POWER ESTIMATE FAIL: $(TILE_ACTIVITY) not found"; exit 1; }
	@mkdir -p $(T)/reports
	CORNERS=tt POWER_SDC=$(TILE_SDC) DATABASE=$(TILE_POWER_ODB) ACTIVITY=$(TILE_ACTIVITY) SPEF=$(TILE_POWER_SPEF) \
	  $(OPENROAD) scripts/power_estimate.tcl > $(T)/reports/power_$(notdir $(basename $(TILE_POWER_ODB))).txt 2>&1 \
	  || { tail -5 $(T)/reports/power_$(notdir $(basename $(TILE_POWER_ODB))).txt; exit 1; }
	@sed -n '/^POWER ESTIMATE/,/^total/p' $(T)/reports/power_$(notdir $(basename $(TILE_POWER_ODB))).txt
