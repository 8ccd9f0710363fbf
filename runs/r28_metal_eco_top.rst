Run r28: metal-only ECO of the top probe
========================================

The run puts the top probe through the metal-only ECO stage (doc/metal_eco.rst)
on run r26's final top, the top of release 1.4. Its strip holds 43 spare
clusters of 14 cells (602 spares: two each of SDFHx1, NAND2x1, NOR2x1, INVx1
and AO22x1, and one each of BUFx2, AOI21x1, OAI21x1 and XOR2x2 per cluster,
inputs on the cluster's TIELO net). The change is eco/probe_top.patch, which
adds EVENTS bit 8 (OUTPUT_SATURATED):

.. code-block:: sh

   make top-eco ECO_PATCH=eco/probe_top.patch TOP_ECO_BASE=<run r26 build>/teq_top \
     TOP_ECO_TILE_GDS=<run r26 build>/teq_tile/final.gds
   signoff run signoff/teq_top_eco.toml -D base=<run r26 build>/teq_top \
     -D tile=<run r26 build>/teq_tile --out build/signoff/teq_top_eco \
     --only frozen,equiv,routing,antenna,drc,lvs,parasitics,slack,electrical
   make top-eco-bench ECO_BENCH_PATCH=eco/probe_top_tb.patch TOP_ECO_BASE=<run r26 build>/teq_top

TOP_ECO_TILE_GDS was given by hand here. It is now the default for another
build's base. The top's router ran at 14 threads once run r26's own ECO
router had ended, with no other top router on the machine.

Cone search and mapping
-----------------------

The cone search took about 70 s and found the three endpoints of run r27's
trial on the synthesized netlists:

.. code-block:: text

   endpoints proved by z3: 1286, undecided within 10 s: 4 ['flop:u_meter.u_mixer_in_phase.carry_q[10]$_DFF_P_/D', ...]
   changed endpoints: 3
     flop:u_axi_regs.rdata_q[8]$_DFF_P_/D
     flop:u_chain_end.saturated_clear_q$_DFF_P_/D
     flop:u_chain_end.saturated_q$_DFF_P_/D
   new flops: 2 ['u_chain_end.saturated_clear_q$_DFF_P_', 'u_chain_end.saturated_q$_DFF_P_']
   gates of the new netlist in the changed cones: 16
   inputs from base nets: 48

The four undecided endpoints (carry_q[10], carry_q[11], sum_q[9] and
sum_q[10] of the in-phase mixer) were taken as unchanged, and sign-off's
equivalence check later proved the whole netlist. ABC mapped the changed
logic to 49 gates (17 NOR2, 12 INV, 11 NAND2, 5 AOI21 and 4 OAI21), as in
the trial, and the stage gave them and the two flops 51 spares in 17
clusters. No spare is farther than 15.4 um from its target.

.. list-table::
   :header-rows: 1

   * - cluster
     - spares used
   * - fit4
     - 2 flops, 2 NOR2, 2 NAND2, 2 INV, 1 AOI21
   * - synth2
     - 2 NAND2, 2 NOR2, 2 INV, 1 OAI21
   * - fit1
     - 2 NOR2, 2 INV, 1 NAND2, 1 AOI21
   * - meter6
     - 2 INV, 1 NAND2, 1 NOR2, 1 OAI21
   * - corectrl5
     - 2 NOR2, 1 NAND2, 1 AOI21
   * - synth1
     - 2 NOR2, 1 INV
   * - axiregs1
     - 1 OAI21, 1 INV
   * - chainend3
     - 2 NAND2
   * - corectrl4
     - 2 NOR2
   * - meter1
     - 1 NOR2, 1 NAND2
   * - synth3
     - 1 NAND2, 1 AOI21
   * - update2
     - 1 INV, 1 AOI21
   * - bandstore3
     - 1 NOR2
   * - cover4
     - 1 OAI21
   * - cover7
     - 1 NOR2
   * - meter4
     - 1 INV
   * - update4
     - 1 NOR2

The new flops took spare_fit4_flop_0 (saturated_clear_q, on
clknet_leaf_27_clk_regs) and spare_fit4_flop_1 (saturated_q, on
clknet_leaf_28_clk_regs), the leaves of the nearest fit divider flops.
Only two spares came from a chain-end cluster. The rest came from the
clusters of the fit engine, the synthesizer, the meter, the core control,
the band store, the update unit and the AXI registers, and from two cover
clusters.

Routing
-------

The stage rerouted 116 nets: the 51 new nets, 46 base nets that the new
gates read or that lost a load, the 17 tie nets that the spares left and
the two clock leaves of the new flops. The router took them in one round.
Its passes read the whole die, as on run r13, and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 759.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:34:59, elapsed time = 00:38:47, memory = 20589.55 (MB), peak = 23648.52 (MB)
   round 1: 0 violations, 0 shorts, 0 access retries, 0 nets taken up
   nets_changed_beyond_eco 3: _03883_ _14319_ _16894_

While clearing its first pass the router also rewired three base nets that
the ECO did not touch. The stage reports them and goes on. Sign-off's frozen
check counts 122 nets with changed wires, as it counted 31 against the
stage's 15 on the tile (run r27). The stage took 2,745 s,
of which 39 minutes were the router's, and the final step 111 s. The make
call took 48 min 17 s. It reused the synthesis of the patched RTL, which had
run in the same folder before (about 4 min).

Slack
-----

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - base
     - after the ECO
   * - setup, SS
     - +22.2
     - +19.3
   * - hold, SS
     - +18.2
     - +18.1
   * - setup, FF
     - +267.8
     - +266.1
   * - hold, FF
     - +8.1
     - +7.2

The worst endpoints are the base's own and none is on a changed path. At
SS setup it is u_core_ctrl.live_tap_q[481], 2.8 ps later than in the base,
and at FF hold it is the scan input of u_meter.u_windows.bank[179], whose
required time is 1.1 ps later. Both are on gated leaves without a new sink.
We did not trace which new load or rewired neighbour moves them. The new
read leg of rdata_q[8] has +205.7 ps at SS.

Sign-off
--------

Sign-off passed every check that it was asked for. Frozen counts 0 cells
added, removed, resized or moved and 122 nets with changed wires. Equiv
compares the final netlist with the patched RTL's netlist, and drc ran on
202 of the die's 1,008 windows:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 111 s
   PASS  frozen       4 of 4 items passed, 187 s
   PASS  electrical   13 of 13 items passed, 187 s
   PASS  parasitics   3 of 3 items passed, 191 s
   PASS  slack        30 of 30 items passed, 193 s
   PASS  lvs          7 of 7 items passed, 473 s
   PASS  routing      6 of 6 items passed, 757 s
   PASS  drc          3 of 3 items passed, 1682 s
   N/A   antenna      the kit has no antenna rules
   figures: wire_length_um=2.6943e+05 period_ns=0.8888 setup_slack_ns=0.019339 hold_slack_ns=0.007233
   SIGNOFF PARTIAL teq_top_eco (not signed off): 8 passed; not applicable: antenna; not run: ...

Probe case on the netlist
-------------------------

The bench case output_saturated (eco/probe_top_tb.patch) ran on the ECO's
final netlist through ``make top-eco-bench`` (Metal-only ECO, Bench case on
the netlist), with run r26's final tile netlist under the top as a
hierarchical block and zero-delay cell models from the SS Liberty files.
The build took about 3 minutes, and the run 5 s. It passed:

.. code-block:: text

   run output_saturated, clk 0.8888 ns, axi_clk 1.7776 ns, seed 1
   single group: 1 lanes clamped in valid groups, 0 in invalid groups, 0 at 8191 or -8192 unclamped
   large set: 69 lanes clamped in valid groups, 0 in invalid groups, 0 at 8191 or -8192 unclamped
   OUTPUT_SATURATED reads 1 after an AXI reset
   output_saturated: 4961 groups checked, 5272 cycles, 0 errors
   BENCH PASS
   NETLIST BENCH PASS build/eco_top/final.v: output_saturated

On run r26's own final netlist the same case fails at every read of
EVENTS that expects bit 8:

.. code-block:: text

   ERROR cycle 2077 EVENTS after a single clamped group (0x010) reads 0x00000004, expected 0x00000104 under mask 0xffffffff
   ERROR cycle 5138 EVENTS before the AXI reset (0x010) reads 0x00000000, expected 0x00000100 under mask 0xffffffff
   BENCH FAIL 7 errors
   NETLIST BENCH FAIL <run r26 build>/teq_top/final.v: output_saturated

Before the layout existed, the case had passed on the patched RTL's
synthesized netlist and failed with the same seven errors on run r26's
synthesized netlist.

Target name
-----------

The first dry run of ``make top-eco`` with run r26 as the base also asked
for build/teq_top/9_4_eco.odb, the output of the top's own ECO stage, and
would have built the whole top in this clone. The top's Makefile named that
stage top-eco as well, and make merged the two targets. The top's alias is
now top-timing-eco, so top-eco is the metal-only ECO alone. No database
of the release is built differently.

What was not run
----------------

- Sign-off ran only the nine checks above. Gatesim, rtl, crossings, clocks,
  IR drop, power, the flat timing of both levels and the project's own
  scan and four-state checks were not run on the ECO.
- The new flops are on no scan chain, since the spare flops' scan pins
  stay tied.
- The bench case ran from one random start (seed 1) without delays, and
  the release's other top runs were not run on the ECO's netlist.
- The ECO's AXI path reads saturated_q, a clk flop, without a synchronizer,
  because the clocks come from one divider. Only the slack check covers
  that path here.
