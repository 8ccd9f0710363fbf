Runs
====

One row per run that decided something. Timing is at SS 0.63 V 100C with 5%
OCV and the uncertainties; hold at FF. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - r01 taps per tile
     - tile
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 2,121 (cells, five taps)
   * - r02 mapping, four taps
     - tile
     - detailed placement
     - -79.3
     - -213.7
     - +5.4 (ideal clock)
     - -
     - -
     - 1,848
   * - r02 adopted mapping, five taps
     - tile
     - detailed placement
     - +166.3
     - 0
     - +11.0 (ideal clock)
     - -
     - -
     - 2,205
   * - r03 top placement
     - top
     - detailed placement
     - -9.5
     - -16.0
     - +4.1 (ideal clock)
     - -
     - -
     - 74,225 (tiles included)
   * - r04 tile sign-off
     - tile
     - sign-off
     - +136.1
     - 0
     - +9.05
     - 0
     - 0 router violations
     - 2,423 (cells, no fill)
   * - r05 top clock tree
     - top
     - global route
     - -1.8
     - -8.1
     - +12.0
     - 0
     - -
     - 75,430 (tiles included)
   * - r06 mapper on this machine
     - tile
     - sign-off (void)
     - -
     - -
     - -
     - 0
     - 0
     - void: netlist not equal to the RTL
   * - r07 tile rebuilt
     - tile
     - sign-off, PASS
     - +109.8
     - 0
     - +10.9
     - 0
     - 0
     - 2,531 (cells, no fill)
   * - r08 top routed
     - top
     - global route; detailed route open
     - -42.4
     - -1,857.6
     - +10.9
     - 0
     - 2,275 router violations after the second pass
     - 77,430 (tiles included)
   * - r09 top layer adjustment
     - top
     - global route (trial)
     - -37.7
     - -1,771.3
     - +11.3
     - 0
     - -
     - 77,426 (tiles included)
   * - r10 top rebuilt
     - top
     - GDS and sign-off (fails)
     - -0.06 (sign-off)
     - -0.06
     - -41.5 (FF, 77 inputs of tile 0)
     - 0
     - 0 router violations, DRC 0 (219 of 1,092 windows)
     - 76,891 (tiles included, no fill)
   * - r11 top on the new trunk (stopped)
     - top
     - detailed route, stopped at 4 min: die 514.080 um tall
     - +10.4 (global route)
     - 0
     - +12.0 (global route)
     - 0
     - -
     - 77,018 (tiles included)
   * - r12 slice check probe
     - tile
     - floorplan check on copies of the final database
     - -
     - -
     - -
     - -
     - -
     - -
   * - r13 top closure on the frozen die
     - top
     - sign-off FAIL: timing, electrical, LVS, routing, IR pass; drc (16 M4.W.3 on the trunk) and rtl (register pairing) fail
     - +6.8 (sign-off)
     - 0
     - +7.3 (sign-off, FF)
     - 0
     - 16 M4.W.3 markers in 219 of 1,092 windows; 3 M2 shorts left by the ECO's router
     - 77,002 (tiles included, no fill)
   * - r14 release: trunk M4 width, sign-off of both levels
     - tile and top
     - SIGNOFF PASS at both levels, ``make signoff`` PASS from clean clones of 6a2af4d and of the release commit f5f5791 (no database rebuilt), release sign-off PASS, hand-off views built
     - +6.8 top, +109.8 tile (sign-off)
     - 0
     - +7.3 top, +10.9 tile (sign-off, FF)
     - 0
     - 0 (top: 219 of 1,092 windows; tile: 36 of 50)
     - 77,002 top (tiles included, no fill); 2,531 tile
   * - r15 release 1.0's flow from an empty folder
     - tile and top
     - tile SIGNOFF PASS; the top's detailed route killed for memory (other runs' checks rebuilding their top); release 1.0's ECO stage on run r16's routed top stopped at its wire check
     - +11.7 (global route)
     - 0
     - +11.2 (global route, FF)
     - 0
     - -
     - -
   * - r16 release 1.1 build from an empty folder
     - tile and top
     - tile SIGNOFF PASS with its floorplan, slice, scan and four-state checks; top routed (0 violations), ECO stage stopped on 6 router shorts in two attempts; no final top, not released
     - +30.2 (extracted, before the ECO)
     - 0
     - -3.0 (extracted, before the ECO)
     - 0
     - 0 router violations after detailed route
     - 2,473 tile (sign-off cell area); top not finished
   * - r17 release 1.1 from an empty folder
     - tile and top
     - MAKE SIGNOFF PASS from an empty folder (SIGNOFF PASS at both levels, flat timing, floorplan, slice, scan, four-state and cell checks); release runs SIGNOFF PASS at both levels (the top's on its second start, alone), ``make handoff`` built and read back every view
     - +30.2 top, +93.1 tile (sign-off)
     - 0
     - +8.0 top, +11.2 tile (sign-off, FF); +0.2 flat at SS
     - 0
     - 0 (top: 219 of 1,092 windows; ECO router 0 violations)
     - 76,981 top (tiles included, no fill); 2,473 tile
   * - r18 power levers at the tree stage
     - tile and top
     - tree stage trials on run r17's scan databases (tile t0 to t11, top top1 and top2); the tile built on from t11 to SIGNOFF PASS at 11.37 mW
     - +85.8 tile (sign-off, t11 settings)
     - 0
     - +10.0 tile (sign-off, FF)
     - 0
     - 0 (tile)
     - 2,428 tile (57.11%)
   * - r19 release 1.2 from an empty folder
     - tile and top
     - MAKE SIGNOFF PASS from an empty folder on the second ECO run (the first failed the top's clock slew at TT on one leaf; SIGNOFF PASS at both levels, flat timing, floorplan, slice, clock spacing, scan, four-state and cell checks); release runs SIGNOFF PASS at both levels; 196.69 mW
     - +28.8 top, +85.8 tile (sign-off)
     - 0
     - +5.7 top, +10.0 tile (sign-off, FF); +5.3 flat at SS
     - 0
     - 0 (top: 219 of 1,092 windows; ECO router 0 violations)
     - 76,852 top (tiles included, no fill); 2,428 tile
   * - r20 release 1.3 from an empty folder (two-tap product groups, new outlines, derated views)
     - tile and top
     - MAKE SIGNOFF FAIL in one make call from an empty folder: tile electrical (13 pins at 335.7 ps against 320 ps), top clocks (one meter leaf at 76.5 ps against 60 ps at TT) and levels; every other sign-off check and own check passed; 178.03 mW, tile 10.22 mW
     - +37.9 top, +90.6 tile (sign-off)
     - 0
     - +5.3 top, +9.8 tile (sign-off, FF); +26.1 flat at SS
     - 0
     - 0 (top: 202 of 1,008 windows; ECO router 0 violations)
     - 6,787 top's own cells; 2,209 tile (57.3%); dies 96,780.8 and 3,957.7
   * - r21 tile with repair slew margins
     - tile
     - tile from RTL to GDS and views on run r20's commit with commit 84f76fd's tree stage; sign-off passes every check but record (electrical now passes); 10.22 mW
     - +89.5 tile (sign-off)
     - 0
     - +10.3 tile (sign-off, FF)
     - -
     - 0
     - 2,209 tile (57.3%)
   * - t22 top leaf split at the tree stage
     - top
     - tree stage and global route of commit baecdcb's split on run r20's scan database: 5 leaves split, widest leaf 105.1 to 51.5 um; detailed route stopped, as run r22's router had started
     - +10.3 top (global route)
     - 0
     - +12.0 top (global route, FF)
     - 0
     - -
     - -
   * - r22 release 1.3 from an empty folder with split leaves
     - tile and top
     - MAKE SIGNOFF FAIL in one make call on baecdcb, only on the pending rows of the three checks it now passes (nothing failed under them); release runs after emptying signoff/pending (208b839, same databases): SIGNOFF PASS at both levels; 178.04 mW, tile 10.22 mW
     - +23.6 top, +89.5 tile (sign-off)
     - 0
     - +8.1 top, +10.3 tile (sign-off, FF); +24.6 flat at SS
     - 0
     - 0 (top: 202 of 1,008 windows; ECO router 0 violations)
     - 6,785 top's own cells; 2,209 tile (57.3%); dies 96,780.8 and 3,957.7
   * - r23 release 1.3 build
     - tile and top
     - MAKE SIGNOFF PASS in one make call from an empty folder on 208b839 (the release commit); the same databases as r22; release runs SIGNOFF PASS at both levels (28 and 30 passed) and make handoff passed in the same clone; 178.04 mW, tile 10.22 mW
     - +23.6 top, +89.5 tile (sign-off)
     - 0
     - +8.1 top, +10.3 tile (sign-off, FF); +24.6 flat at SS
     - 0
     - 0 (top: 202 of 1,008 windows; ECO router 0 violations)
     - 6,785 top's own cells; 2,209 tile (57.3%); dies 96,780.8 and 3,957.7
   * - r24 tile with spare cells
     - tile
     - tile from the spare stage to GDS and views (synthesis to global placement as run r23): 24 clusters, 312 spares, 33.6 um2, every flip-flop within 13.85 um of each spare kind; spare, floorplan and scan checks pass; sign-off structure, equiv, rtl, gatesim, crossings, placement, grid, routing, timing, power, IR, DRC and LVS pass; 10.221 mW
     - +90.8 tile (final stage and sign-off)
     - 0
     - +9.9 tile (final stage and sign-off, FF)
     - 0
     - 0 router violations
     - 2,243 tile (58.1%)
   * - t25 top spares at global route
     - top
     - global route of release 1.3's global placement with 43 spare clusters (602 spares, 86 tie cells, 85.3 um2); spare check passed with the spares held FIRM (worst 21.33 um against 25 um), failed before that (30.62 um)
     - +10.1 top (global route)
     - 0
     - +12.0 top (global route, FF)
     - 0
     - -
     - 70,505.4 top with tiles (73.1%)
   * - r26 release 1.4 build
     - tile and top
     - MAKE SIGNOFF PASS in one make call from an empty folder on 7b6b2ef, spare checks of both levels in it; tile databases equal run r24's; release runs SIGNOFF PASS at both levels and make handoff passed in the same clone (28 and 30 passed); 178.03 mW, tile 10.22 mW
     - +22.2 top, +90.8 tile (sign-off)
     - 0
     - +8.1 top, +9.9 tile (sign-off, FF); +23.7 flat at SS
     - 0
     - 0 (ECO router 0 violations)
     - 6,867 top's own cells with 85.3 of spares; 2,242.8 tile (58.1%) with 33.6 of spares; dies 96,780.8 and 3,957.7
   * - r27 metal-only ECO of the tile probe
     - tile
     - make tile-eco with eco/probe_tile.patch on run r24's final tile (equal to run r26's): 6 spares, 15 nets rerouted, signoff --only frozen, equiv, routing, antenna, drc, lvs, parasitics, slack, electrical passed
     - +90.4 (base +90.8)
     - 0
     - +9.9 FF (base +9.9)
     - 0
     - 0
     - base layers unchanged
   * - r27 rerun on release 1.4's tile
     - tile
     - make tile-eco with eco/probe_tile.patch on run r26's final tile itself: the same 6 spares and 15 nets, netlist and DEF byte-equal to the first run, 451 s; the same nine checks passed (frozen: 31 nets rerouted); the probe case write_after_swap passed on the ECO's final netlist and failed on run r26's (1,250 mismatches)
     - +90.4 (base +90.8)
     - 0
     - +9.9 FF (base +9.9)
     - 0
     - 0
     - base layers unchanged
   * - r28 metal-only ECO of the top probe
     - top
     - make top-eco with eco/probe_top.patch on run r26's final top: 49 gates and 2 flops on 51 spares in 17 clusters, 116 nets rerouted (frozen: 122), router 0 violations, 2,745 s; signoff --only frozen, equiv, routing, antenna, drc, lvs, parasitics, slack, electrical passed; the probe case output_saturated passed on the ECO's final netlist and failed on run r26's
     - +19.3 (base +22.2)
     - 0
     - +7.2 FF (base +8.1)
     - 0
     - 0 (202 of 1,008 windows)
     - base layers unchanged
   * - t29 both levels at 1.2 GHz to global route
     - both
     - run r26's layout timed at 833.3 ps (top -33.3 ps, 98 endpoints, reset cone and meter); the tile to GDS and the top to global route with the 1.2 GHz constraints on release 1.4's RTL (top -1.5 ps, reset cone), then with the mirror reset copy (+8.9, +8.7 and, with the copy moved to the mirror, +7.6 ps); runs/t29_grade_trial.rst
     - +45.4 tile (routed); +7.6 top (global route)
     - 0
     - +10.1 tile; +12.0 top (global route, FF)
     - 0
     - 0 tile
     - 2,261.8 tile cells (58.2%); 70,450.8 top with tiles
   * - r30 release 1.5 build
     - both
     - make signoff of commit 6ec5fc8 from an empty folder, built to 1.2 GHz, four configurations: teq_tile and teq_tile_1200 SIGNOFF PASS; teq_top and teq_top_1200 FAIL on electrical (FF slew 339.3 ps against 320 on 36 pins of the live mirror's clear); one clock spacing pair; flat timing, lockstep and grade check pass; runs/r30_release_1_5_build.rst
     - +45.7 tile, +19.5 top (1.2 GHz); +95.2 tile, +75.0 top (1.125 GHz)
     - 0
     - +10.2 tile, +8.1 top (FF)
     - 0
     - 0
     - 3,957.7 tile die (58.2%); 96,780.8 top die (73.3%)
   * - r31 release 1.5 build with the ECO stage's signal net split
     - both
     - make signoff from an empty folder on commit 825ff01 to the top's detailed route, then on e8bd03f from the ECO stage on; the ECO stage split five nets over 256 ps (the mirror clear's BUFx24 net of 93 loads, 368.3 ps at FF); teq_tile, teq_tile_1200, teq_top and teq_top_1200 SIGNOFF PASS, top electrical worst 266.9 ps at FF; MAKE SIGNOFF FAIL on the clock spacing script, 124 pairs on 34 ECO nets; runs/r31_top_slew_build.rst
     - +45.4 tile, +23.2 top (1.2 GHz); +97.4 tile, +78.7 top (1.125 GHz)
     - 0
     - +10.1 tile, +8.6 top (FF)
     - 0
     - 0
     - 3,957.7 tile die (58.2%); 96,780.8 top die (73.3%)
   * - t32 signal net split in the global route stage (trial, not in the flow)
     - top
     - run r31's tree stage database; the ECO stage's split made after the global route stage's repair at 180 ps on the global routes' estimate: 62 nets split, setup +7.7 ps SS (r31 +7.6), overflow 0; detailed route 0 violations; on its extraction no net over 256 ps (worst 255.9 ps, net6284); ECO, sign-off and clock spacing not run
     - +7.7 top (global route)
     - 0
     - +12.0 top (global route, FF)
     - 0
     - 0
     - 96,780.8 top die, outline unchanged
   * - t32 ECO stage on trial t32's routes (by hand, commits 72b6b07 and b4a3bb9)
     - top
     - 72b6b07's ECO stage split nothing and stopped at its wire check (hold repair took the wire off net _01387_ and left its terminals as they were); b4a3bb9's passed the wire check and was killed for want of memory in its router's second round while run r33's detailed route ran; runs/r33_top_split_build.rst
     - -
     - -
     - -
     - 0
     - -
     - 96,780.8 top die, outline unchanged
   * - r33 release 1.5 build with the global route stage's split
     - both
     - make signoff from an empty folder on commit 72b6b07 to the top's detailed route, then on 4e373a6 from the ECO stage on; global route stage split 63 nets, ECO stage none; MAKE SIGNOFF PASS: teq_tile, teq_tile_1200, teq_top and teq_top_1200 SIGNOFF PASS, clock spacing 0 ECO pairs, top electrical worst 268.5 ps at FF; runs/r33_top_split_build.rst
     - +45.7 tile, +21.3 top (1.2 GHz); +95.2 tile, +76.8 top (1.125 GHz)
     - 0
     - +10.2 tile, +8.1 top (FF)
     - 0
     - 0
     - 3,957.7 tile die (58.2%); 96,780.8 top die (73.3%)
