Run r31: both levels from an empty folder, the top's ECO stage with the signal net split
=========================================================================================

Commit 825ff01 was built in a fresh clone with build/ linked to an empty
folder, in one ``make signoff SIGNOFF_TILE_ARGS=--record
SIGNOFF_TOP_ARGS=--record`` (22:03 to 23:32). That call built the tile to
its GDS and the top to its detailed route, and was stopped as the top's
ECO stage began. The clone then moved to commit e8bd03f, which changes
only flow/top/eco.tcl and the ECO stage's settings in flow/top/top.mk, and
a second ``make signoff`` with the same arguments ran from the ECO stage
on (23:37 to 01:48). Every stage before the ECO stage found its content
stamp equal and was not run again. This is two make calls, not one plain
``make signoff`` of e8bd03f. Threads as pinned in the flow (top stages 8,
top routing 14).

Result: MAKE SIGNOFF FAIL, on the project's clock spacing script alone.
All four sign-off configurations passed.

.. code-block:: text

   PASS  signoff-tile      SIGNOFF PASS teq_tile: 26 passed
   PASS  signoff-tile-1200 SIGNOFF PASS teq_tile_1200: 26 passed
   PASS  signoff-top       SIGNOFF PASS teq_top: 28 passed
   PASS  signoff-top-1200  SIGNOFF PASS teq_top_1200: 28 passed
   PASS  flat-timing       FLAT TIMING PASS at SS FF, clk 833.3 ps
   PASS  flat-timing-1125  FLAT TIMING PASS at SS FF, clk 888.8 ps
   PASS  grade-check       GRADES PASS
   FAIL  top-clock-spacing FAIL clock_spacing shape pairs of the ECO's signal nets and clock nets below the rule's spacing: 124
   PASS  lockstep          LOCKSTEP PASS

The floorplan, cell, spare, scan shift and four-state scripts of both
levels passed as well. The clone sits beside no copy of the locked limits
(../shared/lock), so the lock check of every configuration was N/A, which
is why the tile shows 26 checks passed where run r30 showed 27. The
record check was N/A in every configuration, since ``--record`` writes
runs/signoff.csv rather than comparing with it.

The slew miss and its fix
-------------------------

