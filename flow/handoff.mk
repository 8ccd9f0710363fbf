# HAND-OFF VIEWS
# The release views of each level come from its final database and from the
# parasitics that its sign-off run extracted. The inputs are named by absolute
# path, so that make takes them as they are and never starts the flow's own
# rules for them from here.
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LEVELS ?= teq_tile teq_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS := 3
HANDOFF_OPENROAD := openroad -threads $(HANDOFF_THREADS) -no_init -exit
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)
HANDOFF_INPUTS := $(CURDIR)/build
HANDOFF_SIGNOFF := $(CURDIR)/build/signoff
HANDOFF_COMMON_TCL := flow/common/libraries.tcl flow/common/checks.tcl

# SETTINGS BY LEVEL
# The top's views and its port check read the tile views that the top was
# closed with. Its read-back links the released tile views instead.
handoff_libs_teq_tile = $(call kit_libs,$(1),$(VT))
handoff_libs_teq_top = $(TOP_LIBS_$(1)) $(HANDOFF_INPUTS)/teq_top/views/teq_tile_$(1).lib
handoff_readback_libs_teq_tile = $(call kit_libs,$(1),$(VT))
handoff_readback_libs_teq_top = $(TOP_LIBS_$(1)) $(HANDOFF)/teq_tile_$(1).lib
HANDOFF_LEFS_teq_tile := $(call kit_lefs,$(VT))
HANDOFF_LEFS_teq_top := $(call kit_lefs,$(TOP_VT)) $(HANDOFF)/teq_tile.lef
HANDOFF_SIGNAL_LAYER_teq_tile := $(MAX_ROUTING_LAYER)
HANDOFF_SIGNAL_LAYER_teq_top := M7
HANDOFF_METAL_LAYER_teq_tile := $(PIN_LAYER_SUPPLY)
HANDOFF_METAL_LAYER_teq_top := M9

handoff_views = $(addprefix $(HANDOFF)/$(1),.gds .lef .sim.v .lvs.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc _1125.$(mode).sdc))
handoff_checks = $(addprefix $(HANDOFF)/checks/$(1).,$(addsuffix .pass,sim lvs views gds timing)) \
  $(HANDOFF)/$(1)_liberty_check.txt

# A step keeps its log in build/handoff/logs. It prints the log's tail when it
# fails, and the log's lines that begin with the step's tag when it passes.
handoff_step = echo "== $(1)"; log=$(HANDOFF)/logs/$(1).log; \
  { $(2); } > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
  grep "^$(3)" $$log || { echo "$$log has no line $(3)"; exit 1; }
handoff_folders = mkdir -p $(HANDOFF)/logs $(HANDOFF)/checks $(HANDOFF_WORK)

.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)) $(call handoff_checks,$(level)) \
  $(HANDOFF_WORK)/$(level).sources)
	@for file in $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level))); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	@{ \
	  echo "Hand-off views of $(HANDOFF_LEVELS)"; \
	  echo; \
	  printf '%-26s %12s\n' view bytes; \
	  for file in $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level))); do \
	    printf '%-26s %12d\n' $$(basename $$file) $$(stat -c %s $$file); \
	  done; \
	  echo; \
	  cat $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level).sources); \
	} > $(HANDOFF)/summary.txt
	@cat $(HANDOFF)/summary.txt

# MISSING INPUTS
# The inputs are precious, so that a failed hand-off never deletes one.
.PRECIOUS: $(HANDOFF_INPUTS)/%/final.odb $(HANDOFF_INPUTS)/%/final.spef $(HANDOFF_INPUTS)/%/final.gds \
  $(HANDOFF_INPUTS)/teq_top/views/% $(HANDOFF_SIGNOFF)/%.spef

$(HANDOFF_INPUTS)/%/final.odb:
	@echo "handoff: $@ not found, the flow of $* has not reached its final stage"; exit 1

$(HANDOFF_INPUTS)/%/final.spef:
	@echo "handoff: $@ not found, the flow of $* has not reached its final stage"; exit 1

$(HANDOFF_INPUTS)/%/final.gds:
	@echo "handoff: $@ not found, the GDS of $* has not been streamed"; exit 1

$(HANDOFF_INPUTS)/teq_top/views/%:
	@echo "handoff: $@ not found, the top has written no tile views"; exit 1

