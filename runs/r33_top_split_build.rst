Run r33: both levels from an empty folder, the signal net split in the top's global route stage
================================================================================================

Commit 72b6b07 was built in a fresh clone with build/ linked to an empty
folder, in one ``make signoff SIGNOFF_TILE_ARGS=--record
SIGNOFF_TOP_ARGS=--record`` (04:14 to 06:12). That call built the tile to
its GDS and the top to its detailed route, and was stopped as the top's
ECO stage began. The clone then moved to commit 4e373a6, whose changes
after 72b6b07 are in flow/top/eco.tcl and the ECO stage's settings in
flow/top/top.mk only, and a second ``make signoff`` with the same
arguments ran from the ECO stage on (06:14 to 07:50). Every stage before
the ECO stage found its content stamp equal and was not run again. This is
two make calls, not one plain ``make signoff`` of 4e373a6. Threads as
pinned in the flow (tile stages 4, top stages 8, top routing 14). The
clone had the locked limits beside it (../shared/lock), so the lock check
ran in every configuration.

Result: MAKE SIGNOFF PASS.

.. code-block:: text

   PASS  signoff-tile      SIGNOFF PASS teq_tile: 27 passed
   PASS  signoff-tile-1200 SIGNOFF PASS teq_tile_1200: 27 passed
   PASS  signoff-top       SIGNOFF PASS teq_top: 29 passed
   PASS  signoff-top-1200  SIGNOFF PASS teq_top_1200: 29 passed
   PASS  flat-timing       FLAT TIMING PASS at SS FF, clk 833.3 ps
   PASS  flat-timing-1125  FLAT TIMING PASS at SS FF, clk 888.8 ps
   PASS  grade-check       GRADES PASS
   PASS  tile-check-final  floorplan check: 24 passed, 0 failed
   PASS  top-check-final   floorplan checks passed
   PASS  top-clock-spacing clock spacing check passed
   PASS  cell-check        CELL CHECK PASS
   PASS  tile-spare-check  SPARE CHECK PASS
   PASS  top-spare-check   SPARE CHECK PASS
   PASS  tile-scan-sim     SCAN PASS 4 chains
   PASS  top-scan-sim
   PASS  tile-xcheck       XCHECK PASS 400 cycles after 4 reset cycles
   PASS  top-xcheck        XCHECK PASS 400 clk cycles after reset, 15 of 15 AXI accesses answered
   PASS  lockstep          LOCKSTEP PASS
   MAKE SIGNOFF PASS

Not applicable in the top configurations: frozen, antenna (the kit has no
antenna rules), rebuilt, faults, and record (``--record`` writes
runs/signoff.csv rather than comparing with it).

Global route stage: the split
-----------------------------

The stage splits a signal net of more than 32 loads whose worst load slew
on the global routes' estimate, at SS or FF, is over 180 ps, inside the
incremental route after its repair_design (flow/top/split.tcl). Its
report:

.. code-block:: text

   overflow 0
   signal_nets_split 63
   signal_net_over_slew net6330 240.1 ps over 60 loads: 2 parts, copies of BUFx24_ASAP7_75t_R
   signal_net_over_slew scan_en_buffered 225.7 ps over 52 loads: 2 parts, copies of BUFx12_ASAP7_75t_R
   signal_net_over_slew net6293 223.6 ps over 77 loads: 3 parts, copies of BUFx24_ASAP7_75t_R
   ...
   signal_net_over_slew net5343 203.9 ps over 93 loads: 3 parts, copies of BUFx24_ASAP7_75t_L
   ...
   signal_nets_over_slew_after 163 over 180 ps, worst 225.3 ps on _10792_; of more than 32 loads: 26
   setup_clk_SS wns 6.3 ps      (run r31: 7.6 ps)
   hold_clk_FF wns 12.0 ps      (run r31: 12.0 ps)

Of the 63 nets, 40 went to two parts and 19 to three as copies of their
buffer driver, and four band store write nets of 33 or 34 loads, driven
by logic, got a BUFx12f below each part. 143 nets over 180 ps had 32
loads or fewer and were left to repair_design. 26 nets of more than 32
loads were over 180 ps on the estimate after the stage's later repairs;
the stage splits only once.

The detailed route ended with 0 violations. On its extracted routes (the
flow's extraction, read by a script of this run at 230 ps) four nets were
over 230 ps:

.. code-block:: text

   net6311  268.5 ps  67 loads   (196.5 ps on the global routes after the repairs)
   _10792_  246.8 ps   6 loads
   net6274  240.5 ps  65 loads
   net5922  236.4 ps  57 loads

ECO stage
---------

The first make call stopped here. With the ECO's backstop split at 256
ps, net6311 would have been split in the ECO stage and routed with the
clock rules held back, as the five nets of run r31 were. Commit 4e373a6
sets the backstop at 288 ps, 10% below Liberty's 320 ps, since the
stage's extraction gives sign-off's figure for a net that it leaves alone
(368.3 ps at FF on both in run r31). Commit b4a3bb9 routes again a net
whose wire a repair took off with its terminals unchanged (see trial t32
below). The stage reported:

.. code-block:: text

   hold_buffers 75
   boundary_hold_buffers 45 on 124 registers at 17 ps hold uncertainty
   setup_buffers 0
   rerouted_nets 169
   nets_unwired_by_repair 0
   nets_changed_beyond_eco 2, 0 of them clock nets
   router_violations_by_round 0
   clock_leaf_buffers_upsized 1: clkbuf_3_7_0_clk_regs 72.3 ps to BUFx12_ASAP7_75t_L
   signal_nets_split 0
   signal_nets_over_slew_after 0 over 288 ps

The clock spacing script on the final database:

.. code-block:: text

   routed by the ECO: 0 pairs on 0 nets
   detailed route, not the ECO's: 164 pairs on 54 nets, listed, not failed
   clock spacing check passed

Run r31 had 124 pairs on 34 ECO nets, and 139 pairs on 42 nets of the
detailed route, which the script lists and does not fail.

Sign-off's electrical check, both modes:

.. code-block:: text

   teq_top       slew/func/SS  0 pins over; worst gr_split_45_1/A 0.2582 ns (at most 0.32)
   teq_top       slew/func/TT  0 pins over; worst gr_split_45_1/A 0.2581 ns (at most 0.32)
   teq_top       slew/func/FF  0 pins over; worst gr_split_45_1/A 0.2685 ns (at most 0.32)
   teq_tile      slew/func/SS  0 pins over; worst _17281_/A1 0.2856 ns (at most 0.32)
   teq_tile      slew/func/TT  0 pins over; worst _17281_/A1 0.2910 ns (at most 0.32)
   teq_tile      slew/func/FF  0 pins over; worst _17281_/A1 0.3103 ns (at most 0.32)

The top's worst pin is the input of a driver copy that the split added,
on the driver's input net, which now also feeds the copies (net6311 of
the script above). The tile's worst, 310.3 ps at FF, is 9.7 ps under the
limit; in run r31 the same pin read 288.4 ps.

