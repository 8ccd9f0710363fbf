# FLAT TIMING
# Both levels' final netlists and parasitics, one sta session a corner.
FLAT_BUILD ?= build/flat_timing
FLAT_CORNERS := SS FF
# FLAT_PORT_WIRES=0 times the nets across a tile pin without their wires, as
# the script did before it read the tile's port nets again.
FLAT_PORT_WIRES ?= 1
FLAT_TILE_NETLIST ?= build/teq_tile/final.v
FLAT_TILE_SPEF ?= build/teq_tile/final.spef
FLAT_TOP_NETLIST ?= build/teq_top/final.v
FLAT_TOP_SPEF ?= build/teq_top/final.spef

# Arguments: tile netlist, top netlist, tile SPEF, top SPEF. Without SPEF
# files the run has ideal wires and clocks.
define run_flat_timing
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_BUILD)/flat_timing_$$corner.log; \
	  libs="$(TOP_LIBS_SS)"; \
	  if [ $$corner = FF ]; then libs="$(TOP_LIBS_FF)"; fi; \
	  CORNER=$$corner LIBS="$$libs" REPORTS=$(FLAT_BUILD) TOP_SDC=$(TOP_SDC) TILE_PORT_WIRES=$(FLAT_PORT_WIRES) \
	    TILE_NETLIST=$(1) TOP_NETLIST=$(2) TILE_SPEF="$(3)" TOP_SPEF="$(4)" \
	    sta -no_init -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  sed -n '/^flat timing of/,$$p' $$log; \
	  grep -q "^FLAT TIMING PASS" $$log || { status=1; grep -m5 "^Error" $$log || true; }; \
	done; \
	if [ $$status = 0 ]; then echo "FLAT TIMING PASS at $(FLAT_CORNERS), clk $(CLOCK_PERIOD_PS) ps"; else echo "FLAT TIMING FAIL at clk $(CLOCK_PERIOD_PS) ps"; fi; \
	exit $$status
endef

# The layout is built to the 1.2 GHz constraints and timed flat at both
# grades, each in a folder of its own.
.PHONY: flat-timing flat-timing-1125 flat-timing-placed
flat-timing-1125:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing SPEED_GRADE=1125 \
	  FLAT_BUILD=$(FLAT_BUILD)_1125

flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@for file in $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_TILE_SPEF) $(FLAT_TOP_SPEF); do \
	  test -f $$file || { echo "FLAT TIMING FAIL: $$file not found"; exit 1; }; \
	done
	$(call run_flat_timing,$(FLAT_TILE_NETLIST),$(FLAT_TOP_NETLIST),$(FLAT_TILE_SPEF),$(FLAT_TOP_SPEF))

# Placed estimate: netlists written from each level's final database, or
# else from its newest checkpoint.
newest_database = $(firstword $(wildcard $(1)/final.odb) $(shell ls -t $(1)/[0-9]*.odb 2>/dev/null))
FLAT_TILE_ODB ?= $(call newest_database,build/teq_tile)
FLAT_TOP_ODB ?= $(call newest_database,build/teq_top)

flat-timing-placed:
	@test -n "$(FLAT_TILE_ODB)" -a -n "$(FLAT_TOP_ODB)" || { echo "FLAT TIMING FAIL: no checkpoint of both levels"; exit 1; }
	@mkdir -p $(FLAT_BUILD)
	@echo "== netlists of $(FLAT_TILE_ODB) and $(FLAT_TOP_ODB)"
	@echo "read_db $(FLAT_TILE_ODB); write_verilog -remove_cells {$(FILL_CELLS) $(TAP_CELL)} $(FLAT_BUILD)/teq_tile.v" \
	  | $(OPENROAD) > $(FLAT_BUILD)/netlists.log 2>&1
	@echo "read_db $(FLAT_TOP_ODB); write_verilog -remove_cells {$(FILL_CELLS) $(TAP_CELL)} $(FLAT_BUILD)/teq_top.v" \
	  | $(OPENROAD) >> $(FLAT_BUILD)/netlists.log 2>&1
	$(call run_flat_timing,$(FLAT_BUILD)/teq_tile.v,$(FLAT_BUILD)/teq_top.v,,)

# CELLS, UTILIZATION AND CHANNELS
CELLS_TILE_ODB ?= $(call newest_database,build/teq_tile)
CELLS_TOP_ODB ?= $(call newest_database,build/teq_top)

.PHONY: cell-check
cell-check:
	@test -n "$(CELLS_TILE_ODB)" -a -n "$(CELLS_TOP_ODB)" || { echo "CELL CHECK FAIL: no database of both levels"; exit 1; }
	@mkdir -p $(SIGNOFF_BUILD)
	TILE_ODB=$(CELLS_TILE_ODB) TOP_ODB=$(CELLS_TOP_ODB) $(OPENROAD) scripts/check_cells.tcl \
	  2>&1 | tee $(SIGNOFF_BUILD)/check_cells.log

