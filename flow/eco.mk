# METAL-ONLY ECO
# make tile-eco ECO_PATCH=eco/NAME.patch and make top-eco ECO_PATCH=... take
# the level's final database as the base, apply the patch to a copy of the
# sources, synthesize that copy with the level's own script and write
# build/eco_tile/ or build/eco_top/. The base is only read. TILE_ECO_BASE and
# TOP_ECO_BASE may name the folder of another build, which make then leaves
# alone.
ECO_PATCH ?=
ECO_SOURCES := rtl designs tb tests
ECO_SPARE_PATTERN := ^spare_
ECO_TIE_CELLS := TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L
ECO_SCRIPTS := flow/common/metal_eco.tcl flow/common/eco_cones.py flow/common/eco_map.tcl flow/common/eco_finish.tcl \
  flow/common/liberty_genlib.py flow/common/wires.tcl flow/common/extract.tcl flow/top/eco_route.tcl

define eco_sources
	@test -n "$(ECO_PATCH)" || { echo "set ECO_PATCH, for example ECO_PATCH=eco/probe_tile.patch"; exit 1; }
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp -r $(ECO_SOURCES) $(1)/src/
	patch -p1 --no-backup-if-mismatch -d $(1)/src < $(ECO_PATCH)
	touch $@
endef

# TILE
TILE_ECO := build/eco_tile
TILE_ECO_BASE ?= $(T)
TILE_METAL_ECO_SETTINGS := DESIGN=teq_tile ECO_BASE=$(TILE_ECO_BASE)/final.odb ECO_BASE_SPEF=$(TILE_ECO_BASE)/final.spef ECO_SDC=$(TILE_SDC) \
  CORNERS="ss ff" ECO_SPARE_PATTERN="$(ECO_SPARE_PATTERN)" ECO_TIE_CELLS="$(ECO_TIE_CELLS)" ECO_CONSTANTS="scan_en=0" ECO_INSERTED_PORTS="scan_out*" ECO_MACRO_OUTPUTS= \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER) \
  ECO_ROUTE_ITERATIONS=6 ECO_ACCESS_RETRIES=3 ECO_WINDOW_UM=1.0 ECO_ROUTE_THREADS=$(THREADS) \
  REMOVE_CELLS="$(FILL_CELLS) $(TAP_CELL)"

.PHONY: tile-eco
tile-eco: $(TILE_ECO)/final.gds

$(TILE_ECO)/stamps/source: $(ECO_PATCH) FORCE
	$(call write_stamp,ECO_PATCH)

$(TILE_ECO)/src/patched: $(TILE_ECO)/stamps/source
	$(call eco_sources,$(TILE_ECO))

$(TILE_ECO)/stamps/synth: $(TILE_ECO)/src/patched flow/common/elaborate.tcl flow/tile/synth.tcl \
  flow/common/liberty_genlib.py FORCE
	$(call write_stamp,VT DONT_USE ABC_VT ABC_DELAY ADDER_MAP ABC_ARGS ABC_DRIVER ABC_LOAD TIE_HIGH TIE_LOW FLOP_CELL)

$(TILE_ECO)/1_synth.v: $(TILE_ECO)/stamps/synth
	$(call run_stage,synth,,env RTL_FILES="$(addprefix $(TILE_ECO)/src/,$(TILE_RTL))" \
	  $(SHELL) -ec 'yosys -c flow/common/elaborate.tcl; yosys -c flow/tile/synth.tcl')

$(TILE_ECO)/stamps/eco: $(TILE_ECO)/1_synth.v $(TILE_ECO_BASE)/final.odb $(TILE_SDC) $(ECO_SCRIPTS) $(COMMON_TCL) FORCE
	$(call write_stamp,TILE_METAL_ECO_SETTINGS)

$(TILE_ECO)/eco_routed.odb: $(TILE_ECO)/stamps/eco
	$(call run_stage,metal_eco,$(TILE_ECO)/1_synth.v,env $(TILE_METAL_ECO_SETTINGS) $(OPENROAD) flow/common/metal_eco.tcl)

