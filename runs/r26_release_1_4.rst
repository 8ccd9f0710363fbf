Run r26: release 1.4, spare cells in both levels
================================================

Release 1.3 (commit 208b839, run r23) had no spare cells, so any logic
change after tape-out would have needed a full mask set. Release 1.4 adds
spare clusters to both levels at the frozen outlines (Tilt equalizer
specification, Spare cells and Spare cells of the top), and the metal-only
ECO stage that uses them (Metal-only ECO). The RTL, the benches, the
vectors, the constraints and every other stage are release 1.3's.

Run r26 built commit 7b6b2ef in a fresh clone, with build/ linked to an
empty folder, in one ``make signoff SIGNOFF_TILE_ARGS=--record
SIGNOFF_TOP_ARGS=--record`` and no make call before it. It started at
01:53 and ended at 04:26 with MAKE SIGNOFF PASS::

  PASS  signoff-tile      SIGNOFF PASS teq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults,
  PASS  signoff-top       SIGNOFF PASS teq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  flat-timing       FLAT TIMING PASS at SS FF
  PASS  tile-spare-check  SPARE CHECK PASS
  PASS  top-spare-check   SPARE CHECK PASS
  MAKE SIGNOFF PASS

Trials r24 (the tile from the spare stage to GDS, runs/r24_tile_spares.rst)
and t25 (the top from the spare stage to global route,
runs/t25_top_spares.rst) came before it. Run r26's tile databases equal run
r24's byte for byte (sha256 f861b8f5... at global route and 947ccef6... for
final.odb).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
   * - tile synthesis
     - 01:54
     - 1 min
   * - tile spare stage to GDS (4 threads)
     - 02:09
     - 15 min, detailed route 12 min
   * - top synthesis and tile views
     - 02:10
     - 1 min
   * - top floorplan to scan, spare stage included (8 threads)
     - 02:14
     - 4 min
   * - clock tree and repair
     - 02:23
     - 9 min
   * - global route and repair
     - 02:26
     - 3 min, overflow 0
   * - detailed route (14 threads)
     - 03:13
     - 47 min, 937 / 8 / 0 violations after the optimization passes
   * - ECO stage (14 threads)
     - 03:42
     - 29 min, 0 router violations
   * - final stage and GDS
     - 03:49
     - 7 min
   * - tile views, sign-off of both levels and own checks
     - 04:26
     - 37 min

Spares
------

The spare stages reported::

  tile: clusters 24, 8 x 3; spare_cells 312; spare_area 33.6 um2
  top:  spare_clusters 43; spare_cells 602 and 86 tie cells;
        spare_area 85.3 um2 with the tie cells; spare_share 1.50 % of 40056 cells at synthesis

The spare checks on the final databases (the tile-spare-check and
top-spare-check logs in build/make_signoff/)::

  tile: PASS connections  264 spares on their own tie nets, outputs open
        PASS distance aoi21  worst 13.85 um (out_sum_q[108]$_DFF_P_), 0 beyond 15.0 um
  top:  PASS connections  602 spares on their own tie nets, outputs open
        PASS distance inv  worst 21.33 um (u_core_ctrl.shadow_word[49].tap_q[1]$_DFF_P_), 0 beyond 25.0 um

.. list-table:: Spare targets
   :header-rows: 1

   * - target
     - tile
     - top
   * - at least 1% of the cells at synthesis
     - 312 cells, 2.2% of 14,020 (264 gates and flops, 48 tie cells)
     - 688 cells, 1.50% of 40,056 without the 86 tie cells
   * - every register near a spare flop and a spare of every kind
     - worst 13.85 um against 15 um (aoi21), flops 12.64 um
     - worst 21.33 um against 25 um (inv), flops 20.20 um
   * - clusters of their own
     - 24 on an 8 x 3 grid
     - 43: chain start 3, chain end 3, AXI registers 2, core control 5,
       meter 8, band store 3, fit engine 4, coefficient synthesizer 3, rest
       of the update unit 4, cover 8
   * - area
     - 33.6 um2, 0.86% of the core
     - 85.3 um2
   * - off the scan chains
     - 24 spare flops listed by the floorplan check
     - 86 spare flops listed by the floorplan check (spare_flops)

The floorplan and scan checks of both levels were seen failing on a
functional flop left out of a chain, on copies of trial databases (runs
r24 and t25), and the spare check on a removed and on a connected spare
(run r24).

Against run r23
---------------

