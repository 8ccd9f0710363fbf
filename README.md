# Navarre-TEQ tilt equalizer

The tilt equalizer sits between the ADC front end and the channelizers of a
DOCSIS 4.0 cable modem SoC. It filters the whole downstream, four 12-bit
samples per core cycle at 1.125 GHz or, in the faster grade, 1.2 GHz, through an 80-tap systolic FIR built from sixteen
copies of a hardened tile (`teq_tile`, five taps per phase). The top (`teq_top`)
holds the chain start and end, a swept band-power meter, a fit engine for cable
tilt and suckouts, a coefficient synthesizer and the AXI4-Lite registers. It is
implemented in ASAP7 with our own Yosys and OpenROAD scripts.

![The top, routed (run r26): sixteen tiles in two columns over the strip of the top's own logic](runs/r26_top_small.png)

## Targets and results

Release 1.5 builds one layout per level to the 1.2 GHz constraints (clk
833.3 ps, axi_clk 1666.6 ps) and signs it off at both grades
(doc/specification.rst, Speed grades). In run r33, a build from an empty
folder whose ECO stage and later ran on commit 4e373a6, `make signoff`
gave MAKE SIGNOFF PASS: all four sign-off configurations and every
project check passed (Status). The release runs, the hand-off and the
metal-only ECO rehearsals of release 1.5 were not run. Release 1.4
(commit 7b6b2ef, run r26) stays the released state at 1.125 GHz and is
buildable from its own commit. Figures are run r33's sign-off at each
grade, with run r26's for comparison.

| target | requirement | tile | top |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels and both grades | PASS at 1.125 and 1.2 GHz (run r33); electrical's worst slew 310.3 ps at FF against 320 ps | PASS at 1.125 and 1.2 GHz (run r33); electrical's worst slew 268.5 ps at FF against 320 ps; make signoff passes (run r33) |
| setup, SS 0.63 V 100C, 5% OCV, 27 ps | 833.3 ps (1.2 GHz), 888.8 ps (1.125 GHz) | +45.7 ps at 1.2 GHz (TT +142.7, FF +181.6); +95.2 ps at 1.125 GHz (r26 +90.8) | +21.3 ps at 1.2 GHz (TT +220.7, FF +250.3); +76.8 ps at 1.125 GHz (r26 +22.2) |
| hold, 8 ps uncertainty | both modes, FF, TT, SS | +10.2 ps FF, +18.7 TT, +33.6 SS | +8.1 ps FF, +14.9 TT, +15.9 SS |
| flat timing, with the wires across the tile pins, the north turn and the chain end | both grades | | pass at both: 1.2 GHz SS setup +21.3, hold +15.9, FF setup +272.4, hold +8.1; north turn +177.7 ps SS; chain end hold +51.5 SS, +38.6 FF; 1.125 GHz SS setup +76.8 |
| clock skew, design review R9 | 15 ps aim | | neighbours met: 2.2 ps SS, 1.7 ps FF; tiles to the top's registers missed: 16.2 ps SS, 28.6 ps FF (flat timing, run r33) |
| static IR drop | 0.5% tile, 2.5% top, at the 1.2 GHz power | 0.41% (0.38% at 1.125 GHz) | 2.00% (1.87% at 1.125 GHz) |
| power, TT, workload | 1.2 GHz: 11.52 mW tile, 202.7 mW block; 1.125 GHz: 10.8 and 190 mW | 10.87 mW at 1.2 GHz, 10.21 mW at 1.125 GHz, met | 189.86 mW at 1.2 GHz, 178.33 mW at 1.125 GHz, met |
| outlines, pins, channels | kept; channels at most 12 um | die 3,957.7 um2, kept (floorplan check) | die 96,780.8 um2, pins and order kept (floorplan check) |
| utilization | 57 to 59% in the tile, spares included | 58.2% | 73.3% of the core without fill, tiles included |
| spare cells | the same share; 15 um tile, 25 um top to a spare of each kind | spare check passes (run r33) | spare check passes (run r33) |
| metal-only ECO on this release's databases | both probes, the nine checks at each grade that the base passes | not run on run r33 | not run on run r33 |
| SLVT share and its leakage | at most 32% of cells at each level | 0% | 1.70% (853 cells), 7.55 uW at TT, 6.81 uW over their LVT twins (make vt-tables, run r33) |
| function at the ports | the new RTL equals release 1.4's in every cycle | RTL unchanged, identical to release 1.4 | `make lockstep` passes (8 seeds of 100,000 cycles); `make lockstep-fault` fails the check as it must |
| samples per cycle, latency, tap update | 4; exactly 36 cycles; at most 3,000 cycles | | 4.000, 36, 2,219 cycles (top bench; 1.85 us at 1.2 GHz) |
| scan | full scan, shift at 100 MHz | 4 chains, shift simulation passes | 6 chains, shift simulation passes |
| speed grades from one source | constraints differ only in the periods | `make grade-check` passes, `make grade-check-fault` catches a 10 ps budget error | |

The top's own logic is about 2.4 times the planned 17,000 cells. Nothing
was padded or cut; the spares are the only cells added for this release.

## Status

Main holds release 1.5's work: the 1.2 GHz configurations
(signoff/teq_tile_1200.toml, signoff/teq_top_1200.toml and their ECO
twins), constraints that take the clk period from `CLOCK_PERIOD_PS`, the
mirror reset change of review finding F6, the lockstep check against
release 1.4, the grade check and the signal net split of the top's global
route and ECO stages. The figures above come from run r33
(runs/r33_top_split_build.rst): a fresh clone of commit 72b6b07 with
build/ linked to an empty folder, one `make signoff
SIGNOFF_TILE_ARGS=--record SIGNOFF_TOP_ARGS=--record` that built the tile
and the top to detailed route and was stopped as the top's ECO stage
began, then the same command on commit 4e373a6, which reran the ECO stage
and everything after it (no earlier stage's inputs differ). It gave MAKE
SIGNOFF PASS:

- teq_tile, teq_tile_1200 (27 checks passed each), teq_top and
  teq_top_1200 (29 each): SIGNOFF PASS, the lock check included.
- top-clock-spacing: 0 pairs on the ECO's nets (run r31: 124).
- Flat timing at both grades, lockstep, grade check, spares, floorplan,
  scan, four-state and cell checks: pass.

The top's global route stage splits a signal net of more than 32 loads
whose worst load slew on the global routes' estimate is over 180 ps into
parts of at most 32 loads, inside its incremental route, so that the
detailed router draws the parts with every rule in force
(flow/top/split.tcl); in run r33 it split 63 nets, among them the BUFx24
net of 93 loads that clears the live tap mirror. The ECO stage splits a
net still over 288 ps on the extracted routes, as a backstop; in run r33
it split none. runs/signoff.csv holds run r33's rows of the four
configurations. signoff/pending is empty. The commits after 4e373a6
change documents and comments only, none of them an input of a stage.

## Release 1.5

Release 1.5 adds a 1.2 GHz speed grade with the function of release 1.4
cycle for cycle at the ports.

- Grades. Each level has one body of checks in signoff/common and a small
  file per grade with its modes and, for the tile, the partition budgets
  that follow the period (60% of it per hop side). The constraints read
  the period as a literal figure from `CLOCK_PERIOD_PS` (888.8 or 833.3
  ps). `make grade-check` holds the grades' limits, design files,
  configurations and constraints to differ in nothing else, and each top
  configuration names its own grade's tile run under `[[macro]]`.
- Mirror reset (review finding F6). Run r26's layout missed 1.2 GHz by
  33.3 ps on the core reset's cone into the tap mirrors (trial t29). The
  mirrors now clear from core_rst_req and a copy of core_rst_ack_q, an
  axi_clk register with the same input, which global placement moves to
  the live mirror's centre. The synchronizer stays a two-flop chain.
- Lockstep. `make lockstep` simulates the RTL beside release 1.4's
  (reference/release_1_4) and compares every output in every cycle, in CI
  and in make signoff.
- Nothing else in the RTL changed: trial t29 found no other class of paths
  failing at 1.2 GHz, and the flow's repair closed the meter.

## Release 1.4

Release 1.4 puts spare cells into both levels at release 1.3's outlines,
so that a late logic fix can be made in the metal masks alone, and adds
the stage that makes such a fix.

- Spare mix. The kinds follow the cells that each level's control logic
  maps to (Tilt equalizer specification, Spare cells): the scan flop of the
  design's registers, NAND2, NOR2, INV, BUF, AOI21, OAI21, XOR2 and AO22
  (the kit has no 2:1 mux), all LVT at x1 or x2, with a TIEHI and a TIELO
  of the cluster's own. A tile cluster holds 13 cells (1.40 um2), a top
  cluster 16 (1.98 um2) with two flops and two AO22, since a fix in the
  top more often adds a register bit or a read leg.
- Placement. A spare stage after global placement places the clusters:
  in the tile on an 8 x 3 grid derived from the 15 um target and clear of
  the slices, in the top by a cover of each strip unit's placed registers
  at 20 um, with clusters of their own for the chain start, the chain end,
  the AXI registers and each unit, and cover clusters for the rest. Every
  input is tied to the cluster's TIELO, outputs are open, the gates and
  tie nets are dont_touch, and the flops are left free with their clock
  tied, so they sit on no tree and on no chain. The top holds its spares
  FIRM from detailed placement on, since the scan and tree stages' legalizer
  had moved one 9.5 um in trial t25's first pass.
- Spare check. scripts/check_spares.tcl (`make tile-spare-check`, `make
  top-spare-check`, both in `make signoff`) reads the final database,
  lists the spares by cluster and kind with their sites, and fails on a
  missing spare, a spare on any net but its tie nets, or a register
  farther from a spare of some kind than the target.
- Metal-only ECO stage. `make tile-eco ECO_PATCH=...` and `make top-eco
  ECO_PATCH=...` apply a patch to a copy of the sources, synthesize it,
  find the changed cones by register name, map them onto the free spares'
  masters alone, give each gate the nearest free spare, rewire in odb and
  route only the changed nets (doc/metal_eco.rst). signoff/teq_tile_eco.toml
  and signoff/teq_top_eco.toml judge the result with a [frozen] table that
  keeps the base layers, the pins, the pin order and the outline.
- Rehearsal. A probe change at each level went through the stage on run
  r26's own databases, in build folders of their own, and its patch stays
  in eco/ and out of rtl/ (runs/r27_metal_eco_tile.rst,
  runs/r28_metal_eco_top.rst). Each passed `signoff run --only
  frozen,equiv,routing,antenna,drc,lvs,parasitics,slack,electrical` with
  no base cell added, removed, resized or moved (antenna N/A in this kit),
  and each probe's own bench case passed on the ECO's final netlist and
  failed on the release netlist.

| rehearsal | tile (run r27) | top (run r28) |
|---|---|---|
| probe | a tap write in the cycle after a swap strobe is dropped (eco/probe_tile.patch) | EVENTS bit 8, OUTPUT_SATURATED, sticky, W1C (eco/probe_top.patch) |
| spares used | 6: 5 gates and a flop, clusters c6r0 to c6r2 | 51: 49 gates and 2 flops, in 17 clusters |
| nets rerouted, stage / frozen check | 15 / 31 | 116 / 122 |
| stage run time | 451 s (9 min for the whole make call, 4 threads) | 2,745 s (48 min for the whole make call, router at 14 threads) |
| setup SS, before / after | +90.8 / +90.4 ps | +22.2 / +19.3 ps |
| hold SS, before / after | +32.5 / +32.5 ps | +18.2 / +18.1 ps |
| setup FF, before / after | +206.9 / +205.3 ps | +267.8 / +266.1 ps |
| hold FF, before / after | +9.9 / +9.9 ps | +8.1 / +7.2 ps |

Before and after are the stage's own timing of the release database and of
the ECO's final database, each with its extracted parasitics; the
sign-off runs of the ECOs read the same figures.


| spares | tile (run r26) | top (run r26) |
|---|---|---|
| clusters | 24 | 43 |
| cells | 312 (24 flops, 240 gates, 48 tie cells) | 688 (86 flops, 516 gates, 86 tie cells) |
| area | 33.6 um2 | 85.3 um2 |
| share of the cells at synthesis | 2.2% | 1.50% without the tie cells |
| worst register to a spare of its kind | 13.85 um (target 15) | 21.33 um (target 25) |

## Release 1.3

Release 1.3 takes two taps' partial products into one product register
(commit 6d2dc40), maps the tile without ABC's structural choices, derives
both outlines again and writes derated hand-off views. Run r20 was its
first build (runs/r20_release_1_3.rst); run r23, on commit 208b839, is the
signed-off build (runs/r22_release_1_3_build.rst).

- Two-tap product groups. In every phase, taps 2g and 2g+1 are summed in
  carry-save form ahead of one 25-bit register pair, and each Booth digit's
  +1 moves into the next digit's row. The tile went from 1,673 to 1,329
  flops. By run r19's power tables the first product registers and their
  tree buffers drew 21% of the tile.
- Synthesis. With Yosys's default ABC script the new RTL mapped to 20,306
  cells against 15,270 (release 1.2). Without ABC's structural choices and
  with a 30% delay relaxation it maps to 14,020 cells (1,969.8 um2) and
  placed at +85.5 ps (runs/r20_release_1_3.rst, Synthesis).
- Outlines. The tile keeps its width, since narrower cores put the south
  slice registers 12 rows deep, and loses 16 rows: die 92.772 x 42.660 um.
  The top's die height now follows from the tiles and a strip of release
  1.2's area: 202.284 x 478.440 um.
- Hand-off views. The tile's views, the views the top reads and the hand-off
  Liberty of both levels carry the 5% OCV derates, early and late, with an
  earliest clock-to-output arc beside each latest one
  (flow/common/derated_liberty.tcl). The top's constraints give the tile
  instances a derate of 1.0. `make handoff` fails when a view reads any port
  more than 1 ps better than the level's own timing: release 1.2's tile
  views fail it at 802 port figures (up to 47.7 ps), run r20's pass within
  0.1 ps.
- Closure after run r20. The tile's tree stage repairs slew and
  capacitance with 20% margins (commit 84f76fd; run r20 had 13 pins at
  335.7 ps against 320 ps at SS). The top's tree stage splits each register
  leaf whose sinks span more than 60 um at the widest gap between them
  (commit baecdcb, LEAF_SPAN): five leaves in runs r22 and r23, and the
  flow's worst clock pin slew at SS went from 82.6 to 53.6 ps (sign-off's
  limit 60 ps at TT; run r20 had 76.5 ps at TT).

| power, TT, workload | run r19 | run r20 | run r23 |
|---|---|---|---|
| tile | 11.37 mW | 10.22 mW | 10.22 mW |
| tile first product registers and their tree buffers | 2.03 mW | 1.33 mW | 1.33 mW |
| the top's own cells | 14.82 mW | 14.53 mW | 14.53 mW |
| block | 196.69 mW | 178.03 mW | 178.04 mW |

The saving at the tree stage, each build with its own workload activity
(`make tile-power`), was 1.147 mW a tile (11.436 to 10.289 mW), and 1.148
mW at sign-off.

## Release 1.2

Release 1.2 is commit 94023c0, built from RTL in an empty folder and
signed off in run r19 (runs/r19_release_1_2.rst). Its levers were judged
at the tree stage on run r17's databases with the workload's activity
(run r18, runs/r18_power_levers.rst), from run r17's power by unit and kind
(runs/power_r17_tile.tsv, runs/power_r17_top.tsv). Commits 04f0761 to
728d97f change the flow and its checks, not the RTL; 94023c0 adds the
recorded sign-off figures.

- The clock trees of both levels are built without dummy loads, with
  leaves of up to 20 sinks in the tile and 30 in the top, and BUFx8 above
  the leaves. The tile's tree went from 380 cells and 2.11 mW to 116 cells
  and 1.08 mW at sign-off.
- The tile's 1,112 product and phase registers take the RVT twin of the
  scan flop (RVT_FLOPS); their paths keep over 100 ps of slack at SS.
- The ECO stage trims clk on the 198 registers that meet the tiles, not
  on the mean of the top's registers, repairs hold on copies of the tile's
  views that carry the tile's derates and its earliest output paths, and
  repairs the registers that capture from a tile again with 9 ps more
  margin (ECO_BOUNDARY_HOLD_MARGIN): 28 and 45 hold buffers in run r19.
  Flat timing's hop from tile 15 to the chain end went from +0.2 to +5.3
  ps at SS and from +4.3 to +16.5 ps at FF.
- The ECO's router keeps the clock nets' double-spacing rules from M3 up,
  and `make top-clock-spacing` (scripts/clock_spacing.py) fails on any
  ECO wire closer to a clock net than the rule: none in run r19, 48 pairs
  in run r17.
- The ECO stage upsizes a clock leaf buffer whose sinks see more than 70
  ps at SS: with leaves of 30 sinks, one meter leaf gave 67.3 ps at TT
  against sign-off's 60 ps in run r19's first top sign-off.
- `make tile-power` and `make top-power` give the flow's power estimate of
  a stage on a sign-off run's activity, and `make power-tables` the
  sign-off power by unit and kind (runs/power_r19_tile.tsv,
  runs/power_r19_top.tsv).

| power, TT, workload | run r17 | run r19 |
|---|---|---|
| tile | 12.52 mW | 11.37 mW |
| tile clock network, sequential, combinational | 2.12, 3.61, 6.79 mW | 1.08, 3.51, 6.77 mW |
| the top's own cells | 16.80 mW | 14.82 mW |
| block | 217.07 mW | 196.69 mW |

Run r19 took 3 hours 12 minutes from the empty folder to MAKE SIGNOFF PASS on this
machine, with the ECO stage and sign-off run twice (4 threads for the
tile's stages, 8 for the top's, 14 for the top's router): the tile 21
minutes from RTL to GDS, the top 19 minutes to global route, 39 of
detailed route and 29 of ECO, final stage and GDS, and sign-off and checks
20 minutes.

## Release 1.1

Release 1.1 is commit 3aed133, built from RTL in an empty folder and signed
off in run r17 (runs/r17_release_1_1.rst). Commits 0c9278d to 1b60d14
change the flow, not the RTL; 3aed133 adds the recorded sign-off figures:

- Synthesis repeats exactly. The RTL is elaborated in a yosys process of
  its own and read back from RTLIL sorted by name (flow/common/elaborate.tcl),
  since splitnets had created wires in heap-address order. Five top and
  five tile syntheses in empty folders, in five fresh clones, gave one
  netlist each: top sha256 5775723c...71f8 (40,072 cells), tile
  dfdcafca...50ed (15,270 cells) (runs r16 and r17).
- Equal registers keep their RTL form (keep on 35 of the top's flops and on
  one tile pair), so the top's rtl check lists 59 bits under [[retimed]]
  instead of 67, and leaves 32 of 23,515 compare points to its random
  cycles instead of 169 (run r17).
- The tile's core takes the frozen outline; sized from the new netlist it
  had shrunk, narrowing the top's centre channel to 6.84 um and pushing the
  tile's south slices to 12 rows.
- The clock trunk stands beside the channel's M5 supply straps, tree east
  and feeds west, each on M5 tracks of its own; its wires are estimated at
  the trunk rule's resistance, and the rule keeps M4 at the layer's width,
  so the final stage's M4 correction is gone.
- Clock-gate setup checks count double in the tree and global route
  stages.
- The ECO stage reroutes every net of the delay chains, trims axi_clk
  against clk as well, stops when a loaded driver has no extracted
  parasitics, pads new cells by a site while legalizing them, takes up a
  net whose pin the router finds without access and routes again, gives
  the router seven passes a round, and fails on a short. Each round of
  its router runs in an OpenROAD process of its own, and a round after the
  first takes up every signal net within 1 um (2 um in a third) of the
  violations left: run r16's six shorts had stayed through a second round
  in the stage's own session, and routed away in a session of its own
  (runs r16 and r17).
- `make signoff` takes SIGNOFF_TILE_ARGS, and its checks no longer rebuild
  a level whose build failed.

Run r17 took 2 hours 42 minutes from the empty folder to MAKE SIGNOFF PASS
on this machine (4 threads for the tile's stages, 8 for the top's, 14 for
the top's router; a trial shared the machine for the first 90 minutes):
the tile 23 minutes from RTL to GDS, the top 56 minutes of detailed route
and 38 of ECO stage, and the sign-off and checks 19 minutes.

## Release 1.0

Release 1.0 is commit f5f5791. From a clean clone of it, `make signoff`
gave MAKE SIGNOFF PASS, then the release runs passed at both levels and
`make handoff` built and read back every view (runs/r14_release.rst). That
clone was given a copy of the stage databases: the tile's were run r11's
and the top's run r13's, built on three commits, with run r14's final
stage. make rebuilt no database, so release 1.0 was never built from RTL in
an empty folder, and its flow stops in the top's ECO stage whenever the
clock trim removes a delay buffer. A build of a236cdf (release 1.0's flow with documents added) from an empty folder here
gave yet another netlist of the top (39,503 cells) and ended in the top's
detailed route, killed for want of memory while other runs shared the
machine (run r15); release 1.0's ECO stage, run on release 1.1's routed
top, stopped at its wire check (`2 nets outside the ECO lost their routed
wire before detailed route: clk_delay_1_out clk_delay_2_out`, run r15),
since its clock trim had removed a delay buffer. The README of release 1.0
gave about eight hours for a build from an empty folder; release 1.1's
build took 2 hours 42 minutes to MAKE SIGNOFF PASS here (run r17).

## Open items

signoff/pending is empty. Run r26 (release 1.4) passes every sign-off
check of both levels at 1.125 GHz; run r33 (release 1.5's work) passes
every sign-off check of the four configurations and every check of make
signoff, and misses the items below.

- Clock balance, tiles against the top's clk registers: met at SS,
  missed at FF. Run r26's flat timing, with the wires across the tile pins,
  puts the tiles 13.8 ps from the top's clk registers at SS and 23.1 ps at
  FF (15 ps aim of design review R9), and neighbouring tiles within 1.5 ps
  (run r23: 9.7 and 22.6 ps). Run r33 gives 16.2 ps at SS and 28.6 ps at
  FF, neighbours 2.2 and 1.7 ps. The ECO stage trims clk on the tile
  boundary's registers with the flow's own timing, which does not read the
  tile's clk port wire. Runs r10, r13, r14, r16, r17, r19, r20, r23, r26,
  r30, r31 and r33 missed it; no sign-off check judges it.
- The global route stage splits once, on the global routes' estimate,
  which reads some 0.7 of the extracted figure on these nets and varies
  from net to net: in run r33, 26 nets of more than 32 loads were over
  180 ps on the estimate after the stage's later repairs, and one of them,
  net6311 (67 loads, 196.5 ps on the estimate), read 268.5 ps on the
  extracted routes. The ECO stage's backstop splits only over 288 ps, and
  a split made there is routed with the clock rules held back on M1 and
  M2 (flow/top/eco_route.tcl), which in run r31 cost 124 clock spacing
  pairs. The top's worst slew, 268.5 ps at FF (run r33), is on the input
  net of a split driver, which now feeds the copies as well.
- The tile's worst slew is 310.3 ps at FF against Liberty's 320 ps (run
  r33, _17281_/A1; 288.4 ps on the same pin in run r31), 9.7 ps of
  margin. The pin is the far load of net1792, a BUFx10 at x = 66.5 um
  driving 37 loads spread over 53 um along the tile's south rows, which
  the tile's repair left unbuffered. The tile's flow has no signal net
  split, and its routes differ from run to run (next item), so
  another build may read this pin over the limit. Not fixed: a change to
  the tile rebuilds both levels.
- The tile's global route did not repeat between runs r31 and r33 on the
  same inputs at 4 threads (83,636 against 83,633 um of wire), so the
  tile's views and the top's stages from the tree on differed too (top
  setup at 1.2 GHz +23.2 ps in run r31, +21.3 ps in run r33). Not looked
  into.
- The detailed route's own shapes come closer to clock nets on M2 than the
  clock rule's 36 nm in 164 pairs on 54 nets (run r33; 139 on 42 in run
  r31); the clock spacing script lists them and fails only the ECO's.
- The metal-only ECO rehearsals, the release runs and the hand-off of
  release 1.5 were not run.
- The meter's mixers are the top's worst paths at 1.2 GHz (+21.3 ps at
  SS, flat timing of run r33).
- The rehearsals ran the nine checks that the release asks for. Gate
  simulation, rtl, crossings, clocks, IR, power, flat timing and the scan
  and four-state scripts were not run on either ECO, the probes' new flops
  are on no scan chain, and the top probe's router rewired 3 nets outside
  the change. The top's changed logic took spares from 17 clusters, most
  of them in mid-strip near the 48 base nets that it reads, and only two
  NAND2 from the chain end's clusters.
- axi_clk against clk: within the 30 ps allowed (doc/integration.rst,
  Clocks); run r26's figures are in its ECO report.

## Known weaknesses

- This machine's yosys-abc maps wrongly from Liberty and crashes in &nf on
  it (run r06). Synthesis maps from a genlib written from the kit's Liberty,
  whose delays are one point per pin (20 ps transition, 2 fF load); placement
  repair then sizes the cells. On it, ABC mapped a CIC's 32-bit integrator
  adder as a 17-stage carry chain (run r10).
- CI compares the synthesized tile with the RTL only through three bench
  cases under Verilator (`make tile-netlist-bench`); the full comparison is
  the sign-off's rtl, equiv and gate-level checks, which need the final
  database and are not in CI. The top's synthesized netlist is not simulated
  in CI.
- The scan shift simulations are two-state (Verilator at the top), so they
  show a broken or misordered link but flag no unknown value.
- The top's rtl check matches the register bits that synthesis merged,
  renamed or recoded only through its random runs ([[retimed]] in
  signoff/teq_top.toml, 59 bits): 32 of 23,515 compare points rest on
  20,000 random cycles (run r17; 169 of 23,419 in run r14), and two of the
  listed bits, u_update.u_synth.amplitude_q[4] and [5], never changed in
  them. In run r22's release run 31 of 23,515 points rest on the random
  cycles, and amplitude_q[4], [5] and [7] never changed in them.
- Five of the top's drawn mutants survive. Four are equivalent and one
  (band 52's clock gate on the inverted clock) shows only in a read timing
  that the interface leaves open (runs/r10_top_rebuilt.rst); run r14's sign-off drew the same five.
  Run r17's sign-off drew five survivors as well (numbers 5, 7, 20, 96 and
  106; number 5 is band 52's clock gate); the other four were not compared
  with run r14's one by one. Runs r20 and r22 drew the same five numbers.
- The clock estimates move between stages: on run r13 the tiles were 2.5
  ps ahead of the top's registers at the clock tree (SS), 37 ps at global
  route and 48 ps on the extracted routes; on runs r16 and r17, with the
  trunk beside the straps, 3.0, 7.5 and 31.5 ps. The ECO stage trims the
  balance on the extracted routes, where the tree stage cannot.
- Synthesis of release 1.0's flow does not repeat: the top gave 40,634,
  39,150, 39,568 and 39,503 cells among other counts (runs r11, r14,
  r15). The flow after it elaborates in a process of its own and
  reads the design back sorted, and gave one netlist per level in every run
  since (runs r16 and r17). A yosys version other than this machine's may still give
  another netlist.
- The Liberty views carry the OCV derates from commit 6080612 on, by
  moving write_timing_model's tables to the level's own derated timing at
  the views' constraints (10 fF plus the pin's capacitance at outputs).
  Away from that load the arcs follow the driver's own slope. The earliest
  clock-to-output group carries an sdf_cond of its own, since OpenSTA keeps
  only one of two otherwise equal groups and drops the other silently.
  Combinational arcs are handled by the same script but the tile has none,
  so that path is untested.
- In shift mode OpenSTA passes no clock through an ICG whose test enable is
  held at 1, so an OpenSTA run of the hand-off views leaves the registers
  behind the clock gates untimed (the top's read-back gives hold at SS
  32.5 ps where sign-off, which times them, gives 24.8 ps; run r14).
- The slice check allows ten rows from each edge; a register moved within
  those rows passes (run r12).
- In one OpenROAD session a second call of detailed_route did not read
  the wires that the ECO stage had destroyed since the first: it ended on
  the first call's violations at the same places (run r17's trial). The
  stage therefore routes each round in a process of its own; the cause was
  read from these runs only, not from the router's source.
- The ECO stage holds the clock nets' double-spacing rules back on M1 and
  M2 while its router runs, since the router judged the nets' routed pin
  vias against the rails at the rule's spacing and could not clear them
  (run r13). From M3 up the rules stay, and `make top-clock-spacing` finds
  no ECO wire closer to a clock net than the rule on run r19 (48 pairs on 9
  nets in run r17, when the rules were held back on every layer). The
  detailed route stage, whose router reported no violation, left 129 pairs
  on 39 nets, mostly on M2 against a clock net's via metal or router
  patches (166 in run r17); the check lists them and does not fail on them.
- The tile's drawn mutant 4 (rtl/teq_booth_recode.sv, the term that codes
  digit -0 as zero) survives in runs r17 and r19, and as mutant 3 (the
  same term, 'middle & low' stuck at 0) in runs r20, r22 and r23. It is equivalent: -0
  coded as a negated zero row with its +1 adds nothing, and the term only
  keeps the row quiet.
- Release 1.2's build ran in five make calls in one folder; runs r20, r22
  and r23 each built a commit of release 1.3 in one `make signoff` from an
  empty folder.
  A make call that builds the tile and the top from an empty folder in
  one target list still fails at the top's views, since the top's makefile
  reads the tile's database name when make starts; `make signoff` builds
  each level in a call of its own.
- The tile's ABC script runs without structural choices and with a 30%
  delay relaxation, chosen on one netlist (runs/r20_release_1_3.rst,
  Synthesis). The mapping of the paired trees depends strongly on the
  script: the default script gave 45% more cells.
- The top's leaf split (flow/top/cts.tcl) judges a leaf by the span of
  its sinks, not by its slew: a leaf of 60 um or less that drives more
  wire than its sinks' box suggests is left to the ECO stage's upsizing.
  The split's new buffer hangs on the leaf buffer's input net, one more
  load there, which the tree stage's repair then sees.
- The top's global route stage checks overflow only on the total line of
  its first route; the incremental route after repair prints none. A
  second route of run r20's repaired netlist found no overflow.
- The top's south strip uses 58 to 69% of its M2 tracks at global route
  (run r20), 56% of the west end's M2 gcells with no track left within the
  0.6 adjustment. It routed clean, but it is where a larger top would first
  run out. With the spares (trial t25) 56.1, 45.0 and 34.0% of the M2
  gcells of the strip's west, centre and east thirds have no track left,
  against 55.9, 44.1 and 33.7% without; run r20's track figure could not be
  read again, because its query is not recorded.
- The tile's spare grid leaves 1.15 um between the worst register's
  distance (13.85 um) and the 15 um target. A legalizer that moved a
  cluster's cells further would break it; a 9 x 3 grid would give about
  12.1 um at the centres.
- The spare flops are on no scan chain and their scan pins stay tied, so a
  register that a metal-only fix adds is not scanned. Sign-off's
  equivalence check compares functional mode only and does not see it.
- The ECO stage's cone search takes a net whose cone holds no rare net as
  equal on its random signature alone, and an endpoint that z3 leaves
  undecided in 10 s as unchanged (listed in reports/eco_cones.txt);
  sign-off's equivalence check is the proof. The stage reports slack
  before and after but neither stops on a miss nor repairs one, and it
  picks spares greedily, nearest first.
- Every global_connect after the spare stage prints a warning for each
  dont_touch spare that it skips, up to OpenROAD's message limit. The
  supply pins are connected before dont_touch is set, and the grid check
  passes.
- The lockstep check is two-state (Verilator, every register starting at
  zero), so an unknown after reset is left to `make top-xcheck`. It drives
  eight fixed seeds a level. A change that delays an event by one clk cycle
  inside the core can stay within one axi_clk cycle and so be invisible at
  the ports; such a slip passed four of eight seeds in a probe of the check,
  which is correct at the ports but shows how much the check relies on the
  phase of the stimulus. A mirror clear one axi_clk cycle late was caught in
  three of eight seeds, only through short core resets.
- The tap mirrors' reset register is moved to the live mirror's centre
  after global placement, and the scan step then links it into the AXI
  registers' chain, so a buffered wire back across the strip hangs on its
  output (trial t29).
- The power figures rest on the workload's activity from a zero-delay
  gate-level run, so glitch power is left out. The flow's own estimate
  (make tile-power, top-power) reads run r17's activity on later stages;
  it was within 0.6% of sign-off on run r17's own tree stage.

## Repository

| folder | what |
|---|---|
| doc/ | specification, interface, integration notes, design review, metal-only ECO |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbenches of the tile and the top |
| model/ | bit-exact reference model in Python and the vector generators |
| tests/cases/ | vectors that the generators write, committed with them |
| constraints/ | SDC by level and mode (func, shift), in ps and fF |
| flow/ | Yosys and OpenROAD scripts, one per stage, driven by the Makefile |
| eco/ | logic changes for the metal-only ECO stage, as patches that make applies to a copy of the sources |
| signoff/ | sign-off configurations and the specification's limits; signoff/common holds each level's body and each grade's modes |
| reference/ | release 1.4's RTL, a generated copy that the lockstep check reads |
| scripts/ | the project's own checks (floorplan, scan shift of both levels, netlist benches of both levels, four-state, flat timing, cells, spares), the bump source generator and the spare picture |
| runs/ | run table, run records and layout pictures |

## Tools

The flow needs Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3, GNU make and the ASAP7 kit with the
OpenROAD-flow-scripts platform files (`$FLOW_HOME/platforms/asap7`). Sign-off is
the installed `signoff` command, which the project needs and does not ship.

## Commands

| command | what |
|---|---|
| `bash .ci/run` | the test command: sources, benches, coverage and mutants of both levels, the lockstep check and its fault, the tile flow to placement, the tile bench on the synthesized tile, early sign-off of both levels at both grades, floorplan check, grade check and its fault |
| `make tile-gds tile-views` | the tile from RTL to GDS and its timing views |
| `make top-place`, `make top-gds` | the top through detailed placement, or to GDS |
| `make signoff` | both levels to GDS at 1.2 GHz, `signoff run` on the four configurations, and the own scripts (flat timing at both grades, lockstep, grade check, spares, floorplan, scan, four-state, cells) |
| `make lockstep`, `make lockstep-fault` | every output of each level whose RTL differs from release 1.4's (reference/release_1_4, commit 7b6b2ef) compared cycle by cycle under seeded random stimulus; the fault run delays SWAP_DONE by one axi_clk cycle and passes only when the check fails |
| `make grade-check`, `make grade-check-fault` | the two grades' limits, design files, configurations and constraints held to differ only in the period and what follows from it |
| `make flat-timing`, `make flat-timing-1125` | flat timing of both levels' final netlists and parasitics at SS and FF, at 1.2 GHz and at 1.125 GHz |
| `make tile-path-classes`, `make top-path-classes` | setup endpoints of a checkpoint (default the global routes) by class of logic, with each class's worst slack and failing endpoints |
| `make vt-tables` | cells and leakage by Vt flavour from the sign-off power reports (`VT_CONFIGS`) |
| `make tile-eco ECO_PATCH=eco/probe_tile.patch`, `make top-eco ECO_PATCH=...` | a metal-only ECO on the level's final database, with spare cells, in build/eco_tile/ or build/eco_top/ (doc/metal_eco.rst); `signoff run signoff/teq_tile_eco.toml` or `teq_top_eco.toml` judges it |
| `make tile-eco-bench ECO_BENCH_PATCH=eco/probe_tile_tb.patch`, `make top-eco-bench ECO_BENCH_PATCH=eco/probe_top_tb.patch` | the probe's own bench case on the ECO's final netlist, with the bench patch applied to a copy of the bench in build/eco_tile/bench/ or build/eco_top/bench/ |
| `signoff run signoff/teq_tile.toml --release` and `signoff/teq_tile_1200.toml`, then `signoff/teq_top.toml` and `signoff/teq_top_1200.toml` | the release runs, after `make signoff`; each top reads its own grade's tile run (its verdict on the tile's GDS and its power), so the tiles run first |
| `make power-tables POWER_RUN=r17 POWER_BUILD=build` | each level's sign-off power by unit and kind of cell in runs/power_RUN_tile.tsv and runs/power_RUN_top.tsv, after the release runs; a logic cell belongs to the unit whose registers its output reaches |
| `make tile-power TILE_POWER_ODB=... TILE_ACTIVITY=...`, `make top-power` | the flow's own power estimate of a stage database at TT, on a sign-off run's workload activity (run r18) |
| `make tile-spare-check` | the tile's spare cells against their plan, their tie nets and the 15 um distance from every flip-flop (`TILE_SPARE_DB` for another database); part of `make signoff` |
| `make top-spare-check` | the same for the top's spares, with the 25 um distance from every flip-flop of the top's own logic (`TOP_SPARE_DB` for another database); part of `make signoff` |
| `make top-clock-spacing` | ECO wires of the final top held to the clock nets' double-spacing rule; part of `make signoff` |
| `make handoff` | hand-off views of both levels in build/handoff/ (GDS, LEF, Liberty by corner, netlists, sign-off SPEF, SDC), each read back; `HANDOFF_LEVELS=teq_tile` for the tile alone |
| `python3 -m unittest discover -s model` | the model's own tests |
| `python3 model/gen_cases.py`, `python3 model/gen_top_cases.py` | regenerate the vectors |