$(TILE_ECO)/final.odb: $(TILE_ECO)/eco_routed.odb
	$(call run_stage,eco_final,$<,env $(TILE_METAL_ECO_SETTINGS) $(OPENROAD) flow/common/eco_finish.tcl)

$(TILE_ECO)/final.gds: $(TILE_ECO)/final.odb flow/tile/stream.py
	klayout -zz -rd def_path=$(TILE_ECO)/final.def -rd gds_path=$@ -rd design=teq_tile -r flow/tile/stream.py \
	  > $(TILE_ECO)/logs/gds.log 2>&1 || { tail -20 $(TILE_ECO)/logs/gds.log; exit 1; }
	@tail -1 $(TILE_ECO)/logs/gds.log

# TOP
# The top's router takes most of the machine, as in its own ECO stage.
TOP_ECO := build/eco_top
TOP_ECO_BASE ?= $(TOP_BUILD)
# The tile's GDS comes from the build beside the base, so that a clone
# without a tile of its own never starts to build one.
TOP_ECO_TILE_GDS ?= $(TOP_ECO_BASE)/../teq_tile/final.gds
TOP_ECO_VIEWS := $(TOP_ECO_BASE)/views
TOP_ECO_LEFS := $(call kit_lefs,$(TOP_VT)) $(TOP_ECO_VIEWS)/$(TOP_TILE).lef
TOP_METAL_ECO_SETTINGS := DESIGN=teq_top TILE=$(TOP_TILE) PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(TOP_ECO_LEFS)" \
  ECO_BASE=$(TOP_ECO_BASE)/final.odb ECO_BASE_SPEF=$(TOP_ECO_BASE)/final.spef \
  ECO_SDC=$(TOP_SDC) CORNERS="SS FF" LIBS_SS="$(TOP_LIBS_SS) $(TOP_ECO_VIEWS)/$(TOP_TILE)_SS.lib" \
  LIBS_FF="$(TOP_LIBS_FF) $(TOP_ECO_VIEWS)/$(TOP_TILE)_FF.lib" ECO_SPARE_PATTERN="$(ECO_SPARE_PATTERN)" ECO_TIE_CELLS="$(ECO_TIE_CELLS)" \
  ECO_CONSTANTS="scan_en=0" ECO_INSERTED_PORTS="scan_out* scan_in*" ECO_MACRO_OUTPUTS="out_rst out_sample out_sample_valid out_sum out_sum_valid \
  out_tap_valid out_tap_addr out_tap_data out_swap scan_out" \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLOCK_LAYER=M4 \
  ECO_ROUTE_ITERATIONS=6 ECO_ACCESS_RETRIES=3 ECO_WINDOW_UM=1.0 ECO_ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
  REMOVE_CELLS="$(foreach vt,$(TOP_VT),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5, \
  $(cell)_ASAP7_75t_$(vt))) TAPCELL_ASAP7_75t_L"

.PHONY: top-eco
top-eco: $(TOP_ECO)/final.gds

$(TOP_ECO)/stamps/source: $(ECO_PATCH) FORCE
	$(call write_stamp,ECO_PATCH)

$(TOP_ECO)/src/patched: $(TOP_ECO)/stamps/source
	$(call eco_sources,$(TOP_ECO))

$(TOP_ECO)/stamps/synth: $(TOP_ECO)/src/patched flow/common/elaborate.tcl flow/top/synth.tcl \
  flow/common/liberty_genlib.py FORCE
	$(call write_stamp,TOP_SYNTH_SETTINGS)

$(TOP_ECO)/1_synth.v: $(TOP_ECO)/stamps/synth
	$(call run_stage,synth,,env $(TOP_SYNTH_SETTINGS) RTL_FILES="$(addprefix $(TOP_ECO)/src/,$(TOP_RTL))" \
	  $(SHELL) -ec 'yosys -c flow/common/elaborate.tcl; yosys -c flow/top/synth.tcl')

