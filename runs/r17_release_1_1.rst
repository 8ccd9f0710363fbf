Run 17: release 1.1, built from an empty folder to sign-off
===========================================================

The release 1.1 build: a fresh clone of the repository, build/ linked to an
empty folder, ``make signoff SIGNOFF_TILE_ARGS=--record
SIGNOFF_TOP_ARGS=--record``, on 4 threads for the tile's stages, 8 for the
top's and 14 for the top's router (TOP_ROUTE_THREADS), on a machine that two
ECO trials (below) shared until 21:56.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - started
     - outcome
   * - 1
     - 6f1a976
     - 20:24, empty folder
     - tile and top through detailed route; stopped at 22:05, as the top's
       ECO stage began, by a watch script, since commit 1b60d14 had changed
       that stage while the router ran
   * - 2
     - 1b60d14
     - 22:05, same folder
     - make's stamps rebuilt from the ECO stage on; MAKE SIGNOFF PASS at 23:06

The two commits differ only in the ECO stage (flow/top/eco.tcl,
flow/top/eco_route.tcl and the ECO stage's prerequisites in
flow/top/top.mk), so every stage before it read the same files at both
commits, and make's stamps, a hash of each stage's inputs and settings,
took them as built. The release commit, 3aed133, adds only the recorded
runs/signoff.csv to 1b60d14, so every stage reads the same files at both.

The build repeats run r16 exactly up to the ECO stage. The netlists'
checksums are run r16's (top 5775723cba44...71f8, 40,072 cells; tile
dfdcafca4173...50ed, 15,270 cells), and so are the sha256 of the tile's
final database and of the top's global-route and detailed-route databases
(845f677235a1... for 9_3_detail_route.odb), read in both build folders.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
     - figures
   * - tile, synthesis to GDS (4 threads)
     - 20:47
     - 23 min (detailed route 18 min)
     - as run r16
   * - top synthesis and tile views
     - 20:48
     - 1 min
     - 40,072 cells, 5,569.9 um2, 6,709 flops, 150 clock gates
   * - top floorplan to scan (8 threads)
     - 20:52
     - 4 min
     - die 202.284 x 513.000 um
   * - clock tree and repair
     - 21:03
     - 11 min
     - as run r16
   * - global route and repair
     - 21:09
     - 6 min
     - overflow 0; as run r16
   * - detailed route (14 threads)
     - 22:05
     - 56 min
     - 13,190 / 1,482 / 1,009 / 23 / 6 / 6 / 0 violations, as run r16
   * - ECO stage (14 threads)
     - 22:43
     - 38 min (round 1 22 min, round 2 13 min)
     - below
   * - final stage and GDS
     - 22:47
     - 4 min
     - below
   * - tile views, sign-off and own checks
     - 23:06
     - 19 min
     - below

The tile's and the top's stages to detailed route ran while the ECO trials
below used 14 threads of the machine's 15 cores, and each took 1 to 8
minutes longer than in run r16 (the tile 23 minutes against 17, the top's
detailed route 56 against 48).

The ECO stage's router in a process of its own
----------------------------------------------

Run r16's ECO stage stopped on 6 shorts in every attempt. Commit 6f1a976
gave the stage a second and third round that take up, besides the nets
that the router's report names, every signal net on the cells within
ECO_WINDOW_UM (1 um, then 2 um) of a violation, clock nets apart. A trial
of that stage on run r16's routed top (the stage's command line from run
r16 with the new setting, on a copy of 9_3_detail_route.odb) ran the first
round as before (DRT-1231 on u_update.u_synth.tap_addr[4]/SE, net4316 taken
up, then 76 / 16 / 14 / 13 / 13 / 13 violations) and then:

