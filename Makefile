SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

export TMPDIR := /tmp

include flow/common/asap7.mk
include flow/common/stamp.mk
include flow/tile/config.mk
include flow/tile/tile.mk
include flow/top/top.mk
include flow/eco.mk
include flow/signoff.mk
include flow/lockstep.mk
include flow/handoff.mk

.PHONY: all help clean-tile FORCE
all: tile-place top-place

help:
	@echo "tile-synth tile-floorplan tile-pins tile-grid tile-slices tile-global tile-spares tile-place"
	@echo "tile-scan tile-cts tile-global-route tile-route tile-final tile-gds tile-views"
	@echo "tile-check  floorplan and scan targets on the placed tile"
	@echo "tile-check-final  the same targets, with the chains, on the final tile"
	@echo "tile-spare-check  spare cells of the final tile: plan, mix, tie nets, distance to every flip-flop"
	@echo "tile-scan-sim  scan shift through every chain of the final netlist"
	@echo "tile-netlist-bench  the tile bench on the synthesized tile netlist"
	@echo "tile-xcheck  four-state run of the tile RTL, no unknown control output after reset"
	@echo "tile-early  signoff --early on the placed tile"
	@echo "top-views top-synth top-floorplan top-macros top-pins top-grid top-global-place top-spares top-place"
	@echo "top-scan top-cts top-global-route top-route top-final top-gds"
	@echo "top-check top-check-final top-early"
	@echo "top-clock-spacing  signal wires of the final top against the clock nets' spacing rules"
	@echo "top-scan-sim  scan shift through the six chains of the final top, tiles included"
	@echo "top-spare-check  spare cells of the final top (TOP_SPARE_DB for another stage): plan, mix, tie nets, distance to every flop of the top"
	@echo "tile-power, top-power  the flow's power estimate of a stage at TT on a sign-off run's activity (TILE_POWER_ODB, TILE_ACTIVITY; TOP_POWER_ODB, TOP_ACTIVITY)"
	@echo "power-tables  power by unit and kind of both levels of a sign-off run (POWER_RUN, POWER_BUILD)"
	@echo "tile-eco, top-eco  metal-only ECO of ECO_PATCH on the final database (TILE_ECO_BASE, TOP_ECO_BASE)"
	@echo "tile-eco-bench, top-eco-bench  the bench case of ECO_BENCH_PATCH on the ECO's final netlist"
	@echo "handoff  release views of both levels in build/handoff (HANDOFF_LEVELS=teq_tile for the tile alone)"
	@echo "integration-tables  the generated tables of doc/integration.rst from the reports in build/ (INTEGRATION_RUN=r20)"
	@echo "lockstep  each level whose RTL differs from release 1.4 simulated beside it (LOCKSTEP_FORCE=\"teq_top teq_tile\" to run equal levels)"
	@echo "lockstep-fault  the lockstep check on a copy of rtl/ with SWAP_DONE one cycle late, which must fail"
	@echo "lockstep-reference  release 1.4's RTL written again into reference/release_1_4 from git"

clean-tile:
	rm -rf $(TILE_BUILD)

FORCE:
