TOP_BUILD ?= build/teq_top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_VIEWS := $(TOP_BUILD)/views
TOP_JSON := designs/teq_top.json
TOP_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON))
TOP_SDC := constraints/teq_top.func.sdc
# Thread counts are pinned, so that a stage repeats exactly. Detailed routing
# takes most of the machine; the other stages leave room for the tile's runs.
TOP_THREADS := 8
TOP_ROUTE_THREADS := 14
TOP_OPENROAD := openroad -threads $(TOP_THREADS) -no_init -exit
TOP_ROUTE_OPENROAD := openroad -threads $(TOP_ROUTE_THREADS) -no_init -exit
TOP_TCL := flow/top/plan.tcl flow/common/checks.tcl flow/common/report.tcl flow/common/libraries.tcl

# TILE VIEWS
# The views come from the tile's final database, or else from its latest
# checkpoint, so the top can start from a placed tile and follow it to the
# routed one.
TOP_TILE := teq_tile
TOP_TILE_SDC := constraints/teq_tile.func.sdc
TOP_TILE_ODB ?= $(firstword $(wildcard build/teq_tile/final.odb) $(lastword $(sort $(wildcard build/teq_tile/[0-9]*.odb))))
TOP_TILE_SPEF := $(wildcard $(basename $(TOP_TILE_ODB)).spef)
TOP_TILE_LEF := $(TOP_VIEWS)/$(TOP_TILE).lef
TOP_TILE_STRAPS := $(TOP_VIEWS)/$(TOP_TILE)_straps.tcl
TOP_VIEW_CORNERS := SS TT FF

# LIBRARIES
# LVT comes first: it gives the flops, the tie cells and the clock tree.
TOP_VT := L R SL
TOP_LIBS_SS := $(call kit_libs,SS,$(TOP_VT))
TOP_LIBS_TT := $(call kit_libs,TT,$(TOP_VT))
TOP_LIBS_FF := $(call kit_libs,FF,$(TOP_VT))
TOP_LEFS := $(call kit_lefs,$(TOP_VT)) $(TOP_TILE_LEF)

# SETTINGS BY STAGE
# The settings go to the scripts on each command line, since the tile's
# configuration exports the same names for its own stages.
TOP_COMMON := DESIGN=teq_top TILE=$(TOP_TILE) PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(TOP_LEFS)"

TOP_VIEWS_SETTINGS := TILE_ODB=$(TOP_TILE_ODB) TILE_SDC=$(TOP_TILE_SDC) VIEWS=$(TOP_VIEWS) LEF_CORNER=SS \
  PLATFORM_DIR=$(PLATFORM_DIR)

TOP_ABC_DELAY ?= 650

# Synthesis follows the tile's: ABC maps to LVT alone for 650 ps, and RVT
# and SLVT stay open to repair.
TOP_SYNTH_SETTINGS := DESIGN=teq_top MACROS=$(TOP_TILE) RTL_FILES="$(TOP_RTL)" \
  LIBS_SS="$(TOP_LIBS_SS)" ABC_LIBS="$(call kit_libs,SS,L)" \
  FLOP_LIB=$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib FLOP_CELL=DFFHQNx1_ASAP7_75t_L \
  DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL*" \
  ADDER_MAP=+/choices/kogge-stone.v ABC_ARGS= ABC_DELAY=$(TOP_ABC_DELAY) \
  ABC_DRIVER=BUFx2_ASAP7_75t_L ABC_LOAD=3.9 \
  TIE_HIGH="TIEHIx1_ASAP7_75t_L H" TIE_LOW="TIELOx1_ASAP7_75t_L L"

TOP_FLOORPLAN_SETTINGS := SITE=asap7sc7p5t TAP_CELL=TAPCELL_ASAP7_75t_L \
  FLOP_CELL=DFFHQNx1_ASAP7_75t_L SCAN_FLOP_CELL=SDFHx1_ASAP7_75t_L \
  STRIP_UTILIZATION=0.55 STRIP_UTILIZATION_MAX=0.60 STRIP_AREA=11112 CHANNEL_MAX=12 \
  TILE_STRAPS=$(TOP_TILE_STRAPS)

