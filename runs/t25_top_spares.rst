Trial t25: spare cells in the top, global placement to global route
===================================================================

The top was taken from release 1.3's global placement to global route
with the spare stage (flow/top/spares.tcl) in between. The tile, the top's
synthesis and every stage up to global placement are those of the release
build of b08d1ed, copied with their stamps, so only the spare stage and
the stages after it ran. The synthesized netlist has 40,072 cells, 16 of
them tiles. Detailed routing was not run.

Spare plan
----------

The stage placed 43 clusters of 14 spares and two tie cells each. Every
flop of the top lies within 20 um of a cluster centre in the plan.

.. code-block:: text

   spare_clusters 43
   spare_cells 602 and 86 tie cells
   spare_area 85.3 um2 with the tie cells
   spare_share 1.50 % of 40056 cells at synthesis
   spare_kinds tie 86, flop 86, nand2 86, nor2 86, inv 86, buf 43, aoi21 43, oai21 43, xor2 43, ao22 86

.. list-table:: Spares by kind (spare check on the global-route database)
   :header-rows: 1

   * - kind
     - cells
     - area (um2)
   * - flop
     - 86
     - 31.35
   * - nand2, nor2
     - 86 each
     - 7.52 each
   * - inv
     - 86
     - 3.76
   * - ao22
     - 86
     - 11.28
   * - buf, aoi21, oai21, xor2
     - 43 each
     - 3.13, 5.02, 5.02, 6.90
   * - tie
     - 86
     - 3.76
   * - total
     - 688
     - 85.26

The clusters by unit are listed in the specification (Spare cells of the
top). The spares leak 0.67 uW at TT. With the default activity that
OpenSTA gives to nets without annotation, the tie nets add 0.075 mW of
switching that a simulated workload will not show, since those nets never
change. Either figure is small against the 190 mW limit and run r23's
178.04 mW.

Spares moved by the tree stage
------------------------------

The first pass left the spares PLACED after detailed placement. At global
route the spare check failed on one kind:

.. code-block:: text

   FAIL distance buf  worst 30.62 um (u_core_ctrl.shadow_word[51].tap_q[7]$_DFF_P_), 60 beyond 25.0 um

Comparing the spares' origins between stages showed the cause. Detailed
placement moved no spare more than 1.35 um from its place in the cluster.
The legalization of the scan and tree stages, which makes room for the
scan enable and clock buffers among the core control's mirrors, then
moved spare_corectrl3_buf_0 by 9.5 um, and the tree stage alone moved the
cover8 cluster's buffer by 6.5 um. Commit 9288493 sets every spare FIRM
once detailed placement has made it legal. In the second pass no spare
moved after that stage, and the check passed:

.. code-block:: text

   PASS distance flop   worst 20.20 um (u_meter.u_cic_in_phase.comb1[29]$_DFF_P_), 0 beyond 25.0 um
   PASS distance inv    worst 21.33 um (u_core_ctrl.shadow_word[49].tap_q[1]$_DFF_P_), 0 beyond 25.0 um
   PASS distance buf    worst 21.11 um (u_core_ctrl.shadow_word[51].tap_q[7]$_DFF_P_), 0 beyond 25.0 um
   PASS distance xor2   worst 21.11 um (u_meter.u_cic_in_phase.comb1[29]$_DFF_P_), 0 beyond 25.0 um
   SPARE CHECK PASS

The floorplan check passed on the same database, with 6,709 flops on
chains 4 and 5 and 86 spare flops off them. It failed as it should on two
copies of the scan database. With one core control flop taken out of chain
4 it gave ``FAIL chain_cover 1 functional flops on no chain:
u_core_ctrl.live_tap_q[541]``, and with a spare flop stitched into chain 4
it failed chain_4, chain_cover and spare_flops.

Figures against the release build
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release build (b08d1ed)
     - with spares
   * - cells at global route
     - 58,383
     - 59,117
   * - cell area, utilization
     - 70,416.5 um2, 73.0%
     - 70,505.4 um2, 73.1%
   * - clk setup, SS: detailed placement, tree, global route
     - +50.0, +14.0, +10.3 ps
     - +50.0, +11.3, +10.1 ps
   * - clk hold, FF, at global route
     - +12.0 ps
     - +12.0 ps
   * - axi_clk setup, SS, at global route
     - +202.1 ps
     - +205.7 ps
   * - overflow
     - 0
     - 0
   * - wire length
     - 347,712 um
     - 349,423 um
   * - demand on M2 / M3, second route
     - 86,716 / 128,889
     - 86,740 / 129,338
   * - M2 gcells with no track left, strip west / centre / east
     - 55.9 / 44.1 / 33.7%
     - 56.1 / 45.0 / 34.0%