# POWER BY UNIT
# Tables of a sign-off run's power report by unit and kind of cell, one a
# level. POWER_RUN names the run, and POWER_BUILD the folder that holds its
# signoff/ results.
POWER_BUILD ?= build
POWER_RUN ?=

.PHONY: power-tables
power-tables:
	@test -n "$(POWER_RUN)" || { echo "power-tables: set POWER_RUN, for example POWER_RUN=r18"; exit 1; }
	python3 scripts/power_table.py --build $(POWER_BUILD) --level teq_tile --run $(POWER_RUN) \
	  --output runs/power_$(POWER_RUN)_tile.tsv
	python3 scripts/power_table.py --build $(POWER_BUILD) --level teq_top --run $(POWER_RUN) \
	  --output runs/power_$(POWER_RUN)_top.tsv

# FOUR-STATE RUN OF THE TOP
.PHONY: top-xcheck
top-xcheck:
	scripts/four_state_top.sh

# SIGN-OFF
# The levels are built in order, tile first, and the top's flow reads the
# tile's final database. A build that fails stops the later builds, while
# every check still runs and reports. The checks read the final databases
# only, never an earlier checkpoint.
SIGNOFF_BUILD := build/make_signoff
SIGNOFF_BUILDS := tile-gds top-gds tile-views
SIGNOFF_FIRST := signoff-tile signoff-tile-1200
SIGNOFF_CHECKS := signoff-top signoff-top-1200 flat-timing flat-timing-1125 grade-check tile-check-final top-check-final top-clock-spacing cell-check \
  tile-spare-check top-spare-check \
  tile-scan-sim top-scan-sim tile-xcheck top-xcheck lockstep
SIGNOFF_SETTINGS := CELLS_TILE_ODB=build/teq_tile/final.odb CELLS_TOP_ODB=$(TOP_BUILD)/final.odb
SIGNOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(SIGNOFF_SETTINGS)
# The checks take the final databases as they are (make's -o): a check whose
# level failed to build fails on the missing file and rebuilds nothing. When
# the top's ECO stage had failed, two checks ran it again side by side, and
# a third run on the machine ran out of memory (runs r15 and r16).
SIGNOFF_FINALS := $(foreach level,build/teq_tile $(TOP_BUILD),$(addprefix $(level)/final.,odb v def spef sdc gds))
SIGNOFF_CHECK_MAKE = $(SIGNOFF_MAKE) $(addprefix -o ,$(SIGNOFF_FINALS))

.PHONY: signoff signoff-tile signoff-top signoff-tile-1200 signoff-top-1200
# SIGNOFF_TILE_ARGS=--record and SIGNOFF_TOP_ARGS=--record renew each
# level's row of runs/signoff.csv, as a build from RTL that changes the
# netlist needs: without them the record check compares the run with the
# rows of the last recorded build.
SIGNOFF_TILE_ARGS ?=
signoff-tile:
	signoff run signoff/teq_tile.toml $(SIGNOFF_TILE_ARGS)

# Both top runs go side by side with the other checks, each with six
# tools at a time, so that the machine's memory holds them.
SIGNOFF_TOP_ARGS ?=
SIGNOFF_TOP_JOBS ?= 6
signoff-top:
	signoff run signoff/teq_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_TOP_ARGS)

# Both grades judge the one layout. Each top configuration reads its own
# grade's tile run, so the order of the runs changes no figure.
signoff-tile-1200:
	signoff run signoff/teq_tile_1200.toml $(SIGNOFF_TILE_ARGS)

signoff-top-1200:
	signoff run signoff/teq_top_1200.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_TOP_ARGS)

# A failing step whose target name opens a row of signoff/pending is open,
# not failed, as the sign-off command treats its own pending rows. The
# builds run in order, then the tile's sign-off alone, since the top's
# sign-off reads its run for the tile's power and for levels. The other
# checks read only finished databases and runs, so they run side by side and
# are judged once all have ended.
signoff:
	@mkdir -p $(SIGNOFF_BUILD)
	@summary=$(SIGNOFF_BUILD)/summary.txt; \
	: > $$summary; \
	built=1; \
	judge() { \
	  local step=$$1 status=$$2 log=$(SIGNOFF_BUILD)/$$1.log verdict; \
	  if [[ $$status == 0 ]] && ! grep -q "^SIGNOFF OPEN" $$log; then \
	    verdict=PASS; \
	  elif grep -q "^SIGNOFF OPEN" $$log || grep -qsE "^$$step([[:space:]]|$$)" signoff/pending; then \
	    verdict=OPEN; \
	  else \
	    verdict=FAIL; \
	  fi; \
	  printf '%-5s %-17s %s\n' $$verdict $$step "$$(grep -v -e '^make' -e '^\s*$$' -e '\$$finish called' $$log | tail -1 | cut -c1-100)" >> $$summary; \
	  [[ $$verdict == PASS ]]; \
	}; \
	for step in $(SIGNOFF_BUILDS); do \
	  log=$(SIGNOFF_BUILD)/$$step.log; \
	  echo "== $$step"; \
	  if [[ $$built == 0 ]]; then \
	    echo "not run, an earlier build failed" > $$log; \
	    judge $$step 1 || true; \
	    continue; \
	  fi; \
	  status=0; \
	  $(SIGNOFF_MAKE) $$step > $$log 2>&1 || status=1; \
	  judge $$step $$status || built=0; \
	done; \
	for step in $(SIGNOFF_FIRST); do \
	  echo "== $$step"; \
	  status=0; \
	  $(SIGNOFF_MAKE) $$step > $(SIGNOFF_BUILD)/$$step.log 2>&1 || status=1; \
	  judge $$step $$status || true; \
	done; \
	declare -A pids; \
	for step in $(SIGNOFF_CHECKS); do \
	  echo "== $$step"; \
	  $(SIGNOFF_CHECK_MAKE) $$step > $(SIGNOFF_BUILD)/$$step.log 2>&1 & \
	  pids[$$step]=$$!; \
	done; \
	for step in $(SIGNOFF_CHECKS); do \
	  status=0; \
	  wait $${pids[$$step]} || status=1; \
	  judge $$step $$status || true; \
	done; \
	echo; \
	cat $$summary; \
	if grep -q "^FAIL" $$summary; then echo "MAKE SIGNOFF FAIL"; exit 1; fi; \
	if grep -q "^OPEN" $$summary; then echo "MAKE SIGNOFF OPEN, not signed off"; exit 0; fi; \
	echo "MAKE SIGNOFF PASS"