TOP_MACROS_SETTINGS := TAP_CELL=TAPCELL_ASAP7_75t_L TAP_DISTANCE=25 MACRO_HALO_X=1.0 MACRO_HALO_Y=1.08 \
  TILE_STRAPS=$(TOP_TILE_STRAPS)

TOP_PINS_SETTINGS := PIN_LAYER=M5 PIN_MARGIN=2.0

TOP_GRID_SETTINGS := MACRO_HALO_X=1.0 MACRO_HALO_Y=1.08

# Signals route on M2 to M7. M8 and M9 carry power only.
TOP_PLACE_SETTINGS := CORNERS=SS LIBS_SS="$(TOP_LIBS_SS) $(TOP_VIEWS)/$(TOP_TILE)_SS.lib" TOP_SDC=$(TOP_SDC) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MACRO_HALO_Y=1.08 \
  FLOP_CELL=DFFHQNx1_ASAP7_75t_L SCAN_FLOP_CELL=SDFHx1_ASAP7_75t_L PORT_BUFFER=BUFx2_ASAP7_75t_L \
  DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL*" \
  PLACE_DENSITY=0.65 QT_QPA_PLATFORM=offscreen

# SPARES
# Each unit of the strip gets spare clusters of its own, and cover clusters
# take any flop left farther than SPARE_RADIUS (um, Manhattan, centre to
# centre) from every cluster. The plan keeps SPARE_SPREAD of that radius for
# the legalizer. The mix is derived in the specification (Spare cells of the
# top).
TOP_SPARE_UNITS := chainstart u_chain_start chainend u_chain_end axiregs u_axi_regs \
  corectrl u_core_ctrl meter u_meter bandstore u_band_store fit u_update.u_fit \
  synth u_update.u_synth update u_update
TOP_SPARE_MIX := {flop SDFHx1_ASAP7_75t_L 2} {nand2 NAND2x1_ASAP7_75t_L 2} {nor2 NOR2x1_ASAP7_75t_L 2} \
  {inv INVx1_ASAP7_75t_L 2} {buf BUFx2_ASAP7_75t_L 1} {aoi21 AOI21x1_ASAP7_75t_L 1} {oai21 OAI21x1_ASAP7_75t_L 1} \
  {xor2 XOR2x2_ASAP7_75t_L 1} {ao22 AO22x1_ASAP7_75t_L 2}
TOP_SPARE_DISTANCE := 25
TOP_SPARE_PLAN := $(TOP_BUILD)/spare_plan.txt
TOP_SPARE_SETTINGS := SPARE_RADIUS=$(TOP_SPARE_DISTANCE) SPARE_SPREAD=5 SPARE_GRID=1.0 SPARE_SHARE=1.0 \
  SPARE_UNIT_FLOPS=32 SPARE_UNITS="$(TOP_SPARE_UNITS)" SPARE_MIX="$(TOP_SPARE_MIX)" SPARE_PLAN=$(TOP_SPARE_PLAN) \
  SYNTH_REPORT=$(TOP_BUILD)/reports/synth.txt

# SCAN
# Chain 4 takes every clk flop of the top and chain 5 every axi_clk flop. No
# chain may end on the first stage of a reset synchronizer.
TOP_SCAN_SETTINGS := SCAN_CHAINS="4 clk 5 axi_clk" ASYNC_PORTS="rst_n axi_rst_n" SCAN_STRIPE_WIDTH=5.4 \
  SCAN_CHAIN_FILE=$(TOP_BUILD)/scan_chains.txt