$(HANDOFF_SIGNOFF)/%.spef:
	@echo "handoff: $@ not found, run signoff run signoff/$(firstword $(subst /, ,$*)).toml"; exit 1

# DATABASE VIEWS
$(HANDOFF)/%.lef $(HANDOFF)/%.sim.v $(HANDOFF)/%.lvs.v: $(HANDOFF_INPUTS)/%/final.odb flow/handoff/views.tcl
	@$(handoff_folders)
	@$(call handoff_step,$*.views,DATABASE=$(HANDOFF_INPUTS)/$*/final.odb HANDOFF=$(HANDOFF) WORK=$(HANDOFF_WORK) \
	  $(HANDOFF_OPENROAD) flow/handoff/views.tcl,wrote)

# LIBERTY
# One session per corner, or every view would carry the slow clock-to-output.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/%_$(corner).lib): $(HANDOFF_INPUTS)/%/final.odb \
  $(HANDOFF_INPUTS)/%/final.spef constraints/%.func.sdc flow/handoff/liberty.tcl flow/common/derated_liberty.tcl \
  $(HANDOFF_COMMON_TCL)
	@$(handoff_folders)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_step,$*.liberty_$$corner,env DATABASE=$(HANDOFF_INPUTS)/$*/final.odb SDC=constraints/$*.func.sdc \
	    HANDOFF=$(HANDOFF) WORK=$(HANDOFF_WORK) PLATFORM_DIR=$(PLATFORM_DIR) CORNERS=$$corner \
	    $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(call handoff_libs_$*,$(corner))") \
	    $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl,wrote); \
	done

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/teq_top_$(corner).lib): \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_INPUTS)/teq_top/views/teq_tile_$(corner).lib)

# CONSTRAINTS
# Each mode's SDC as OpenSTA reads it on the final database, so that its port
# budgets name their reference register and it needs no other file. NAME.MODE.sdc
# is the 1.2 GHz grade that the layout was built to, and NAME_1125.MODE.sdc the
# 1.125 GHz grade.
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1).$(mode).sdc $(HANDOFF)/$(1)_1125.$(mode).sdc)

$(call handoff_sdcs,%): $(HANDOFF_INPUTS)/%/final.odb \
  $(HANDOFF_INPUTS)/%/final.spef $(foreach mode,$(HANDOFF_MODES),constraints/%.$(mode).sdc) \
  flow/handoff/constraints.tcl $(HANDOFF_COMMON_TCL)
	@$(handoff_folders)
	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_step,$*.sdc_$$mode,env DATABASE=$(HANDOFF_INPUTS)/$*/final.odb SDC=constraints/$*.$$mode.sdc \
	    CLOCK_PERIOD_PS=$(GRADE_PERIOD_1200) OUTPUT=$(HANDOFF)/$*.$$mode.sdc CORNERS=SS LIBS_SS="$(call handoff_libs_$*,SS)" \
	    $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl,wrote); \
	  $(call handoff_step,$*_1125.sdc_$$mode,env DATABASE=$(HANDOFF_INPUTS)/$*/final.odb SDC=constraints/$*.$$mode.sdc \
	    CLOCK_PERIOD_PS=$(GRADE_PERIOD_1125) OUTPUT=$(HANDOFF)/$*_1125.$$mode.sdc CORNERS=SS LIBS_SS="$(call handoff_libs_$*,SS)" \
	    $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl,wrote); \
	done

$(call handoff_sdcs,teq_top): $(HANDOFF_INPUTS)/teq_top/views/teq_tile_SS.lib

# GDS
$(HANDOFF)/%.gds: $(HANDOFF_INPUTS)/%/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# PARASITICS
# Sign-off extracts each level once, with the kit's one set of RC rules, and
# writes that SPEF under each corner's name. Each is copied as it stands, and
# one that is older than the final database stops the hand-off.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/%_$(corner).spef): \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/%/parasitics/$(corner).spef) $(HANDOFF_INPUTS)/%/final.odb
	@$(handoff_folders)
	@for corner in $(HANDOFF_CORNERS); do \
	  spef=$(HANDOFF_SIGNOFF)/$*/parasitics/$$corner.spef; \
	  test $$spef -nt $(HANDOFF_INPUTS)/$*/final.odb \
	    || { echo "handoff: $$spef is older than build/$*/final.odb, run sign-off again"; exit 1; }; \
	  cp $$spef $(HANDOFF)/$*_$$corner.spef; \
	done
	@first=$(HANDOFF_SIGNOFF)/$*/parasitics/$(firstword $(HANDOFF_CORNERS)).spef; \
	same=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  cmp -s $$first $(HANDOFF_SIGNOFF)/$*/parasitics/$$corner.spef || same=0; \
	done; \
	if [ $$same = 1 ]; then \
	  echo "$*: one SPEF from sign-off (build/signoff/$*/parasitics), the same for $(HANDOFF_CORNERS)"; \
	else \
	  echo "$*: the SPEF of each corner from sign-off (build/signoff/$*/parasitics)"; \
	fi | tee $(HANDOFF_WORK)/$*.parasitics