The last two rows come from a second global route of each global-route
database in a session of its own with the flow's layer adjustments, as in
run r20. The gcell grid was read by thirds of the core's width below the
lowest tile. Run r20's west third had 56% of its M2 gcells full, as here.
Run r20's figure of 58 to 69% of the M2 tracks in use could not be
reproduced, because the query behind it is not recorded. The grid's usage
over its capacity reads 92.8, 91.1 and 87.9% on M2 for the release build
and 92.9, 91.2 and 87.9% with spares, and it counts the tracks that the
adjustment and the pins take as used.

.. figure:: t25_top_spares_gr.png

   The strip at global route, with the spares in red.

Reset path at SS
----------------

Run r23's worst setup path at sign-off, u_core_reset_sync.second_q to
u_core_ctrl.live_tap_q[268] (+23.6 ps), was read on the release build's
global-route database without spares, routed again in a session of its
own, at SS with the tile's view. It meets with +30.3 ps there, behind
the clock gates' enables (+13.5 ps).

.. code-block:: text

   Fanout   Cap  Slew  Delay   Time   Description
                51.1    5.4  580.9 ^ u_core_reset_sync.second_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     3    3.3   47.8   84.6  665.5 v u_core_reset_sync.second_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     8   21.6  105.1   70.9  736.8 v place4061/Y (BUFx2_ASAP7_75t_L)
     3    6.3   61.7   44.1  790.9 ^ _39538_/Y (NAND2x2_ASAP7_75t_SL)
    11   42.9   81.5   43.1  834.9 v _39539_/Y (INVx8_ASAP7_75t_R)
    51   63.0  112.6   54.8  916.3 v place3280/Y (BUFx6f_ASAP7_75t_L)
    86   91.2   98.3   73.2 1054.7 v place3275/Y (BUFx10_ASAP7_75t_SL)
    50   62.9  132.8  101.6 1210.3 v place3273/Y (BUFx5_ASAP7_75t_L)
     1    0.9   47.7   26.8 1278.7 ^ _40686_/Y (NOR2x1_ASAP7_75t_L)
                37.6    2.4 1341.9 ^ u_core_ctrl.live_tap_q[268]$_DFF_P_/CLK (one period later)

The path has seven gates after the synchronizer: the placement buffer on
its output, the NAND2 and INVx8 that form rst (core_rst_req and
core_rst_ack), three buffers of the reset's tree, and the NOR2 that
clears the live word. Of its 697.9 ps, 499.1 ps are cell delay and
198.8 ps wire, 187.3 ps of that on the three tree buffers' inputs and the
NOR2's. The synchronizer stands under rst_n at x = 103 um, the rst gate
at x = 96 um, and live_tap_q[268] at x = 17 um among the mirrors, so the
tree runs 90 um west along the strip. The capture clock passes the live
tap clock gate and its own tree and arrives 127.8 ps before the
synchronizer's, 107 ps net of the reconvergence credit.

The cause lies in the RTL. The core reset rst enters 1,688 gates as data
(1,233 of them NOR2, most clearing the live mirror's 960 bits through
live_next in rtl/teq_core_ctrl.sv), behind one AND of two registers, so
the flow can only build a deep tree (42 buffers and inverters here) from
the middle of the strip to its west end. The flow adds the clock skew
and the placement of the synchronizer under its pin. A registered copy of
rst beside the mirrors would take the tree off this path. Nothing was
changed.

Not checked
-----------

- Detailed routing, the ECO stage and sign-off were not run with spares,
  so DRC, the routed timing, the tie nets' routing and the signed-off
  power are open.
- The early sign-off check (lock, placement, sdc, exceptions and
  constrained) passed on this trial's detailed placement, with 0 register
  clock pins without a clock and 0 registers clocked in no mode, so the
  tied clocks of the 86 spare flops pass it. Its full timing, electrical
  and power checks were not run.
- Equivalence, the netlist benches and the scan shift simulation were not
  run with spares.