$(TOP_ECO)/stamps/eco: $(TOP_ECO)/1_synth.v $(TOP_ECO_BASE)/final.odb $(TOP_SDC) $(ECO_SCRIPTS) $(TOP_TCL) FORCE
	$(call write_stamp,TOP_METAL_ECO_SETTINGS)

$(TOP_ECO)/eco_routed.odb: $(TOP_ECO)/stamps/eco
	$(call run_stage,metal_eco,$(TOP_ECO)/1_synth.v,env $(TOP_METAL_ECO_SETTINGS) $(TOP_OPENROAD) flow/common/metal_eco.tcl)

$(TOP_ECO)/final.odb: $(TOP_ECO)/eco_routed.odb
	$(call run_stage,eco_final,$<,env $(TOP_METAL_ECO_SETTINGS) $(TOP_OPENROAD) flow/common/eco_finish.tcl)

$(TOP_ECO)/final.gds: $(TOP_ECO)/final.odb $(TOP_ECO_TILE_GDS) flow/top/stream.py
	env PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(TOP_ECO_LEFS)" CELL_GDS="$(TOP_CELL_GDS)" klayout -zz \
	  -rd def_path=$(TOP_ECO)/final.def -rd gds_path=$@ \
	  -rd design=teq_top -rd tile_name=$(TOP_TILE) -rd tile_gds=$(TOP_ECO_TILE_GDS) -r flow/top/stream.py \
	  > $(TOP_ECO)/logs/gds.log 2>&1 || { tail -20 $(TOP_ECO)/logs/gds.log; exit 1; }
	@tail -1 $(TOP_ECO)/logs/gds.log

# ECO BENCH
# The probe's own bench case on a netlist of the ECO. ECO_BENCH_PATCH is
# applied to a copy of the bench sources, as ECO_PATCH is to the RTL.
# Give the base's final.v as the netlist to see the case fail there.
ECO_BENCH_PATCH ?=
ECO_BENCH_SOURCES := rtl designs model tb tests

define eco_bench_sources
	@test -n "$(ECO_BENCH_PATCH)" || { echo "set ECO_BENCH_PATCH, for example ECO_BENCH_PATCH=eco/probe_tile_tb.patch"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(ECO_BENCH_SOURCES) $(1)/
	patch -p1 --no-backup-if-mismatch -d $(1) < $(ECO_BENCH_PATCH)
endef

TILE_ECO_BENCH_NETLIST ?= $(TILE_ECO)/final.v
TILE_ECO_BENCH_CASES ?= write_after_swap
TILE_ECO_BENCH_WORK ?= $(TILE_ECO)/bench_run

TOP_ECO_BENCH_NETLIST ?= $(TOP_ECO)/final.v
TOP_ECO_BENCH_TILE ?= $(TOP_ECO_BASE)/../teq_tile/final.v
TOP_ECO_BENCH_TESTS ?= output_saturated
TOP_ECO_BENCH_WORK ?= $(TOP_ECO)/bench_run

.PHONY: tile-eco-bench top-eco-bench
tile-eco-bench:
	$(call eco_bench_sources,$(TILE_ECO)/bench)
	BENCH_ROOT=$(TILE_ECO)/bench CASES="$(TILE_ECO_BENCH_CASES)" \
	  scripts/netlist_bench $(TILE_ECO_BENCH_NETLIST) $(TILE_ECO_BENCH_WORK)

top-eco-bench:
	$(call eco_bench_sources,$(TOP_ECO)/bench)
	BENCH_ROOT=$(TOP_ECO)/bench TESTS="$(TOP_ECO_BENCH_TESTS)" LIBS_SS="$(TOP_LIBS_SS)" \
	  scripts/netlist_bench_top $(TOP_ECO_BENCH_NETLIST) $(TOP_ECO_BENCH_TILE) $(TOP_ECO_BENCH_WORK)