Repeatability
-------------

The tile's stages up to its tree stage gave the same reports as run r31's;
its global route did not (wire length 83,633 um against 83,636 um), and
its final stage read setup +45.7 ps at SS against +45.4 ps. The top's
tile views and the top's tree stage (60,268 cells against 60,269)
followed from it. Both runs ran
the tile's stages at 4 threads. Why the tile's global route differs
between two runs of the same inputs was not looked into.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run r31 at 1.125 GHz
     - run r33 at 1.125 GHz
     - run r31 at 1.2 GHz
     - run r33 at 1.2 GHz
   * - tile setup SS (TT, FF)
     - +97.4 (+167.4, +206.3)
     - +95.2 (+165.2, +204.1)
     - +45.4 (+144.9, +183.8)
     - +45.7 (+142.7, +181.6)
   * - tile hold FF, TT, SS
     - +10.1, +18.8, +33.7
     - +10.2, +18.7, +33.6
     - +10.1, +18.8, +33.7
     - +10.2, +18.7, +33.6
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
     - +78.7 (+275.1, +307.4)
     - +76.8 (+276.2, +305.8)
     - +23.2 (+219.6, +251.9)
     - +21.3 (+220.7, +250.3)
   * - top hold FF, TT, SS
     - +8.6, +15.4, +22.7
     - +8.1, +14.9, +15.9
     - +8.6, +15.4, +22.7
     - +8.1, +14.9, +15.9
   * - top electrical, worst slew
     - 266.9 ps at FF
     - 268.5 ps at FF
     - 266.9 ps at FF
     - 268.5 ps at FF
   * - block power, TT workload
     - 178.33 mW
     - 178.33 mW
     - 189.86 mW
     - 189.86 mW
   * - top IR drop
     - 1.87%
     - 1.87%
     - 2.00%
     - 2.00%
   * - flat timing, SS setup / hold
     - +78.7 / +22.7
     - +76.8 / +15.9
     - +23.2 / +22.7
     - +21.3 / +15.9
   * - flat timing, FF setup / hold
     - +329.0 / +8.6
     - +327.9 / +8.1
     - +273.5 / +8.6
     - +272.4 / +8.1
   * - north turn setup SS
     - +235.2
     - +233.2
     - +179.7
     - +177.7
   * - chain end hold SS / FF
     - +53.1 / +38.3
     - +51.5 / +38.6
     - +53.1 / +38.3
     - +51.5 / +38.6
   * - clock skew, neighbours SS / FF
     - 2.2 / 1.7 ps
     - 2.2 / 1.7 ps
     - 2.2 / 1.7 ps
     - 2.2 / 1.7 ps
   * - clock skew, tiles to the top SS / FF (15 ps aim)
     - 19.0 / 29.5 ps
     - 16.2 / 28.6 ps
     - 19.0 / 29.5 ps
     - 16.2 / 28.6 ps

Top setup at TT and FF in this table is sign-off's func mode figure. The
SLVT share at 1.2 GHz (``make vt-tables`` on this run's sign-off power
reports): top 853 of 50,144 kit cells (1.70%), 7.55 uW at TT, 6.81 uW over
their LVT twins; tile 0 SLVT cells. Utilization without fill: tile 58.2%,
top 73.3%.

Trial t32, ECO stage
--------------------

Before this run, the ECO stage of commit 72b6b07 was run by hand on trial
t32's detailed routes (run r31's tree stage with the global route stage's
split). It split nothing, and stopped at its wire check: ``1 nets outside
the ECO lost their routed wire before detailed route: _01387_``. A copy of
the stage that printed a digest of that net's wire after each step showed
the wire unchanged up to setup repair and gone after hold repair, with the
net's four terminals the same throughout. Commit b4a3bb9 routes such a
net again and lists it (nets_unwired_by_repair; 0 in this run). The trial
of b4a3bb9 on t32's routes passed the wire check and was killed for want
of memory in its router's second round, while this run's detailed route
shared the machine; it gave no result beyond that.

Pictures
--------

runs/r33_top_routed.png and runs/r33_tile_routed.png are the final
stages' pictures of this run.

Not run
-------

The release runs (``--release``) of the four configurations, ``make
handoff`` and the metal-only ECO rehearsals were not run on this build.