# SPEED GRADES
# grade-check-fault runs the check on a copy whose 1.2 GHz tile hop budget
# is 10 ps short, and passes only when the check fails there.
GRADE_FAULT_BUILD := build/grade_fault

.PHONY: grade-check grade-check-fault
grade-check:
	python3 scripts/check_grades.py

grade-check-fault:
	@rm -rf $(GRADE_FAULT_BUILD) && mkdir -p $(GRADE_FAULT_BUILD)/flow/common
	@cp -r signoff designs constraints $(GRADE_FAULT_BUILD)/
	@cp flow/common/asap7.mk $(GRADE_FAULT_BUILD)/flow/common/
	@sed -i '/^name = "in_\*"/,/^input_ns/ s/0\.500/0.490/' $(GRADE_FAULT_BUILD)/signoff/common/teq_tile_1200.toml
	@grep -q 0.490 $(GRADE_FAULT_BUILD)/signoff/common/teq_tile_1200.toml || { echo "GRADE FAULT NOT PLANTED"; exit 1; }
	@if python3 scripts/check_grades.py --root $(GRADE_FAULT_BUILD) > $(GRADE_FAULT_BUILD)/check.log; then \
	  echo "GRADE FAULT MISSED: the check passed a 10 ps short hop budget"; exit 1; \
	else \
	  grep FAIL $(GRADE_FAULT_BUILD)/check.log; echo "GRADE FAULT CAUGHT"; \
	fi

# SETUP PATHS BY CLASS
# Worst slack and failing endpoints of each class of logic at SS, on a flow
# checkpoint (default: the global routes).
TILE_CLASS_DB ?= build/teq_tile/9_2_global_route.odb
TOP_CLASS_DB ?= $(TOP_BUILD)/9_2_global_route.odb

.PHONY: tile-path-classes top-path-classes
tile-path-classes:
	PATH_CLASS_DB=$(TILE_CLASS_DB) PATH_CLASS_SDC=$(TILE_SDC) PATH_CLASSES=teq_tile CORNERS=SS LIBS_SS="$(LIBS_SS)" \
	  PATH_CLASS_REPORT=$(basename $(TILE_CLASS_DB)).classes.txt $(OPENROAD) scripts/path_classes.tcl \
	  > $(basename $(TILE_CLASS_DB)).classes.log 2>&1
	@cat $(basename $(TILE_CLASS_DB)).classes.txt

top-path-classes:
	PATH_CLASS_DB=$(TOP_CLASS_DB) PATH_CLASS_SDC=$(TOP_SDC) PATH_CLASSES=teq_top CORNERS=SS \
	  LIBS_SS="$(TOP_LIBS_SS) $(TOP_VIEWS)/$(TOP_TILE)_SS.lib" CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) \
	  PATH_CLASS_REPORT=$(basename $(TOP_CLASS_DB)).classes.txt $(OPENROAD) scripts/path_classes.tcl \
	  > $(basename $(TOP_CLASS_DB)).classes.log 2>&1
	@cat $(basename $(TOP_CLASS_DB)).classes.txt

# CELLS BY THRESHOLD VOLTAGE
# Share of each flavour and the SLVT cells' leakage over their LVT twins,
# from a sign-off run's power report at TT (VT_CONFIGS names the runs).
VT_CONFIGS ?= teq_tile_1200 teq_top_1200

.PHONY: vt-tables
vt-tables:
	@for config in $(VT_CONFIGS); do \
	  python3 scripts/vt_table.py --power build/signoff/$$config/power/instances.tsv --label $$config || exit 1; \
	done