# CLOCK TREE AND TIMING REPAIR
# Setup is repaired at SS and hold at FF, both loaded with the tiles' views,
# after the tree and again on the global routes. Setup keeps 10 ps: with none,
# the meter's mixers ended the tree's repair at -1.9 ps, and global routing
# costs a few ps more. Hold keeps 12 ps for the hops between tiles. The tree
# takes LVT buffers only.
# Slew and capacitance keep 30% and 20%: in run r10 a placement buffer
# (BUFx10, 85 loads) met the 320 ps limit on every stage's estimate and read
# 380 ps (SS) and 407 ps (FF) once extracted. Such buffers drive the shadow
# write-data bits, each to 80 or more words across the strip.
# A clock gate's setup requirement counts double in the tree and global
# route stages, a margin for its enable (flow/top/timing.tcl).
TOP_TIMING_SETTINGS := CORNERS="SS FF" TILE_VIEWS=$(TOP_VIEWS) \
  LIBS_SS="$(TOP_LIBS_SS) $(TOP_VIEWS)/$(TOP_TILE)_SS.lib" LIBS_FF="$(TOP_LIBS_FF) $(TOP_VIEWS)/$(TOP_TILE)_FF.lib" \
  CLOCK_WIRE_LAYER=M5 MIN_CLOCK_LAYER=M4 SETUP_MARGIN=10 HOLD_MARGIN=12 HOLD_BUFFER_PERCENT=10 \
  SLEW_MARGIN=30 CAP_MARGIN=20 GATE_CHECK_DERATE=2.0

# Register leaves of up to 30 sinks and BUFx8 above them, with no dummy
# loads, took the top's own cells from 16.76 to 14.78 mW at the tree stage
# on the workload's activity (run r18).
# The trunk's buffers keep 1.5 um from the tiles' edges, 0.5 um inside the
# halo. Its wires are estimated at M5's resistance in the platform's
# setRC.tcl (19.3 ohm/um) halved by the rule's double width, and at M5's
# capacitance, in kohm and fF per um.
#
# A leaf whose sinks span more than LEAF_SPAN um (half-perimeter of their
# box) is split (flow/top/cts.tcl): in run r20 the widest leaf, 105 um,
# missed sign-off's clock pin slew at TT, and the next, 79 to 87 um, were
# within it only as BUFx8 or larger.
TOP_CTS_SETTINGS := CLOCK_ROOT_BUFFER=BUFx12_ASAP7_75t_L LEAF_SPAN=60 \
  CLOCK_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" \
  CLOCK_TREE_BUFFER=BUFx8_ASAP7_75t_L CLOCK_CLUSTER_SIZE=30 \
  TRUNK_BUFFER=BUFx12_ASAP7_75t_L TRUNK_SPACING=60 DELAY_BUFFER=BUFx4_ASAP7_75t_L \
  TRUNK_EDGE_MARGIN=1.5 TRUNK_WIRE_RC="9.65025E-03 1.71593E-01"

# ROUTING
# The filler next to a cell must share its Vt, so each Vt brings its own.
# Global routing leaves M2 and M3 more room than the layers above, so that
# long nets climb: in run r09 this took 39% of the demand off M2 and 14% off
# M3 and gained 4.7 ps of setup over a flat 0.25 (run r08).
TOP_LAYER_ADJUSTMENTS ?= M2 0.6 M3 0.5 M4 0.15 M5 0.15 M6 0.15 M7 0.15
#
# A signal net of more than SPLIT_LOADS loads whose worst load slew on the
# global routes' estimate is over GR_SIGNAL_SLEW (ps, SS or FF) is split
# into parts of at most that many loads (flow/top/split.tcl), inside the
# incremental route after the stage's repair_design, so that the detailed
# router routes its parts with every rule in force. The estimate reads low
# on such nets: the mirror clear's 93 loads read 259 ps on run r31's global
# routes and 368 ps on its extracted routes, about 0.7 of it, so
# GR_SIGNAL_SLEW stands for about 256 ps on the extracted routes, 20% below
# Liberty's 320 ps. The ratio varies from net to net, and a net may cross
# the limit only in the repairs after the split: the ECO stage's split
# below is the backstop.
TOP_ROUTE_SETTINGS := GR_SIGNAL_SLEW=180 SPLIT_LOADS=32 SPLIT_BUFFER=BUFx12f_ASAP7_75t_L \
  LAYER_ADJUSTMENT=0.25 LAYER_ADJUSTMENTS="$(TOP_LAYER_ADJUSTMENTS)" SETUP_REPAIR_ON_ROUTES=1 TAP_CELL=TAPCELL_ASAP7_75t_L \
  FILL_CELLS="$(foreach vt,$(TOP_VT),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5, \
  $(cell)_ASAP7_75t_$(vt)))"