Sign-off figures of both runs. Run r23's are those of release 1.3
(runs/r22_release_1_3_build.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - run r23 (release 1.3)
     - run r26 (release 1.4)
   * - tile setup, SS / TT / FF
     - +89.5 / +165.7 / +204.3 ps
     - +90.8 / +166.7 / +205.3 ps
   * - tile hold, FF / TT / SS
     - +10.3 / +18.3 / +32.4 ps
     - +9.9 / +18.2 / +32.5 ps
   * - tile shift mode, setup SS / TT / FF
     - not listed in run r23's record
     - +6,481.6 / +6,627.2 / +6,709.1 ps
   * - tile shift mode, hold SS / TT / FF
     - not listed in run r23's record
     - +32.5 / +18.2 / +9.9 ps
   * - top setup, SS / TT / FF
     - +23.6 / +188.9 / +275.2 ps
     - +22.2 / +185.6 / +267.8 ps
   * - top hold, SS / TT / FF
     - +24.6 / +14.1 / +8.1 ps
     - +18.2 / +17.3 / +8.1 ps
   * - top shift mode, setup SS / TT / FF
     - not listed in run r23's record
     - +6,597.6 / +6,722.2 / +6,789.1 ps
   * - top shift mode, hold SS / TT / FF
     - not listed in run r23's record
     - +18.2 / +17.3 / +8.1 ps
   * - flat timing, SS setup / hold
     - +23.6 / +24.6 ps
     - +22.2 / +23.7 ps
   * - flat timing, FF setup / hold
     - +275.2 / +8.1 ps
     - +267.8 / +8.1 ps
   * - chain start hop, hold SS / FF
     - +105.2 / +21.9 ps
     - +127.3 / +35.3 ps
   * - chain end hop, hold SS / FF
     - +58.4 / +35.0 ps
     - +23.7 / +19.4 ps
   * - north turn, setup SS / FF
     - +258.7 / +500.3 ps
     - +235.4 / +493.6 ps
   * - hops within a column, worst setup / hold, SS
     - +385.4 / +116.6 ps
     - +389.0 / +117.6 ps
   * - hops within a column, worst setup / hold, FF
     - +567.8 / +47.9 ps
     - +570.1 / +48.9 ps
   * - neighbouring tiles' skew, SS / FF (flat)
     - 1.5 / 1.1 ps
     - 1.5 / 1.1 ps
   * - tiles to the top's clk registers, SS / FF (flat)
     - 9.7 / 22.6 ps
     - 13.8 / 23.1 ps
   * - clock slew figure, top
     - 42.3 ps
     - 43.3 ps
   * - tile cells at synthesis / placed / flops
     - 14,020 / 15,576 / 1,329
     - 14,020 / 15,888 / 1,329, with 312 spares
   * - tile utilization
     - 57.3%
     - 58.1%
   * - top cells at synthesis / placed / flops
     - 40,056 / 47,716 / 6,709
     - 40,056 / 48,357 / 6,709, with 688 spares
   * - SLVT share, tile / top
     - 0.0% / 0.2%
     - 0.0% / 0.1%
   * - tile die / top die
     - 3,957.7 / 96,780.8 um2
     - 3,957.7 / 96,780.8 um2
   * - IR drop, tile / top
     - 0.40% / 1.88%
     - 0.40% / 1.88%
   * - top ECO hold buffers
     - 47 and 41 at the boundary
     - 47 and 40 at the boundary
   * - power, tile / top's own / block
     - 10.22 / 14.53 / 178.04 mW
     - 10.22 / 14.50 / 178.03 mW

Every hop of the chain, with its clock skew, is in the generated flat
timing tables of doc/integration.rst (run r26). The outlines, the pin
positions and the pin order are release 1.3's (the
floorplan checks compare them with doc/teq_tile_pin_order.txt and
doc/teq_top_pin_order.txt). The spares' inputs are constant, so the
workload switches none of them, and their share of the power is their
leakage: 0.29 uW of the tile's 10.22 mW (312 cells) and 0.68 uW of the
top's own 14.50 mW (688 cells), by the power tables of run r26
(runs/power_r26_tile.tsv and runs/power_r26_top.tsv, unit "spares", from
``make power-tables POWER_RUN=r26``).

The chain end's hold at SS fell from +58.4 to +23.7 ps and at FF from
+35.0 to +19.4 ps. The tiles-to-top skew at FF (R9, 15 ps aim) is 23.1
ps, missed as in every run since r10; no sign-off check judges it.

The top's worst setup path
--------------------------

Run r23's worst setup path at SS was u_core_reset_sync.second_q to
u_core_ctrl.live_tap_q[268] (+23.6 ps). It was read on run r23's build
again (the global-route database of a build of commit b08d1ed, routed in
a session of its own, +30.3 ps there; runs/t25_top_spares.rst):

- stages: the synchronizer flop, a BUFx2, the NAND2 and INVx8 that make
  the core reset, three tree buffers (BUFx6f, BUFx10, BUFx5) and the
  mirror's NOR2; fanouts 3, 8, 3, 11, 51, 86, 50 and 1;
