Run r27: metal-only ECO of the tile probe
=========================================

The run rehearses the metal-only ECO stage (doc/metal_eco.rst) on the tile.
The base is run r24's final tile database, which is byte for byte run
r26's, the tile of release 1.4 (sha256 947ccef6b1d9...), with 24 spare
clusters of 13 cells each (312 spares: one SDFHx1 flop, two NOR2x1, two
INVx1 and one each of NAND2x1, BUFx2, AOI21x1, OAI21x1, XOR2x2 and AO22x1
per cluster, inputs on the cluster's TIELO net). The change is
eco/probe_tile.patch, which drops a tap write that arrives in the cycle
after a swap strobe:

.. code-block:: sh

   make tile-eco ECO_PATCH=eco/probe_tile.patch TILE_ECO_BASE=<spare tile build>
   signoff run signoff/teq_tile_eco.toml -D base=<spare tile build> \
     --out build/signoff/teq_tile_eco \
     --only frozen,equiv,routing,antenna,drc,lvs,parasitics,slack,electrical

Result
------

The cone search found two changed endpoints, the new flop swap_delay_q and
the D pin of u_ctrl_pipe.ctrl_valid_q[0]. ABC mapped their three gates of
the resynthesized netlist onto five spare gates:

.. list-table::
   :header-rows: 1

   * - gate
     - spare
     - distance to its target
   * - NAND2x1 (valid and not reset)
     - spare_c6r2_nand2_0
     - 8.4 um
   * - INVx1 (in_swap)
     - spare_c6r0_inv_1
     - 5.1 um
   * - NOR2x1 (swap_delay_q's D)
     - spare_c6r0_nor2_0
     - 7.0 um
   * - NOR2x1 (ctrl_valid_q[0]'s D)
     - spare_c6r1_nor2_1
     - 5.3 um
   * - INVx1 (swap_delay_q's output)
     - spare_c6r1_inv_1
     - 1.3 um
   * - flop swap_delay_q
     - spare_c6r1_flop_0, on clknet_leaf_35_clk_regs
     - 1.5 um

The stage rerouted 15 nets: the six new nets, the four base nets that the
spares read, ctrl_valid_q[0]'s old D net, the clock leaf and the three tie
nets that the spares left. The router ended its first round with 0
violations and changed no other net. The stage took 424 s, most of it in
the router's process, whose pin access covers the whole tile, and the final
step 20 s.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - base
     - after the ECO
   * - setup, SS
     - +90.8
     - +90.4
   * - hold, SS
     - +32.5
     - +32.5
   * - setup, FF
     - +206.9
     - +205.3
   * - hold, FF
     - +9.9
     - +9.9

Sign-off passed every check that it was asked for: frozen (0 cells added,
removed, resized or moved; 31 nets with changed wires by its count), equiv
against the patched RTL's netlist, routing (0 violations), drc (0), lvs,
parasitics, slack (+90.4 ps setup at SS, +9.9 ps hold at FF) and electrical.
Antenna is not applicable in ASAP7.

Hold on the port nets
---------------------

The first complete run met setup but missed hold at the new flop:

.. code-block:: text

   spare_c7r0_flop_0/D (SDFHx1_ASAP7_75t_L)  197.8  178.4  -19.5 (VIOLATED)
   u_ctrl_pipe.ctrl_valid_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  117.4  116.8   -0.6 (VIOLATED)

The flop's D came from in_rst through one NOR2, and the cone search had
joined the spare to the port's own net, ahead of the port buffer and of the
hold buffers that the tile's repair had put before rst_q (-15.7 ps at FF on
that path alone). Of several base nets with the same function, the search
now takes the one behind the most buffers. The next run joined the same
gates to the buffered nets and kept the base's hold slack at both corners.

Rare functions
--------------

On the top probe the first cone search, with random signatures alone,
found only saturated_q. It took saturated_clear, a write of one bit at one
address, for a constant 0, and it missed the new read leg of rdata_q[8],
which differs only when EVENTS is read. Both differ from the base in too
few of the random patterns. An endpoint whose signature agrees but whose
cone structure differs now goes to z3 when its cone holds a rare net (one
value in fewer than 1 of 64 patterns), and a net is matched to a base net
only by equal structure or a z3 proof. Sent to z3 without that condition,
one batch of the top's arithmetic cones ran for over ten minutes. With it,
the search takes 62 s on the top's netlists and finds all three endpoints.

Rerun on release 1.4's tile
---------------------------

The stage then ran on run r26's own final tile, the release database itself,
in place of its copy from run r24:

.. code-block:: sh

   make tile-eco ECO_PATCH=eco/probe_tile.patch TILE_ECO_BASE=<run r26 build>/teq_tile
   signoff run signoff/teq_tile_eco.toml -D base=<run r26 build>/teq_tile \
     --out build/signoff/teq_tile_eco \
     --only frozen,equiv,routing,antenna,drc,lvs,parasitics,slack,electrical

It gave the same six spares, 15 rerouted nets and 0 router violations after
the first round. Its final.v, final.def, eco_mapped.v and eco_edits.tcl are
byte for byte those of the run above, and the slack before and after is the
same to 0.1 ps. The stage took 451 s and the final step 21 s. The whole make
call, with synthesis of the patched RTL and the GDS, took 9 min 4 s at 4
threads while the top's detailed route of run r26 ran at 14.

.. code-block:: text

   spares_used 6: spare_c6r2_nand2_0, spare_c6r0_inv_1, spare_c6r0_nor2_0, spare_c6r1_nor2_1, spare_c6r1_inv_1, spare_c6r1_flop_0
   rerouted_nets 15
   nets_changed_beyond_eco 0:
   router_violations_by_round 0
   run_time 451 s

Sign-off passed the same checks, with frozen counting 31 nets rerouted and
0 cells added, removed, resized or moved:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 32 s
   PASS  equiv        5 of 5 items passed, 33 s
   PASS  routing      5 of 5 items passed, 80 s
   PASS  drc          3 of 3 items passed, 198 s
   PASS  lvs          7 of 7 items passed, 56 s
   PASS  parasitics   3 of 3 items passed, 30 s
   PASS  slack        30 of 30 items passed, 31 s
   PASS  electrical   13 of 13 items passed, 31 s
   N/A   antenna      the kit has no antenna rules
   figures: wire_length_um=61447 period_ns=0.8888 setup_slack_ns=0.090413 hold_slack_ns=0.0099
   SIGNOFF PARTIAL teq_tile_eco (not signed off): 8 passed; not applicable: antenna; not run: ...

Probe case on the netlist
-------------------------

The probe's bench case write_after_swap (eco/probe_tile_tb.patch) ran on the
ECO's final netlist, and once on release 1.4's own tile netlist, through
``make tile-eco-bench`` (Metal-only ECO, Bench case on the netlist). The
bench patch goes to a copy in build/eco_tile/bench/, and the cells are
zero-delay models built from the SS Liberty files, as in the tile's netlist
bench:

.. code-block:: sh

   make tile-eco-bench ECO_BENCH_PATCH=eco/probe_tile_tb.patch
   make tile-eco-bench ECO_BENCH_PATCH=eco/probe_tile_tb.patch \
     TILE_ECO_BENCH_NETLIST=<run r26 build>/teq_tile/final.v TILE_ECO_BENCH_WORK=build/eco_tile/bench_base

The ECO's netlist passed:

.. code-block:: text

   case write_after_swap, 400 cycles at 0.8888 ns
   checked 398 of 400 cycles, 0 mismatches, 0 assertion failures
   BENCH PASS
   NETLIST BENCH PASS build/eco_tile/final.v: write_after_swap, 398 cycles checked

The base netlist passed the first write after a swap on to the next tile
and wrote it into its shadow bank, so the sums after the following swap
differ as well:

.. code-block:: text

   MISMATCH cycle 41 out_tap_valid expected 0 got 1
   ASSERTION cycle 41 write in the cycle after a swap was passed on
   MISMATCH cycle 56 out_sum phase 0 expected 8322deb got 84bf938
   checked 398 of 400 cycles, 1250 mismatches, 19 assertion failures
   BENCH FAIL
   NETLIST BENCH FAIL <run r26 build>/teq_tile/final.v: write_after_swap

The release cases expect the unchanged tile. On the ECO's netlist
swap_write_order, random_tile0, reset_mid_traffic, foreign_writes and
valid_gaps fail on out_tap_valid and on the sums after dropped writes (2 to
1,098 mismatches each), with no assertion failure.

What was not run
----------------

- The base came from a build with spare cells that this branch does not
  build itself.
- The first run judged by sign-off used a cone search that still sent 845
  endpoints to z3 (all proved), before the rare-net condition. The stage
  run again with the rare-net condition (48 endpoints to z3) chose the same
  spares and nets, gave the same slack and passed the same checks, and the
  figures above are that run's.
- The top ECO was not run, since no routed top with spare cells existed.
  Its cone search ran on the top's synthesized netlists, and its changed
  logic mapped to 49 gates (17 NOR2, 12 INV, 11 NAND2, 5 AOI21, 4 OAI21) and
  two flops on the tile's spare mix. Run r28 puts it on release 1.4's top.
- The tile case ran from one random start (seed 1) without delays.
  Sign-off's gatesim, which also starts from all ones, was not run on
  the ECO.
- The new flop is on no scan chain, since the spare flop's scan pins stay
  tied.