# ECO ON THE ROUTED DATABASE
# One round of repair on the extracted routes, hold at FF with 8 ps, the
# margin of run r10's trial. To clear its violations the router rips up
# neighbours of the rerouted nets: on the routed tile, 101 hold buffers
# (202 nets) cost 44 neighbours, 22%. The top's hold buffers crowd at tile
# 0's inputs, where the strip is densest, so the stage allows as many
# changed neighbours as it rerouted nets. A route over the whole die, as in
# run r10's trial, changes every net and still stops it.
# The router's passes are bounded (flow/top/eco.tcl, detailed route). With
# the clock nets' spacing rules held back a pass takes minutes, not the 27
# of run r13, and the bound is that of the router's own convergence: the
# full route of run r16 cleared its violations only in its fourth to seventh
# passes (13,190 / 1,482 / 1,009 / 23 / 6 / 6 / 0), and three passes left 15
# violations, 6 of them M2 and M3 shorts between rerouted nets, in the ECO
# stage's second round. A net whose pin the router finds without an access
# point is taken up and the pass run again, at most ECO_ACCESS_RETRIES times.
# Violations left after a round are taken up with every signal net on the
# cells within ECO_WINDOW_UM of them (twice that in the third round), since
# the nets named in them alone kept six shorts in run r16.
#
# A clock leaf buffer whose sinks see more than ECO_CLOCK_SLEW (ps, SS) is
# upsized: 70 ps at SS stands for about 56 ps at TT on run r19's worst leaf.
#
# A signal net of more than SPLIT_LOADS loads whose worst load slew on the
# extracted routes is still over ECO_SIGNAL_SLEW (ps, SS or FF) is split
# into parts of at most that many loads (flow/top/split.tcl), as a backstop
# to the global route stage's split. ECO_SIGNAL_SLEW keeps 10% below
# Liberty's 320 ps. The stage's extraction gives sign-off's figure for a
# net that the stage leaves alone (368.3 ps at FF on both, at the far loads
# of the mirror clear of run r31), so the margin covers the stage's own
# changes near a net, TT, which sign-off times and the stage does not, and
# a split decided before its new nets have wire. A split made here has a
# cost: its nets are routed with the clock nets' spacing rules held back on
# M1 and M2 (flow/top/eco_route.tcl), and make top-clock-spacing fails on
# any of their shapes that comes closer to a clock net than the rule.
#
# Hold is repaired on the tile's views, which carry the tile's derates and
# its earliest output paths, and the registers that capture from a tile are
# repaired again with ECO_BOUNDARY_HOLD_MARGIN more. On run r17's
# ECO database, with views corrected for hold alone, the hops between tiles read within 1 ps of
# flat timing, and the chain end 8.6 ps (FF) and 10.8 ps (SS) more than
# flat timing, which leaves out each tile's clock port wire (6.0 fF) and so
# clocks the tiles earlier.
TOP_ECO_SETTINGS := ECO_HOLD_MARGIN=8 ECO_NEIGHBOUR_PERCENT=100 ECO_TRIM_STEPS=6 ECO_ROUTE_ITERATIONS=6 \
  ECO_ACCESS_RETRIES=3 ECO_WINDOW_UM=1.0 ECO_BOUNDARY_HOLD_MARGIN=9 \
  ECO_CLOCK_SLEW=70 ECO_CLOCK_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L" \
  ECO_SIGNAL_SLEW=288

