export DESIGN := teq_tile
TILE_BUILD ?= build/teq_tile
TILE_JSON := designs/teq_tile.json
TILE_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_JSON))
export TILE_SDC := constraints/teq_tile.func.sdc
export THREADS := 4
export CORNERS := ss

# LIBRARIES
# LVT comes first: it gives the flops, the tie cells and the clock tree.
export VT := L R SL
export LIBS_SS := $(call kit_libs,SS,$(VT))
export LIBS_FF := $(call kit_libs,FF,$(VT))
export LIBS_TT := $(call kit_libs,TT,$(VT))
export LEFS := $(call kit_lefs,$(VT))
export FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export PLATFORM_DIR

# SYNTHESIS
# Every flop becomes DFFHQNx1, whose scan twin SDFHx1 the scan step swaps in.
# ABC maps to LVT alone, since at four taps that placed with +49 ps of slack
# at SS against -79 ps for all three Vts mapped at the period; RVT and SLVT
# stay open to repair. ABC maps from a genlib of the LVT cells
# (flow/common/liberty_genlib.py); its target of 650 ps leaves room for the
# wires and the 5% derate. 550 ps gave the same netlist.
export ABC_VT := L
export ABC_LIBS = $(call kit_libs,SS,$(ABC_VT))
export ABC_DELAY := 650
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx* DFFHQNx2* DFFHQNx3* \
  DFFL* DFFASR* DHL* DLL*
export ADDER_MAP := +/choices/kogge-stone.v
# ABC runs Yosys's genlib script without its structural choices (&dch),
# with pin permutation and 30% delay relaxation in &nf. With the choices,
# the two-tap product trees mapped to 20,306 cells (2,610.7 um2), 5,000 more
# than the single-tap trees of release 1.2; without them, 14,020 cells
# (1,969.8 um2) placed with +85.5 ps at SS, +150 ps at the product
# registers (run r20). The target no longer reaches &nf.
export ABC_ARGS := -script +strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&nf,-p,-R,30;&put
export ABC_DRIVER := BUFx2_ASAP7_75t_L
export ABC_LOAD := 3.9
export TIE_HIGH := TIEHIx1_ASAP7_75t_L H
export TIE_LOW := TIELOx1_ASAP7_75t_L L

# FLOORPLAN
export CORE_UTILIZATION := 0.58
export REPAIR_GROWTH := 0.05
export ASPECT_RATIO := 0.5
# The outline (doc/integration.rst): a die of 92.772 x 42.660 um around a
# core of 1,708 sites and 156 rows, sized near 58% from the two-tap
# netlist's placed cells and release 1.2's growth from placement to sign-off
# (run r20). The width stays release 1.2's: at 87.48, 89.53 and 90.72 um the
# south slice registers needed 12 rows, where the slice check allows ten.
export TILE_CORE := 92.232 42.120
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE := 25
export FLOP_CELL := DFFHQNx1_ASAP7_75t_L
export SCAN_FLOP_CELL := SDFHx1_ASAP7_75t_L

# PINS
export PIN_LAYER_CHAIN := M5
export PIN_LAYER_SIDE := M4
export PIN_LAYER_SUPPLY := M6

# POWER GRID
export STRAP_PITCH := 5.4
export STRAP_OFFSET := 0.3
export STRAP_WIDTH := 0.12
export STRAP_SPACING := 0.072

# ROUTING LAYERS
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M5

# SLICES
export SLICE_PATTERN := (^|\.)(in_sum_q|out_sum_q|window_q|window_valid_q)\[

# PLACEMENT
export PLACE_DENSITY := 0.65
export PORT_BUFFER := BUFx2_ASAP7_75t_L

# SPARE CELLS
# One cluster of the mix on a grid of 8 x 3 over the core (11.53 x 14.04 um),
# so that no point of the core is more than 12.8 um from a cluster centre and
# every register is within SPARE_DISTANCE of each kind (Specification, Spare
# cells). The flop is the scan flop, so a new register can be stitched.
export SPARE_PITCH := 11.6 14.1
export SPARE_MIX := {flop SDFHx1_ASAP7_75t_L 1} {nand2 NAND2x1_ASAP7_75t_L 1} {nor2 NOR2x1_ASAP7_75t_L 2} \
  {inv INVx1_ASAP7_75t_L 2} {buf BUFx2_ASAP7_75t_L 1} {aoi21 AOI21x1_ASAP7_75t_L 1} {oai21 OAI21x1_ASAP7_75t_L 1} \
  {xor2 XOR2x2_ASAP7_75t_L 1} {ao22 AO22x1_ASAP7_75t_L 1}
export SPARE_DISTANCE := 15
export SPARE_PLAN := $(TILE_BUILD)/spare_plan.txt

# SCAN
export SCAN_CHAINS := 4
export SCAN_BAND_ROWS := 8
export SCAN_CHAIN_FILE := $(TILE_BUILD)/scan_chains.txt

# CLOCK TREE
# LVT buffers only. Setup is repaired at SS and hold at FF, both loaded.
# Leaves of up to 20 sinks, BUFx8 above them and no dummy loads took the
# tree from 378 cells and 2.13 mW to 114 and 1.09 mW at the tree stage, on
# the workload's activity (run r18). The product and phase registers take
# the RVT twin of the scan flop (RVT_FLOPS).
export CLOCK_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_TREE_BUFFER := BUFx8_ASAP7_75t_L
export CLOCK_CLUSTER_SIZE := 20
export RVT_FLOPS := *.product_sum_q* *.product_carry_q* *.phase_sum_q* *.phase_carry_q*
export CLOCK_WIRE_LAYER := M5
export MIN_CLOCK_LAYER := M4
export REPAIR_CORNERS := ss ff
export SETUP_MARGIN := 0
export HOLD_MARGIN := 12
export HOLD_BUFFER_PERCENT := 10
export SLEW_MARGIN := 20
export CAP_MARGIN := 20

# ROUTING
export LAYER_ADJUSTMENT := 0.25

# The filler next to a cell must share its Vt, so each Vt brings its own.
export FILL_CELLS := $(foreach vt,$(VT),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5, \
  $(cell)_ASAP7_75t_$(vt)))

# HAND-OFF VIEWS
# The GDS merges the kit's cell layouts of every Vt in use.
export CELL_GDS := $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export VIEWS := $(TILE_BUILD)/views
export VIEW_CORNERS := SS TT FF
export LEF_CORNER := SS
