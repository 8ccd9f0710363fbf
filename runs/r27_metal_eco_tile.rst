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
  two flops on the tile's spare mix.
- The probes' bench cases were not run on the ECO netlist here.
- The new flop is on no scan chain, since the spare flop's scan pins stay
  tied.