# SOURCES FOR THE SUMMARY
$(HANDOFF_WORK)/%.sources: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/%_$(corner).spef $(HANDOFF)/%_$(corner).lib) \
  $(HANDOFF_INPUTS)/%/final.odb
	@{ \
	  echo "$*: from build/$*/final.odb of $$(date -r $(HANDOFF_INPUTS)/$*/final.odb '+%F %T')"; \
	  echo "$*: Liberty timed with the flow's SPEF, without set_driving_cell and set_case_analysis, with the OCV derates and an earliest arc at each output"; \
	  cat $(HANDOFF_WORK)/$*.parasitics; \
	} > $@

# READ-BACK
# The top's netlists link against the released tile views.
$(addprefix $(HANDOFF)/checks/teq_top.,sim.pass lvs.pass timing.pass): \
  $(HANDOFF)/teq_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/teq_tile_$(corner).lib)

$(HANDOFF)/checks/%.sim.pass $(HANDOFF)/checks/%.lvs.pass: $(HANDOFF)/%.sim.v $(HANDOFF)/%.lvs.v \
  flow/handoff/netlist_check.tcl
	@$(handoff_folders)
	@for kind in sim lvs; do \
	  $(call handoff_step,$*.$${kind}_check,env DESIGN=$* KIND=$$kind NETLIST=$(HANDOFF)/$*.$$kind.v \
	    WORK=$(HANDOFF_WORK) LEFS="$(HANDOFF_LEFS_$*)" CORNERS=SS LIBS_SS="$(call handoff_readback_libs_$*,SS)" \
	    $(HANDOFF_OPENROAD) flow/handoff/netlist_check.tcl,NETLIST); \
	  touch $(HANDOFF)/checks/$*.$$kind.pass; \
	done

$(HANDOFF)/checks/%.views.pass: $(HANDOFF)/%.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/%_$(corner).lib) \
  flow/handoff/views_check.tcl
	@$(handoff_folders)
	@$(call handoff_step,$*.views_check,env DESIGN=$* HANDOFF=$(HANDOFF) WORK=$(HANDOFF_WORK) \
	  TECH_LEF=$(firstword $(HANDOFF_LEFS_$*)) SIGNAL_LAYER=$(HANDOFF_SIGNAL_LAYER_$*) CORNERS="$(HANDOFF_CORNERS)" \
	  $(HANDOFF_OPENROAD) flow/handoff/views_check.tcl,VIEWS)
	@touch $@

$(HANDOFF)/checks/%.gds.pass: $(HANDOFF)/%.gds $(HANDOFF)/%.lef flow/handoff/gds_check.py
	@$(handoff_folders)
	@$(call handoff_step,$*.gds_check,$(HANDOFF_PYTHON) flow/handoff/gds_check.py $(HANDOFF)/$*.gds $* \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt $(HANDOFF_METAL_LAYER_$*) $(HANDOFF_WORK)/$*.figures.tcl,GDS)
	@touch $@

# Each mode's SDC with the simulation netlist and the SPEF of every corner.
$(HANDOFF)/checks/%.timing.pass: $(HANDOFF)/%.sim.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/%_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/%.$(mode).sdc) flow/handoff/timing_check.tcl
	@$(handoff_folders)
	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_step,$*.timing_$$mode,env DESIGN=$* HANDOFF=$(HANDOFF) MODE=$$mode LEFS="$(HANDOFF_LEFS_$*)" \
	    CORNERS="$(HANDOFF_CORNERS)" \
	    $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(call handoff_readback_libs_$*,$(corner))") \
	    $(HANDOFF_OPENROAD) flow/handoff/timing_check.tcl,TIMING); \
	done
	@touch $@