- data path 697.9 ps, of it 499.1 ps in cells and 198.8 ps in wires, 187.3
  ps of those on the last three buffers and the NOR2, since the reset tree
  runs from the synchronizer at x = 103 um to the live tap mirror at x =
  17 um;
- the capture register sits behind the live tap clock gate and is clocked
  127.8 ps before the synchronizer, 107 ps against the path after the
  pessimism credit.

In run r26 the worst path at SS is u_axi_regs.core_rst_ack_q to
u_core_ctrl.live_tap_q[481] (+22.2 ps, flat timing) and at FF
u_core_reset_sync.second_q to the same register, the same cone: the core
reset reaches 1,688 gates as data (1,233 of them NOR2, mostly the live tap
mirror's synchronous clear) through a tree of 42 buffers and inverters.

The cause is in the RTL. rtl/teq_core_ctrl.sv clears the 80-word live tap
mirror with ``rst ? '0 : shadow_tap_q[k]`` on every bit, so one reset net
is data to every mirror flop, at the far end of the strip from the
synchronizer. The change for a later release is a reset copy of the mirror
of its own, taken from the synchronizer's first stage by a second flop
beside the mirror, so that the mirror's clear leaves a local register in
the same cycle as the core reset. The flow's part, the gated mirror's
clock 127.8 ps early, follows from the tree builder's balance of gated
against free branches and was not changed in this build. The line that
justifies the change is the path's own: 187.3 ps of wire on the reset tree
against a slack of +22.2 ps.

Pictures
--------

.. figure:: r26_tile_spares.png

   The final tile, cells in grey and the 24 spare clusters in red (fill and
   taps left out).

.. figure:: r26_top_strip_spares.png

   The strip of the final top, with the 43 spare clusters in red.

Both are drawn from the final DEF files by scripts/spare_picture.py::

  klayout -zz -rd def_path=build/teq_top/final.def -rd png_path=runs/r26_top_strip_spares.png \
    -rd width=1600 -rd height=480 -rd window=0,0,202.3,62 -r scripts/spare_picture.py

with LEFS set to the kit's LEF files and, for the top, the tile's LEF.
runs/r26_top_routed.png, runs/r26_top_small.png and runs/r26_tile_routed.png
are the final stage's pictures of run r26.

Release runs and hand-off
-------------------------

In the same clone, after ``make signoff``::

  signoff run signoff/teq_tile.toml --release
  SIGNOFF PASS teq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  signoff run signoff/teq_top.toml --release
  SIGNOFF PASS teq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  make handoff
  LIBERTY 8 rows from 405 pins written to build/handoff/work/teq_tile_liberty_check.txt, no port better than the timing by more than 1 ps
  LIBERTY 20 rows from 232 pins written to build/handoff/work/teq_top_liberty_check.txt, no port better than the timing by more than 1 ps

The release runs left runs/signoff.csv as ``make signoff`` had recorded it.
``make power-tables POWER_RUN=r26`` and ``make integration-tables
INTEGRATION_RUN=r26`` then wrote runs/power_r26_tile.tsv,
runs/power_r26_top.tsv and the generated tables of doc/integration.rst.
The power tables first stopped on the spares (``no kind for instance
spare_c7r2_aoi21_0``), and scripts/power_table.py now gives them a unit
and kind of their own.

Later commits
-------------

The commits after 7b6b2ef add the metal-only ECO stage, the probe patches
and the documents. To see that they change no stage input, a copy of run
r26's build folder was given to a clone of commit 7c31f03 and then of
a907c20, and
``make tile-gds top-gds tile-views`` run there. On commit 7c31f03 make ran
the top's ECO stage again: flow/eco.mk (from commit b5a5b36 on) defined TOP_ECO_SETTINGS, the name
of the top's own ECO stage settings in flow/top/top.mk, and replaced them.
Commit a907c20 renames the metal-only ECO's settings, and on a fresh copy
of the folder make then had nothing to do, with every stamp of both levels
equal to run r26's. Runs r27 and r28 ran with the metal-only ECO's own
settings and are not affected.


Not run or not checked
----------------------

- The tile's rtl and equivalence checks passed on the base with the
  spares; no fix has yet been built from them except the probe changes of
  runs r27 and r28.
- The spare flops are on no scan chain, so a register that a fix adds is
  not scanned until it is linked into a chain, which the ECO stage does
  not do.
- Run r20's figure of 58 to 69% of the strip's M2 tracks could not be read
  again, because its query is not recorded; trial t25 gives the share of
  full M2 gcells instead (56.1, 45.0 and 34.0% by thirds of the strip,
  against 55.9, 44.1 and 33.7% without spares).