Sign-off of commit 825ff01 failed electrical at both top configurations,
both modes and all three corners, on the NOR2 gates that clear the live
tap mirror (worst _41497_/B: 336.2 ps SS, 344.8 ps TT, 368.3 ps FF,
against Liberty's 320 ps). In this build the net is net5343, driven by a
BUFx24 (place5433) with 93 NOR2 loads in a box of 11.9 x 14.3 um. Read by
a script of this run on the stage databases:

.. code-block:: text

   scan stage, placement estimate   driver out 73 ps   worst load 101 ps
   global route estimate            driver out 73 ps   worst load 258.8 ps
   ECO input, extracted routes      worst load 368.3 ps (the figure sign-off read)

repair_design at the global route stage, with its 30% slew margin, and
again in the ECO stage on the extracted routes, left the net as it was.
The driver is already the largest buffer and the slew grows along the
wire; the repair's source was not read, so why it added no buffer is not
known. The flow's extraction gave the same 368.3 ps as sign-off's.

The ECO stage now splits a signal net of more than ECO_SPLIT_LOADS (32)
loads whose worst load slew on the extracted routes, at SS or FF, is over
ECO_SIGNAL_SLEW (256 ps), into parts of at most 32 loads; a buffer or
inverter driver keeps the part nearest it and each other part gets a copy
of the driver, fed from its input net, so that every load keeps its depth
(flow/top/eco.tcl, signal net split). The stage reported:

.. code-block:: text

   signal_nets_split 5
   signal_net_over_slew net5343 368.3 ps over 93 loads: 3 parts, copies of BUFx24_ASAP7_75t_L
   signal_net_over_slew net5970 308.4 ps over 79 loads: 3 parts, copies of BUFx10_ASAP7_75t_L
   signal_net_over_slew net6354 271.7 ps over 52 loads: 2 parts, copies of BUFx16f_ASAP7_75t_R
   signal_net_over_slew net6287 266.5 ps over 73 loads: 3 parts, copies of BUFx24_ASAP7_75t_R
   signal_net_over_slew net6274 258.7 ps over 65 loads: 3 parts, copies of BUFx24_ASAP7_75t_R
   signal_nets_over_slew_after 1 over 256 ps, worst 266.9 ps on net6288

net6288 is the input net of one split driver, which now also feeds two
copies. Sign-off's electrical check then passed at both top
configurations:

.. code-block:: text

   slew/func/SS   0 pins over; worst eco_split_4_0/A 0.2579 ns (at most 0.32)
   slew/func/TT   0 pins over; worst eco_split_4_0/A 0.2556 ns (at most 0.32)
   slew/func/FF   0 pins over; worst eco_split_4_0/A 0.2669 ns (at most 0.32)
   slew/shift/SS  0 pins over; worst eco_split_4_0/A 0.2579 ns (at most 0.32)
   slew/shift/TT  0 pins over; worst eco_split_4_0/A 0.2556 ns (at most 0.32)
   slew/shift/FF  0 pins over; worst eco_split_4_0/A 0.2669 ns (at most 0.32)

The 1,688 gates of the mirror clear are still fed through the tree that
the placement stage's repair built; only its widest leaves are split, in
the ECO stage. The global route stage does not split a net, so a net of
this kind is routed twice.

The clock spacing miss
----------------------

The ECO router's first round left 90 violations (37 shorts), most of them
on the split nets in the mirror, where the tap mirrors' gated clocks run.
The second round took up 2,179 nets within 1 um of them and ended with 0
violations. The ECO router routes with the clock nets' spacing rules held
back on M1 and M2 (flow/top/eco_route.tcl), so the nets it routed again
beside the mirror's gated clock nets came closer than the rule's 36 nm on
M2:

.. code-block:: text

   routed by the ECO: 124 pairs on 34 nets
   detailed route, not the ECO's: 139 pairs on 42 nets, listed, not failed

Run r30 had one such pair. The sign-off deck and the routing check found
nothing at these places; the rule is the clock tree's own double spacing.
This is the one failing step of the run, and it is open.

ECO stage
---------

.. code-block:: text

   hold_buffers 50
   setup_buffers 9
   rerouted_nets 2296
   nets_changed_beyond_eco 40, 2 of them clock nets
   router_violations_by_round 90 / 0
   clock_leaf_buffers_upsized 1: clkbuf_3_7_0_clk_regs 77.6 ps to BUFx12_ASAP7_75t_L

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run r30 at 1.125 GHz
     - run r31 at 1.125 GHz
     - run r30 at 1.2 GHz
     - run r31 at 1.2 GHz
   * - tile setup SS (TT, FF)
     - +95.2 (+165.2, +204.1)
     - +97.4 (+167.4, +206.3)
     - +45.7 (+142.7, +181.6)
     - +45.4 (+144.9, +183.8)
   * - tile hold FF, TT, SS
     - +10.2, +18.7, +33.6
     - +10.1, +18.8, +33.7
     - +10.2, +18.7, +33.6
     - +10.1, +18.8, +33.7
   * - tile power, TT workload
     - 10.21 mW
     - 10.21 mW
     - 10.87 mW
     - 10.87 mW
   * - tile IR drop
     - 0.38%
     - 0.38%
     - 0.41%
     - 0.41%
   * - top setup SS (TT, FF)
     - +75.0 (+273.0, +303.2)
     - +78.7 (+275.1, +307.4)
     - +19.5 (+217.5, +247.7)
     - +23.2 (+219.6, +251.9)
   * - top hold FF, TT, SS
     - +8.1, +14.0, +15.0
     - +8.6, +15.4, +22.7
     - +8.1, +14.0, +15.0
     - +8.6, +15.4, +22.7
   * - top electrical
     - FAIL, 36 pins at FF, 339.3 ps
     - PASS, worst 266.9 ps at FF
     - FAIL, 36 pins at FF, 339.3 ps
     - PASS, worst 266.9 ps at FF
   * - block power, TT workload
     - 178.32 mW
     - 178.33 mW
     - 189.84 mW
     - 189.86 mW
   * - top IR drop
     - 1.87%
     - 1.87%
     - 2.00%
     - 2.00%
   * - flat timing, SS setup / hold
     - +75.0 / +15.0
     - +78.7 / +22.7
     - +19.5 / +15.0
     - +23.2 / +22.7
   * - flat timing, FF setup / hold
     - +326.4 / +8.1
     - +329.0 / +8.6
     - +270.9 / +8.1
     - +273.5 / +8.6
   * - north turn setup SS
     - +233.2
     - +235.2
     - +177.7
     - +179.7
   * - chain end hold SS / FF
     - +52.9 / +38.5
     - +53.1 / +38.3
     - +52.9 / +38.5
     - +53.1 / +38.3
   * - R9 skew, neighbours SS / FF
     - 2.2 / 1.7
     - 2.2 / 1.7
     - 2.2 / 1.7
     - 2.2 / 1.7
   * - R9 skew, tiles to the top SS / FF
     - 19.2 / 30.1
     - 19.0 / 29.5
     - 19.2 / 30.1
     - 19.0 / 29.5

All slacks are ps, from the sign-off reports and flat timing of each run
(build/signoff/NAME/report.json and build/make_signoff/flat-timing*.log
in the clone). The die areas are unchanged: tile 3,957.7 um2, top
96,780.8 um2. The top's clock pin slew figure is 42.2 ps (limit 60 ps).
The tile's figures differ slightly from run r30's (14,020 cells at
synthesis in both); the two tile layouts were not compared. runs/signoff.csv holds run
r31's rows of the four configurations.

Not run
-------

- ``signoff run --release`` of the four configurations, ``make handoff``
  and the metal-only ECO rehearsals, since make signoff failed.
- A build with the clock spacing miss fixed.

Pictures
--------

.. figure:: r31_top_routed.png

   The top as routed in run r31.

.. figure:: r31_tile_routed.png

   The tile as routed in run r31.
