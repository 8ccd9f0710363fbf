Runs 22 and 23: release 1.3 from an empty folder, split clock leaves
===================================================================

Run r20 built release 1.3 and met its four targets, but sign-off failed on
the tile's electrical check, the top's clocks check and the top's levels
check (runs/r20_release_1_3.rst, Sign-off). Runs r22 and r23 build the
release again from RTL with the two fixes:

- commit 84f76fd: the tile's tree stage repairs slew and capacitance with
  20% margins (tried in run r21 on the tile alone);
- commit baecdcb: the top's tree stage splits every register leaf whose
  sinks span more than 60 um (LEAF_SPAN, half-perimeter of the sinks' box)
  at the widest gap between its sinks (flow/top/cts.tcl, Leaf split).

Commit df02de2 changes two RTL comments and nothing else.

Cause of the top's clock miss
-----------------------------

The tree builder clusters the top's registers in leaves of up to 30 sinks
at a 50 um diameter, but on run r20's final database five leaves spanned
more than 60 um (half-perimeter of their sinks' box), read by a script
from the database:

.. list-table::
   :header-rows: 1

   * - leaf
     - sinks
     - span
   * - clkbuf_leaf_27_u_meter.meter_clk
     - 30
     - 82.7 x 22.4 um, 105.1 um
   * - clkbuf_leaf_7_u_meter.meter_clk
     - 30
     - 61.8 x 25.4 um, 87.2 um
   * - clkbuf_leaf_6_clk_regs
     - 30
     - 59.8 x 21.3 um, 81.1 um
   * - clkbuf_leaf_43_clk_regs
     - 30
     - 71.8 x 7.3 um, 79.1 um
   * - clkbuf_leaf_6_u_meter.meter_clk
     - 30
     - 47.1 x 17.5 um, 64.7 um

The next widest spanned 51.5 um. The first is the leaf that failed
sign-off at 76.5 ps. The previous session's trial of a split in the ECO
stage, on run r20's routed top, brought the worst clock pin slew at SS
from 82.6 to 56.0 ps but left a hold miss of -6.9 ps at FF, since the hold
repair of that stage then ran on clock nets without parasitics; it did not
land. The split now happens in the tree stage, right after the tree is
built, so that the tree stage's timing repair, legalization, both routers
and the ECO stage all see the split leaves.

Trial t22, the tree stage of the split on run r20's scan database (the
top's stages of run r20, the new cts.tcl alone): 5 leaves split (15 and 15,
18 and 12, 24 and 6, 24 and 6, 15 and 15 sinks), the widest leaf then
spans 51.5 um; at the tree stage setup at SS 14.0 ps (r20 12.1) and hold at
FF -2.6 ps before global routing's repair (r20 -1.5); at global route
setup 10.3 ps at SS (r20 10.2) and hold 12.0 ps at FF (r20 12.1). Its
detailed route was stopped after run r22's router had started, since two
of the top's routers do not fit in the machine's memory together.

Run r22
-------

A fresh clone of baecdcb, build/ linked to an empty folder, one call:

.. code-block:: text

   make signoff SIGNOFF_TILE_ARGS=--record SIGNOFF_TOP_ARGS=--record

on 4 threads for the tile's stages, 8 for the top's and 14 for the top's
router, from 17:58 to 20:30. The top's detailed route overlapped trial
t22's for its first minutes.

It ended in MAKE SIGNOFF FAIL, on the pending rows alone:

.. code-block:: text

   FAIL  signoff-tile   26 passed; failed: electrical
         fail pending/*: nothing fails under the pending row teq_tile:electrical: remove the row
   FAIL  signoff-top    27 passed; failed: clocks; open: levels
         fail pending/*: nothing fails under the pending row teq_top:clocks: remove the row

Every check under the rows passed: the tile's electrical items, the top's
clock slew and every other item of both levels. The flow's final report of
the top gives a worst clock pin slew of 53.6 ps at SS (run r20: 82.6 ps).
Every other step passed: flat timing at SS and FF, the floorplan checks
of both levels, the clock spacing check, the cell check, the scan shift
simulations and the four-state runs. Commit 208b839 empties
signoff/pending.

In run r22's clone, moved to 208b839 (which changes signoff/pending only),
``signoff run signoff/teq_tile.toml --release -j 4`` gave SIGNOFF PASS
(28 passed), and ``signoff run signoff/teq_top.toml --release -j 4``
gave SIGNOFF PASS (30 passed). Its clock slew figure is 42.3 ps.

Run r23
-------

A fresh clone of 208b839, build/ linked to an empty folder, the same one
call, from 20:10 to 22:45 (2 hours 35 minutes; the continuous
integration rehearsal and run r22's release runs and hand-off shared the
machine with it). It ended in MAKE SIGNOFF PASS:

.. code-block:: text

   PASS  signoff-tile      SIGNOFF PASS teq_tile: 27 passed
   PASS  signoff-top       SIGNOFF PASS teq_top: 29 passed
   PASS  flat-timing       FLAT TIMING PASS at SS FF
   PASS  tile-check-final  floorplan check: 24 passed, 0 failed
   PASS  top-check-final   floorplan checks passed
   PASS  top-clock-spacing clock spacing check passed
   PASS  cell-check        CELL CHECK PASS
   PASS  tile-scan-sim     SCAN PASS 4 chains
   PASS  top-scan-sim
   PASS  tile-xcheck       XCHECK PASS 400 cycles after 4 reset cycles
   PASS  top-xcheck        XCHECK PASS 400 clk cycles after reset, 15 of 15 AXI accesses answered
   MAKE SIGNOFF PASS

Its databases are run r22's: compared byte for byte, the flat timing logs
at SS and FF, the final stage reports of both levels, the top's ECO report,
the cell, floorplan and clock spacing logs and the recorded rows of
runs/signoff.csv are equal, and the top's tree stage report differs only in
its run time. In run r23's clone,
``signoff run signoff/teq_tile.toml --release`` (22:45 to 22:49) and then
``signoff run signoff/teq_top.toml --release`` (to 23:05) gave SIGNOFF PASS
(28 and 30 passed); their figures equal run r22's release runs' but for
the simulators' run times. ``make handoff`` then built and read back every
view of both levels with the port check in (23:05 to 23:21).
runs/signoff.csv (unchanged by the release runs), runs/power_r23_tile.tsv,
runs/power_r23_top.tsv and the generated tables of doc/integration.rst
(``make integration-tables INTEGRATION_RUN=r23``) come from that clone.
The product registers and their tree buffers draw 1.167 and 0.165 mW in
run r23's tile, as in run r20.

Figures
-------

Run r22's sign-off figures, from its release runs (the same databases as
its ``make signoff``). The top's worst setup path at SS is now
u_core_reset_sync.second_q to u_core_ctrl.live_tap_q[268] (+23.6 ps; run
r20's was a meter path at +37.9 ps); the ECO stage found it at +20.6 ps
and left it at +23.6 ps. It was not analysed further.

.. list-table::
   :header-rows: 1

   * - figure
     - run r19 (release 1.2)
     - run r20
     - run r22
   * - tile setup, SS / TT / FF
     - +85.8 ps / - / -
     - +90.6 / +166.8 / +205.0 ps
     - +89.5 / +165.7 / +204.3 ps
   * - tile hold, FF / TT / SS
     - +10.0 / +19.2 / +34.2 ps
     - +9.8 / +18.4 / +32.7 ps
     - +10.3 / +18.3 / +32.4 ps
   * - top setup, SS / TT / FF
     - +28.8 / +260.1 / +301.9 ps
     - +37.9 / +222.0 / +312.3 ps
     - +23.6 / +188.9 / +275.2 ps
   * - top hold, SS / TT / FF
     - +18.5 / +12.2 / +5.7 ps
     - +26.1 / +15.8 / +5.3 ps
     - +24.6 / +14.1 / +8.1 ps
   * - flat timing, SS setup / hold
     - +28.8 / +5.3 ps
     - +37.9 / +26.1 ps
     - +23.6 / +24.6 ps
   * - flat timing, FF setup / hold
     - +329.7 / +8.0 ps
     - +316.2 / +5.3 ps
     - +275.2 / +8.1 ps
   * - chain start hop, hold SS / FF
     - +122.2 / +33.0 ps
     - +105.6 / +21.3 ps (with the wires)
     - +105.2 / +21.9 ps
   * - chain end hop, hold SS / FF
     - +5.3 / +16.5 ps
     - +57.8 / +35.6 ps (with the wires)
     - +58.4 / +35.0 ps
   * - north turn, setup SS / FF
     - -
     - +257.0 / +502.3 ps (with the wires)
     - +258.7 / +500.3 ps
   * - hops within a column, worst setup / hold, SS
     - - / +113.0 ps
     - +383.9 / +115.2 ps (with the wires)
     - +385.4 / +116.6 ps
   * - hops within a column, worst setup / hold, FF
     - - / +46.8 ps
     - +565.8 / +47.7 ps (with the wires)
     - +567.8 / +47.9 ps
   * - neighbouring tiles' skew, SS / FF (flat)
     - 2.6 / 2.0 ps
     - 1.5 / 1.1 ps (with the wires)
     - 1.5 / 1.1 ps
   * - tiles to the top's clk registers, SS / FF (flat)
     - 5.3 / 18.8 ps
     - 9.8 / 22.9 ps (with the wires)
     - 9.7 / 22.6 ps
   * - tile cells (sign-off) / flops / utilization
     - 16,876 / 1,673 / 57.1%
     - 14,019 logic, 15,574 placed / 1,329 / 57.3%
     - 14,019 logic, 15,576 placed / 1,329 / 57.3%
   * - tile die
     - 92.772 x 46.980 um, 4,358.4 um2
     - 92.772 x 42.660 um, 3,957.7 um2
     - 92.772 x 42.660 um, 3,957.7 um2
   * - top die
     - 202.284 x 513.000 um, 103,771.7 um2
     - 202.284 x 478.440 um, 96,780.8 um2
     - 202.284 x 478.440 um, 96,780.8 um2
   * - IR drop, tile / top
     - 0.42% / 1.90%
     - 0.40% / 1.88%
     - 0.40% / 1.88%
   * - top ECO hold buffers
     - 73 (28 and 45)
     - 52 and 45 at the boundary
     - 47 and 41 at the boundary
   * - top clock leaves split / worst clock pin slew in the flow, SS
     - - / -
     - 0 / 82.6 ps
     - 5 / 53.6 ps
   * - power, tile / top's own / block
     - 11.37 / 14.82 / 196.69 mW
     - 10.22 / 14.53 / 178.03 mW
     - 10.22 / 14.53 / 178.04 mW

Flat timing in runs r20 (with the wires) and r22 reads the tiles' port
nets after the top's second SPEF read (commits a03844f and 072a762); run
r20's figures with the wires come from ``make flat-timing`` on its
databases after its sign-off, run r22's from its own ``make signoff``.
R9's tile-to-top aim of 15 ps is met at SS and missed at FF (22.6 ps).

Pictures
--------

runs/r23_top_routed.png, runs/r23_top_clock_tree.png (the trunk up the
centre channel and the register trees in the south strip),
runs/r23_top_small.png and runs/r23_tile_routed.png are the final stage's
pictures of run r23.

Not run
-------

- A detailed route of trial t22, stopped as above.