# FINAL DATABASE AND GDS
# M8 and M9 take the extraction rules' sheet resistance for the flow's own
# drop analysis. The GDS merges the kit's cell layouts of every Vt with the
# tile's routed GDS.
TOP_FINAL_SETTINGS := M8_RESISTANCE=8.4e-3 M9_RESISTANCE=8.9e-3
TOP_TILE_GDS := build/teq_tile/final.gds
TOP_CELL_GDS := $(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: top-views top-synth top-floorplan top-macros top-pins top-grid top-global-place top-spares top-place \
  top-scan top-cts top-global-route top-route top-timing-eco top-final top-gds top-check top-check-final top-clock-spacing top-scan-sim top-early \
  clean-top
top-views: $(TOP_TILE_LEF)
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-macros: $(TOP_BUILD)/3_macros.odb
top-pins: $(TOP_BUILD)/4_pins.odb
top-grid: $(TOP_BUILD)/5_grid.odb
top-global-place: $(TOP_BUILD)/6_global_place.odb
top-spares: $(TOP_BUILD)/6_spares.odb
top-place: $(TOP_BUILD)/7_detail_place.odb
top-scan: $(TOP_BUILD)/8_scan.odb
top-cts: $(TOP_BUILD)/9_1_cts.odb
top-global-route: $(TOP_BUILD)/9_2_global_route.odb
top-route: $(TOP_BUILD)/9_3_detail_route.odb
top-timing-eco: $(TOP_BUILD)/9_4_eco.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds

# TILE VIEWS
# Each corner's timing view is written in a session of its own.
$(TOP_STAMPS)/views: $(TOP_TILE_ODB) $(TOP_TILE_SPEF) $(TOP_TILE_SDC) flow/top/views.tcl flow/common/derated_liberty.tcl \
  flow/common/libraries.tcl FORCE
	$(call write_stamp,TOP_VIEWS_SETTINGS TOP_VIEW_CORNERS)

$(TOP_TILE_LEF): $(TOP_STAMPS)/views
	@test -n "$(TOP_TILE_ODB)" || { echo "no tile checkpoint under build/teq_tile: set TOP_TILE_ODB"; exit 1; }
	@mkdir -p $(TOP_VIEWS) $(TOP_BUILD)/logs
	@echo "== views of $(TOP_TILE_ODB)"
	@$(foreach corner,$(TOP_VIEW_CORNERS),env $(TOP_VIEWS_SETTINGS) CORNERS=$(corner) \
	  LIBS_$(corner)="$(TOP_LIBS_$(corner))" $(TOP_OPENROAD) flow/top/views.tcl \
	  > $(TOP_BUILD)/logs/views_$(corner).log 2>&1 || { tail -20 $(TOP_BUILD)/logs/views_$(corner).log; exit 1; };)

$(TOP_VIEWS)/$(TOP_TILE)_SS.lib $(TOP_TILE_STRAPS): $(TOP_TILE_LEF)

# SYNTHESIS
$(TOP_STAMPS)/synth: $(TOP_RTL) flow/common/elaborate.tcl flow/top/synth.tcl flow/common/liberty_genlib.py FORCE
	$(call write_stamp,TOP_SYNTH_SETTINGS)

$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth
	$(call run_stage,synth,,env $(TOP_SYNTH_SETTINGS) $(SHELL) -ec 'yosys -c flow/common/elaborate.tcl; yosys -c flow/top/synth.tcl')

# FLOORPLAN
$(TOP_STAMPS)/floorplan: $(TOP_BUILD)/1_synth.v $(TOP_TILE_LEF) $(TOP_TILE_STRAPS) flow/top/floorplan.tcl \
  $(TOP_TCL) FORCE
	$(call write_stamp,TOP_COMMON TOP_FLOORPLAN_SETTINGS)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(call run_stage,floorplan,$(TOP_BUILD)/1_synth.v,env $(TOP_COMMON) $(TOP_FLOORPLAN_SETTINGS) \
	  $(TOP_OPENROAD) flow/top/floorplan.tcl)

# TILE PLACEMENT
$(TOP_STAMPS)/macros: $(TOP_BUILD)/2_floorplan.odb flow/top/macros.tcl $(TOP_TCL) FORCE
	$(call write_stamp,TOP_COMMON TOP_MACROS_SETTINGS)

$(TOP_BUILD)/3_macros.odb: $(TOP_STAMPS)/macros
	$(call run_stage,macros,$(TOP_BUILD)/2_floorplan.odb,env $(TOP_COMMON) $(TOP_MACROS_SETTINGS) \
	  $(TOP_OPENROAD) flow/top/macros.tcl)

# PINS
$(TOP_STAMPS)/pins: $(TOP_BUILD)/3_macros.odb flow/top/pins.tcl $(TOP_TCL) FORCE
	$(call write_stamp,TOP_COMMON TOP_PINS_SETTINGS)

$(TOP_BUILD)/4_pins.odb: $(TOP_STAMPS)/pins
	$(call run_stage,pins,$(TOP_BUILD)/3_macros.odb,env $(TOP_COMMON) $(TOP_PINS_SETTINGS) \
	  $(TOP_OPENROAD) flow/top/pins.tcl)

# POWER GRID
$(TOP_STAMPS)/grid: $(TOP_BUILD)/4_pins.odb flow/top/grid.tcl $(TOP_TCL) FORCE
	$(call write_stamp,TOP_COMMON TOP_GRID_SETTINGS)

$(TOP_BUILD)/5_grid.odb: $(TOP_STAMPS)/grid
	$(call run_stage,grid,$(TOP_BUILD)/4_pins.odb,env $(TOP_COMMON) $(TOP_GRID_SETTINGS) \
	  $(TOP_OPENROAD) flow/top/grid.tcl)

# GLOBAL PLACEMENT
$(TOP_STAMPS)/global_place: $(TOP_BUILD)/5_grid.odb $(TOP_SDC) $(TOP_VIEWS)/$(TOP_TILE)_SS.lib \
  flow/top/global_place.tcl $(TOP_TCL) FORCE
	$(call write_stamp,TOP_COMMON TOP_PLACE_SETTINGS)

$(TOP_BUILD)/6_global_place.odb: $(TOP_STAMPS)/global_place
	$(call run_stage,global_place,$(TOP_BUILD)/5_grid.odb,env $(TOP_COMMON) $(TOP_PLACE_SETTINGS) \
	  $(TOP_OPENROAD) flow/top/global_place.tcl)

# SPARES
$(TOP_STAMPS)/spares: $(TOP_BUILD)/6_global_place.odb $(TOP_BUILD)/1_synth.v flow/top/spares.tcl flow/common/spares.tcl \
  $(TOP_TCL) FORCE
	$(call write_stamp,TOP_COMMON TOP_PLACE_SETTINGS TOP_SPARE_SETTINGS)

$(TOP_BUILD)/6_spares.odb: $(TOP_STAMPS)/spares
	$(call run_stage,spares,$(TOP_BUILD)/6_global_place.odb,env $(TOP_COMMON) $(TOP_PLACE_SETTINGS) \
	  $(TOP_SPARE_SETTINGS) $(TOP_OPENROAD) flow/top/spares.tcl)

# DETAILED PLACEMENT
$(TOP_STAMPS)/detail_place: $(TOP_BUILD)/6_spares.odb $(TOP_SDC) flow/top/detail_place.tcl \
  $(TOP_TCL) FORCE
	$(call write_stamp,TOP_COMMON TOP_PLACE_SETTINGS)

$(TOP_BUILD)/7_detail_place.odb: $(TOP_STAMPS)/detail_place
	$(call run_stage,detail_place,$(TOP_BUILD)/6_spares.odb,env $(TOP_COMMON) $(TOP_PLACE_SETTINGS) \
	  $(TOP_OPENROAD) flow/top/detail_place.tcl)

# SCAN
$(TOP_STAMPS)/scan: $(TOP_BUILD)/7_detail_place.odb $(TOP_SDC) flow/top/scan.tcl $(TOP_TCL) FORCE
	$(call write_stamp,TOP_COMMON TOP_PLACE_SETTINGS TOP_SCAN_SETTINGS)

$(TOP_BUILD)/8_scan.odb: $(TOP_STAMPS)/scan
	$(call run_stage,scan,$(TOP_BUILD)/7_detail_place.odb,env $(TOP_COMMON) $(TOP_PLACE_SETTINGS) \
	  $(TOP_SCAN_SETTINGS) $(TOP_OPENROAD) flow/top/scan.tcl)

# CLOCK TREE AND TIMING REPAIR
$(TOP_STAMPS)/cts: $(TOP_BUILD)/8_scan.odb $(TOP_SDC) $(TOP_VIEWS)/$(TOP_TILE)_FF.lib flow/top/cts.tcl \
  flow/top/timing.tcl $(TOP_TCL) FORCE
	$(call write_stamp,TOP_COMMON TOP_PLACE_SETTINGS TOP_TIMING_SETTINGS TOP_CTS_SETTINGS)

$(TOP_BUILD)/9_1_cts.odb: $(TOP_STAMPS)/cts
	$(call run_stage,cts,$(TOP_BUILD)/8_scan.odb,env $(TOP_COMMON) $(TOP_PLACE_SETTINGS) \
	  $(TOP_TIMING_SETTINGS) $(TOP_CTS_SETTINGS) $(TOP_OPENROAD) flow/top/cts.tcl)

# GLOBAL ROUTING
$(TOP_STAMPS)/global_route: $(TOP_BUILD)/9_1_cts.odb $(TOP_SDC) flow/top/global_route.tcl flow/top/timing.tcl \
  flow/top/split.tcl $(TOP_TCL) FORCE
	$(call write_stamp,TOP_COMMON TOP_PLACE_SETTINGS TOP_TIMING_SETTINGS TOP_ROUTE_SETTINGS)

$(TOP_BUILD)/9_2_global_route.odb: $(TOP_STAMPS)/global_route
	$(call run_stage,global_route,$(TOP_BUILD)/9_1_cts.odb,env $(TOP_COMMON) $(TOP_PLACE_SETTINGS) \
	  $(TOP_TIMING_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_OPENROAD) flow/top/global_route.tcl)

# FILL AND DETAILED ROUTING
$(TOP_STAMPS)/detail_route: $(TOP_BUILD)/9_2_global_route.odb flow/top/detail_route.tcl $(TOP_TCL) FORCE
	$(call write_stamp,TOP_COMMON TOP_PLACE_SETTINGS TOP_TIMING_SETTINGS TOP_ROUTE_SETTINGS TOP_ROUTE_THREADS)

$(TOP_BUILD)/9_3_detail_route.odb: $(TOP_STAMPS)/detail_route
	$(call run_stage,detail_route,$(TOP_BUILD)/9_2_global_route.odb,env $(TOP_COMMON) $(TOP_PLACE_SETTINGS) \
	  $(TOP_TIMING_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_ROUTE_OPENROAD) flow/top/detail_route.tcl)

# ECO
$(TOP_STAMPS)/eco: $(TOP_BUILD)/9_3_detail_route.odb $(TOP_SDC) flow/top/eco.tcl flow/top/eco_route.tcl \
  flow/top/timing.tcl flow/top/balance.tcl flow/top/split.tcl $(TOP_VIEWS)/$(TOP_TILE)_FF.lib \
  flow/common/wires.tcl flow/common/extract.tcl $(TOP_TCL) FORCE
	$(call write_stamp,TOP_COMMON TOP_PLACE_SETTINGS TOP_TIMING_SETTINGS TOP_ROUTE_SETTINGS TOP_ECO_SETTINGS \
	  TOP_ROUTE_THREADS)

$(TOP_BUILD)/9_4_eco.odb: $(TOP_STAMPS)/eco
	$(call run_stage,eco,$(TOP_BUILD)/9_3_detail_route.odb,env $(TOP_COMMON) $(TOP_PLACE_SETTINGS) \
	  $(TOP_TIMING_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_ECO_SETTINGS) $(TOP_ROUTE_OPENROAD) flow/top/eco.tcl)

# FINAL DATABASE, NETLIST, PARASITICS, DROP AND PICTURE
$(TOP_STAMPS)/final: $(TOP_BUILD)/9_4_eco.odb $(TOP_SDC) flow/top/final.tcl flow/top/timing.tcl \
  $(TOP_TCL) FORCE
	$(call write_stamp,TOP_COMMON TOP_PLACE_SETTINGS TOP_TIMING_SETTINGS TOP_ROUTE_SETTINGS TOP_FINAL_SETTINGS)

$(TOP_BUILD)/final.odb: $(TOP_STAMPS)/final
	$(call run_stage,final,$(TOP_BUILD)/9_4_eco.odb,env $(TOP_COMMON) $(TOP_PLACE_SETTINGS) \
	  $(TOP_TIMING_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_FINAL_SETTINGS) $(TOP_OPENROAD) flow/top/final.tcl)

# GDS
$(TOP_STAMPS)/gds: $(TOP_BUILD)/final.odb $(TOP_TILE_GDS) flow/top/stream.py FORCE
	$(call write_stamp,TOP_COMMON TOP_CELL_GDS)

$(TOP_BUILD)/final.gds: $(TOP_STAMPS)/gds
	env $(TOP_COMMON) CELL_GDS="$(TOP_CELL_GDS)" klayout -zz -rd def_path=$(TOP_BUILD)/final.def -rd gds_path=$@ \
	  -rd design=teq_top -rd tile_name=$(TOP_TILE) -rd tile_gds=$(TOP_TILE_GDS) -r flow/top/stream.py \
	  > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(TOP_BUILD)/logs/gds.log

# CHECKS
TOP_CHECK_DB ?= $(TOP_BUILD)/6_global_place.odb
top-check: $(TOP_CHECK_DB)
	env $(TOP_COMMON) $(TOP_PLACE_SETTINGS) ODB=$< $(TOP_OPENROAD) scripts/check_top_floorplan.tcl \
	  2>&1 | tee $(TOP_BUILD)/logs/check_top_floorplan.log

top-check-final: $(TOP_BUILD)/final.odb
	$(MAKE) -o $< top-check TOP_CHECK_DB=$<

# The ECO's router runs with the clock nets' spacing rules held back
# (flow/top/eco_route.tcl), so the wires that it draws are held to them here.
top-clock-spacing: $(TOP_BUILD)/final.odb
	ODB=$< ECO_NETS=$(TOP_BUILD)/reports/eco_nets.txt $(TOP_OPENROAD) -python scripts/clock_spacing.py \
	  2>&1 | tee $(TOP_BUILD)/logs/clock_spacing.log

# Chains 0 to 3 run through every tile, so the shift also takes the tile's
# netlist and chain file.
top-scan-sim: $(TOP_BUILD)/final.odb
	LIBS_SS="$(TOP_LIBS_SS)" scripts/scan_shift_top $(TOP_BUILD)/final.v build/teq_tile/final.v \
	  $(TOP_BUILD)/scan_chains.txt build/teq_tile/scan_chains.txt

# Every flop of the top outside the spares, the tiles being macros here,
# against the plan and mix of the spare stage. TOP_SPARE_DB may name any
# database after that stage.
TOP_SPARE_DB ?= $(TOP_BUILD)/final.odb
.PHONY: top-spare-check
top-spare-check: $(TOP_SPARE_DB)
	SPARE_DB=$< SPARE_PLAN=$(TOP_SPARE_PLAN) SPARE_MIX='$(TOP_SPARE_MIX)' SPARE_DISTANCE=$(TOP_SPARE_DISTANCE) \
	  $(TOP_OPENROAD) scripts/check_spares.tcl 2>&1 | tee $(TOP_BUILD)/logs/check_spares.log

top-early: $(TOP_BUILD)/6_global_place.odb
	signoff run signoff/teq_top.toml --early $<

clean-top:
	rm -rf $(TOP_BUILD)

# POWER ESTIMATE
# The top's own cells at TT, with the workload's activity from a sign-off
# run (TOP_ACTIVITY); the tiles' views carry no power.
TOP_POWER_ODB ?= $(call newest_database,$(TOP_BUILD))
TOP_ACTIVITY ?= build/signoff/teq_top/activity/activity.tcl
TOP_POWER_REPORT = $(TOP_BUILD)/reports/power_$(notdir $(basename $(TOP_POWER_ODB))).txt

.PHONY: top-power
top-power:
	@test -f $(TOP_ACTIVITY) || { echo "POWER ESTIMATE FAIL: $(TOP_ACTIVITY) not found"; exit 1; }
	@mkdir -p $(TOP_BUILD)/reports
	env $(TOP_COMMON) CORNERS=tt LIBS_TT="$(TOP_LIBS_TT) $(TOP_VIEWS)/$(TOP_TILE)_TT.lib" POWER_SDC=$(TOP_SDC) \
	  CLOCK_WIRE_LAYER=M5 DATABASE=$(TOP_POWER_ODB) ACTIVITY=$(TOP_ACTIVITY) SPEF=$(TOP_POWER_SPEF) \
	  $(TOP_OPENROAD) scripts/power_estimate.tcl > $(TOP_POWER_REPORT) 2>&1 || { tail -5 $(TOP_POWER_REPORT); exit 1; }
	@sed -n '/^POWER ESTIMATE/,/^total/p' $(TOP_POWER_REPORT)