# LIBERTY AGAINST SIGN-OFF TIMING
# The level at SS with sign-off's parasitics and the constraints of the SS
# view, port by port, against that view's arcs.
$(HANDOFF)/%_liberty_check.txt: $(HANDOFF)/%_SS.lib $(HANDOFF)/%_SS.spef flow/handoff/port_timing.tcl \
  flow/handoff/liberty_check.py
	@$(handoff_folders)
	@$(call handoff_step,$*.port_timing,env DATABASE=$(HANDOFF_INPUTS)/$*/final.odb SPEF=$(HANDOFF)/$*_SS.spef \
	  SDC=$(HANDOFF_WORK)/$*_SS.views.sdc TABLE=$(HANDOFF_WORK)/$*.port_timing.tsv \
	  CORNERS=SS LIBS_SS="$(call handoff_libs_$*,SS)" $(HANDOFF_OPENROAD) flow/handoff/port_timing.tcl,PORTS)
	@$(call handoff_step,$*.liberty_check,python3 flow/handoff/liberty_check.py $(HANDOFF)/$*_SS.lib \
	  $(HANDOFF_WORK)/$*.port_timing.tsv $(HANDOFF_WORK)/$*_SS.views.sdc $(HANDOFF_WORK)/$*_liberty_check.txt,LIBERTY)
	@mv $(HANDOFF_WORK)/$*_liberty_check.txt $@
	@cat $@

# INTEGRATION TABLES
# The generated tables of the integration notes, remade from the reports of
# the run in build/ and named by INTEGRATION_RUN. No stage reports the
# margins between the two clocks, so they come from a timing query of the
# top's final database. INTEGRATION_TABLES makes some tables alone, for
# example INTEGRATION_TABLES="outline clock_insertion".
INTEGRATION_RUN ?=
INTEGRATION_TABLES ?=
INTEGRATION_WORK := build/integration
INTEGRATION_TOP := $(HANDOFF_INPUTS)/teq_top
ifneq ($(filter integration-tables,$(MAKECMDGOALS)),)
ifeq ($(INTEGRATION_RUN),)
$(error integration-tables: set INTEGRATION_RUN, for example INTEGRATION_RUN=r20)
endif
endif
INTEGRATION_CROSSINGS := $(if $(filter crossing_margins,$(or $(INTEGRATION_TABLES),crossing_margins)),\
  $(INTEGRATION_WORK)/crossings.txt)

$(INTEGRATION_WORK)/crossings.txt: $(INTEGRATION_TOP)/final.odb $(INTEGRATION_TOP)/final.spef \
  $(foreach corner,SS FF,$(INTEGRATION_TOP)/views/teq_tile_$(corner).lib) $(TOP_SDC) scripts/crossing_timing.tcl \
  $(HANDOFF_COMMON_TCL)
	@mkdir -p $(INTEGRATION_WORK)
	@echo "== crossing timing of build/teq_top/final.odb"
	@log=$(INTEGRATION_WORK)/crossing_timing.log; \
	env DATABASE=$(INTEGRATION_TOP)/final.odb SPEF=$(INTEGRATION_TOP)/final.spef SDC=$(TOP_SDC) REPORT=$@ \
	  CORNERS="SS FF" LIBS_SS="$(TOP_LIBS_SS) $(INTEGRATION_TOP)/views/teq_tile_SS.lib" \
	  LIBS_FF="$(TOP_LIBS_FF) $(INTEGRATION_TOP)/views/teq_tile_FF.lib" \
	  $(HANDOFF_OPENROAD) scripts/crossing_timing.tcl > $$log 2>&1 || { tail -20 $$log; rm -f $@; exit 1; }; \
	grep "^CROSSINGS" $$log

.PHONY: integration-tables
integration-tables: $(INTEGRATION_CROSSINGS)
	$(HANDOFF_PYTHON) scripts/integration_tables.py --build build --run $(INTEGRATION_RUN) \
	  $(if $(INTEGRATION_CROSSINGS),--crossings $(INTEGRATION_CROSSINGS)) --document doc/integration.rst \
	  $(if $(INTEGRATION_TABLES),--only $(INTEGRATION_TABLES))