.. code-block:: text

   round 1 left 13 violations; 263 nets within 1.0 um of them taken up, 251 of them not rerouted before
   577 / 55 / 27 / 13 / 13 / 13
   round 2 left 13 violations; 602 nets within 2.0 um of them taken up, 339 of them not rerouted before
   934 ...                                    (stopped by hand, to free memory for this build's router)

The 13 violations after round 2 were the 13 of run r16 at the same
coordinates, shorts and all. Yet the same kind of window, taken up on run
r16's third attempt's database (9_4_eco_unchecked.odb, its second round
routed) in an OpenROAD session of its own (a script of 50 lines, not
committed), took up 262 nets and routed with 563 / 42 / 14 / 0 violations, 0
at the end of its fourth pass, in 12 minutes. The difference that stands
out is the session, and these two runs are read as showing that in one
session a second call of detailed_route starts from the router's own copy
of the design as the first call left it, not from the database whose wires
the stage had destroyed. The router's source was not read.

Commit 1b60d14 runs each round of the router in a process of its own
(flow/top/eco_route.tcl): the stage writes its placed and filled database
and the state the rounds need (the rerouted nets and the wire digests of
the routed database), each round reads the database the previous one
wrote, takes up the window's nets from the previous round's report,
routes, and writes its database, its report and a Tcl file of its results
(violations, shorts, access retries, nets taken up, nets changed beyond the
ECO, unrouted nets), which the stage reads back. The routed database is
then extracted in a process of its own, as the one before the repair
already was. The round script, run alone on the database of run r16's
third attempt with that attempt's report, took up 315 nets and routed with
0 violations in five passes (702 / 44 / 30 / 1 / 0), and wrote the result
file that the stage reads.

The ECO stage on this build
---------------------------

.. code-block:: text

   unannotated drivers: 700, 0 of them with loads
   clk_mismatch_before     -31.5 / -0.4 ps   (SS / FF, tiles against the top's clk registers)
   clk_trim_buffers        -1
   clk_mismatch_after      -6.9 / 13.9 ps
   axi_clk_mismatch_before -31.0 / -17.3 ps
   axi_clk_trim_buffers    -2, 3 Vt changes
   axi_clk_mismatch_after  -3.6 / 4.7 ps
   hold_buffers 10, resized_cells 3, removed_cells 3
   rerouted_nets 293, rules_held_back 320
   round 1: DRT-1231 at u_update.u_synth.tap_addr[4]/SE, net4316 taken up,
            then 76 / 16 / 14 / 13 / 13 / 13 violations (6 shorts)
   round 2: 263 nets within 1.0 um taken up, 251 of them new;
            564 / 42 / 14 / 0 violations
   router_violations 0, router_shorts 0
   nets_changed_beyond_eco 1, 0 of them clock nets: _14376_

Flow timing on the extracted routes, before and after the stage (its
report, both corners):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - clk setup SS, hold SS
     - +30.2, -3.0 ps
     - +30.2, +22.9 ps
   * - clk setup FF, hold FF
     - +324.7, +3.7 ps
     - +309.6, +8.0 ps
   * - axi_clk setup SS, hold FF
     - +165.8, +12.8 ps
     - +166.9, +12.8 ps
   * - tiles against the top's clk registers, SS / FF
     - -31.5 / -0.4 ps
     - -6.9 / +13.9 ps
   * - axi_clk against clk, SS / FF
     - +6.5 / +3.0 ps
     - +4.3 / -4.3 ps
   * - neighbouring tiles, SS / FF
     - 2.1 / 1.6 ps (tiles 13 and 14)
     - the same

The final stage read setup +30.2 ps at SS and hold +8.0 ps at FF on clk,
axi_clk setup +166.9 ps at SS; the trunk's 22 nets run on M5 with M4 steps
to the tiles (reports/final_trunk.txt); the flow's own drop estimate was
30.4 mV (VDD) and 30.7 mV (VSS) at SS (reports/final.txt); sign-off's,
with the SoC's bumps as sources, is below.

runs/r17_top_routed.png is the final database and runs/r17_top_clock_tree.png
its clock nets alone: the trunk stands in the centre channel, east of the
supply straps, with one row net to each pair of tiles, and the top's own
tree fills the strip at the south. runs/r17_top_small.png is the first,
scaled down.

make signoff
------------

.. code-block:: text

   PASS  tile-gds
   PASS  top-gds           build/teq_top/final.gds: 144 cells, teq_tile from build/teq_tile/final.gds
   PASS  tile-views        clock_arrival 96.4 ps
   PASS  signoff-tile      SIGNOFF PASS teq_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  signoff-top       SIGNOFF PASS teq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  flat-timing       FLAT TIMING PASS at SS FF
   PASS  tile-check-final  floorplan check: 24 passed, 0 failed
   PASS  top-check-final   floorplan checks passed
   PASS  cell-check        CELL CHECK PASS
   PASS  tile-scan-sim     SCAN PASS 4 chains
   PASS  top-scan-sim      (SCAN PASS 6 chains in its log)
   PASS  tile-xcheck       XCHECK PASS 400 cycles after 4 reset cycles
   PASS  top-xcheck        XCHECK PASS 400 clk cycles after reset, 15 of 15 AXI accesses answered
   MAKE SIGNOFF PASS

It ended at 23:06, 2 hours 42 minutes after the start in the empty folder
(with the 20 seconds between the two steps). The check ``lock`` was not
applicable in this run, since the clone's folder had no locked copy of the
limits beside it (``there is no ../shared/lock``); it applied in the
release runs below, for which that copy was linked beside the clone. The
record check wrote runs/signoff.csv (--record), and only the top's row
changed (the tile's had been renewed from run r16, and was equal).

The top's sign-off ran drc on 219 of the die's 1,092 windows (0
violations, 153,148 markers of the rules that stock blocks break too), rtl
in 676 s of its run and the whole run in about 15 minutes. rtl now leaves 32 of
23,515 compare points to its 20,000 random cycles (run r14: 169 of
23,419), and names two [[retimed]] bits that never changed in them
(u_update.u_synth.amplitude_q[4] and [5]). The mutants check drew five
survivors, numbers 5, 7, 20, 96 and 106, the first being band 52's clock
gate on the inverted clock (Known weaknesses in the README).

Timing at sign-off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - teq_tile, func
     - +93.1 ps
     - +162.4 ps
     - +201.3 ps
     - +31.4 ps
     - +18.5 ps
     - +11.2 ps
   * - teq_tile, shift
     - +6,457 ps
     - +6,613 ps
     - +6,699 ps
     - +31.4 ps
     - +18.5 ps
     - +11.2 ps
   * - teq_top, func
     - +30.2 ps
     - +252.6 ps
     - +313.5 ps
     - +22.9 ps
     - +16.3 ps
     - +8.0 ps
   * - teq_top, shift
     - +6,591 ps
     - +6,718 ps
     - +6,786 ps
     - +22.9 ps
     - +16.3 ps
     - +8.0 ps

The top's worst setup at SS is u_meter.u_nco.sin_flip[4] to
u_meter.u_mixer_quadrature.sum_q[16] (flat timing). The top's figures rest
on the tile's Liberty views.

Flat timing
~~~~~~~~~~~

.. code-block:: text

   SS  worst setup +30.2 ps, worst hold +0.2 ps (tile[15].u_tile/out_sum_q[108] to u_chain_end.end_q[108])
       chain start -> tile 0: setup +530.3, hold +131.1, clock skew -17.3 ps
       tile 15 -> chain end:  setup +472.0, hold +0.2, clock skew +17.3 ps
       clock arrival at the tiles 474.1 to 476.8 ps, at the top's clk registers 491.4 ps
       neighbouring tiles at most 2.3 ps apart, a tile and the top 17.3 ps
   FF  worst setup +334.1 ps, worst hold +4.3 ps (the same path)
       chain start -> tile 0: setup +701.2, hold +38.2, clock skew +6.2 ps
       clock arrival at the tiles 294.7 to 297.0 ps, at the top's clk registers 288.5 ps
       neighbouring tiles at most 1.8 ps apart, a tile and the top 8.4 ps

Neighbouring tiles now meet the 15 ps aim of design review R9 by far (2.3
ps at SS, 1.8 ps at FF; run r14: 19.3 and 16.3 ps). A tile and the top's
clk registers stand 17.3 ps apart at SS, 2.3 ps over the aim, and 8.4 ps at
FF (run r14: 31.8 and 28.9 ps). The tiles arrive 14.6 to 17.3 ps before the
top's registers at SS, where the ECO stage's trim had planned 6.9 ps on the
mean of the top's registers.

Every hop meets timing. The hop from tile 15 to the chain end holds by
+0.2 ps at SS and +4.3 ps at FF in flat timing, while sign-off, which
times the top on the tile's Liberty views, reads the top's worst hold at
+22.9 ps (SS) and +8.0 ps (FF). The views carry no on-chip-variation
derate (Known weaknesses in the README); flat timing is the figure that
this hop rests on, and it has no margin beyond the 8 ps hold uncertainty
of the constraints at SS.

Release 1.0 (run r14) against release 1.1 (this run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - run r14
     - run r17
   * - built from
     - stage databases of runs r11 and r13, on three commits
     - RTL, in an empty folder
   * - top cells at synthesis (sign-off's count)
     - 40,618
     - 40,056
   * - tile setup SS, hold FF
     - +109.8, +10.9 ps
     - +93.1, +11.2 ps
   * - top setup SS, hold FF (sign-off)
     - +6.8, +7.3 ps
     - +30.2, +8.0 ps
   * - top setup TT, FF
     - +245.0, +296.5 ps
     - +252.6, +313.5 ps
   * - top hold SS, TT
     - +24.8, +17.2 ps
     - +22.9, +16.3 ps
   * - flat timing, SS setup / hold
     - +6.8 / +24.8 ps
     - +30.2 / +0.2 ps
   * - flat timing, FF setup / hold
     - +324.7 / +7.4 ps
     - +334.1 / +4.3 ps
   * - neighbouring tiles, SS / FF (flat)
     - 19.3 / 16.3 ps
     - 2.3 / 1.8 ps
   * - a tile and the top's clk registers, SS / FF (flat)
     - 31.8 / 28.9 ps
     - 17.3 / 8.4 ps
   * - clock trunk's routed wire
     - 630.8 um M3, 275.7 um M5
     - M5 feeds and arms, M4 row nets and steps (reports/final_trunk.txt)
   * - ECO hold buffers
     - 69
     - 10
   * - power, TT, workload
     - 220.0 mW (tile 12.72 mW)
     - 217.1 mW (tile 12.52 mW, top's own cells 16.8 mW)
   * - static IR drop, top VDD / VSS
     - 2.13% (14.9 mV) / 1.97%
     - 2.09% (14.6 mV) / 1.94% (13.6 mV)
   * - static IR drop, tile VDD / VSS
     - 0.44% / 0.35%
     - 0.47% (3.3 mV) / 0.44% (3.1 mV)
   * - cells without fill and taps, tile / top / whole
     - 17,806 / 48,613 / 333,509
     - 17,219 / 48,399 / 323,903
   * - SLVT share, tile / top / whole
     - 0.2% / 0.4% / 0.2%
     - 0.2% / 0.4% / 0.2% (26, 202 and 618 cells)
   * - top wire length
     - 278,415 um
     - 311,827 um
   * - port skew at SS, tile / top
     - 21.9 / 14.4 ps
     - 11.2 / 20.0 ps
   * - channels: rows, north turn, centre
     - 10.0, 11.8, 10.2 um
     - 10.0, 11.5, 10.2 um

Release runs and hand-off
-------------------------

The figures above were recorded in runs/signoff.csv by ``make signoff``
(only the top's row changed), and that file was committed as release 1.1
(3aed133). The clone was moved to 3aed133, which changes no file that a
stage or a check reads, and a link to the locked copy of the limits was
put beside it, so that the lock check applied. In that clone:

.. code-block:: text

   signoff run signoff/teq_tile.toml --release   SIGNOFF PASS teq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (280 s)
   signoff run signoff/teq_top.toml --release    SIGNOFF PASS teq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (943 s, alone, after the tile's)
   make handoff                                  every view built and read back, 691 s

Each release run compared its figures with runs/signoff.csv (record) and
the limits with the locked copy (lock). The two were first started side by
side at 23:10. The tile's passed in 280 s; the top's failed two checks:

.. code-block:: text

   FAIL  levels       0 of 1 items passed
           fail teq_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       18 of 19 items passed
           fail power_mw: 16.801, recorded as 217.07 (within 4.34)
   SIGNOFF FAIL teq_top (not signed off): 28 passed; failed: levels, record   (1,060 s)

The top's run reads the tile's own sign-off run (its verdict on the tile's
GDS, and its power, which the top counts for each tile instance), and the
tile's release run had emptied and was rewriting that folder while the top's
run started: 16.801 mW is the top's own cells without the tiles. The top's
release run was then started again alone, on the tile's finished release
run (SIGNOFF PASS, 12.52 mW), and ``make handoff``, which had begun
after the failed run, was stopped and run again after it.

The hand-off read-back (functional mode, each corner's SPEF, the
simulation netlists):

.. code-block:: text

   teq_tile  SS setup +93.1 hold +31.4   TT +163.2 / +18.5   FF +202.7 / +11.2 ps
   teq_top   SS setup +30.2 hold +22.9   TT +252.6 / +16.3   FF +315.0 / +8.0 ps
   teq_top shift mode hold: SS +22.9, TT +17.9, FF +9.1 ps

and its comparison of each level's SS Liberty view with the level's own
timing found the inputs 12.0 to 20.6 ps (tile) and 18.4 to 38.4 ps (top)
better in the views, as in run r14 (doc/integration.rst, Hand-off views).

What was not run
----------------

- A build of the release commit itself from an empty folder: the build
  began on 6f1a976 and took 1b60d14's ECO stage; 3aed133 adds only
  runs/signoff.csv to 1b60d14, and the stages read the same files at both
  (make's stamps).
- The ECO stage's third round (a 2 um window) was not needed on this build
  and has run only in the trial in the stage's own session, which was
  stopped in its first pass.
- The crossing margins in doc/integration.rst come from a timing query of
  the final database that is not committed.
