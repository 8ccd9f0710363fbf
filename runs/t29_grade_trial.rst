Trial t29: both levels at 1.2 GHz, to global route
====================================================

The trial asks where the 1.2 GHz grade (clk 833.3 ps, axi_clk 1666.6 ps)
binds before any change is made for it. It has three parts:

- run r26's routed layouts (release 1.4, built for 888.8 ps) timed by
  ``signoff run signoff/teq_top_1200.toml --only timing`` and its tile
  twin;
- the tile and the top of release 1.4's RTL through the flow to global
  route with the 1.2 GHz constraints (commit a82d5db, ``SPEED_GRADE=1200``);
- the top with the mirror reset change (review finding F6) to global route,
  first as commit b3e8268 built it and then with the two fixes that this
  trial found in it.

Each class's worst setup slack and its count of failing endpoints come
from ``make tile-path-classes`` and ``make top-path-classes`` (at SS, with
the parasitics of the global routes, every setup endpoint read). A class is
the reset cone when the path starts at a reset synchronizer or at the
acknowledge registers, and otherwise the unit of its endpoint.

Run r26's layout at 833.3 ps
----------------------------

The tile passes with +35.3 ps (``setup_slack_ns=0.035328``). The top misses
by 33.3 ps on 98 of 16,615 endpoints (1.612 ns in all):

.. code-block:: text

   fail setup/func/SS: -0.033339 ns (at least 0), u_axi_regs.core_rst_ack_q$_DFF_P_/QN
     to u_core_ctrl.live_tap_q[481]$_DFF_P_/D; 98 of 16615 endpoints miss, by 1.612 ns in all

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - failing
     - worst path
   * - reset cone
     - -33.3
     - 74
     - u_axi_regs.core_rst_ack_q to u_core_ctrl.live_tap_q[481]
   * - meter
     - -19.9
     - 24
     - u_meter.sample_delay_q[5] to u_meter.u_mixer_quadrature.sum_q[16]
   * - chain end
     - +18.1
     - 0
     - u_chain_end.end_q[71] to u_chain_end.round_q[31]
   * - synthesizer
     - +25.6
     - 0
     - u_update.u_synth.phase_q[8] to u_update.u_synth.cosine_q[7]
   * - band store
     - +36.8
     - 0
     - u_update.u_synth.state_q[2] to a band clock gate's enable
   * - rest of the update unit
     - +42.5
     - 0
     - u_update.u_multiplier.previous_q to high_q[19]

The reset path leaves core_rst_ack_q at x = 103 um with a clock arrival of
483 ps and crosses the strip through three placement buffers (72, 160 and
163 ps) to the live mirror's NOR2 at x = 17 um. The meter path is the
quadrature mixer's adder tree, 17 gates after the sample register and a
BUFx2 of 81 ps. Run r26 was repaired to 888.8 ps only, so the meter class
was left for the flow's repair at the new period to decide.

Tile at 833.3 ps
----------------

The tile (release 1.4's RTL, which this release does not change) reached
+5.6 ps at global route and +45.4 ps at SS after routing (hold +10.1 ps FF,
utilization 58.2%, SLVT 0%), against +49.7 and +90.8 ps for run r26 at
888.8 ps. Classes at global route:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - failing
     - worst path
   * - sum adder
     - +5.6
     - 0
     - phase[3].u_sum_stage.phase_carry_q[2] to out_sum_q[119]
   * - Booth rows and their compressor trees
     - +42.5
     - 0
     - u_tap_bank.active_neg_q[4] to phase[0].group[0].u_mul.product_sum_q[11]
   * - ports
     - +66.9
     - 0
     - rst_q to out_rst
   * - phase compressor trees
     - +237.9
     - 0
     - rst_q to phase[2].u_sum_stage.phase_sum_q[20]
   * - swap path and tap bank
     - +334.4
     - 0
     - rst_q to u_tap_bank.active_one_q[8]

The Booth rows and the compressor tree behind them end in one register
(product_sum_q and product_carry_q), so their paths are one class. The
sum adder's worst path gains at detailed routing, as every run since r07
has shown, and nothing in the tile was changed.

Top at 833.3 ps
---------------

.. list-table::
   :header-rows: 1

   * - class
     - release 1.4 RTL
     - mirror reset, merged register
     - mirror reset, both registers
     - copy moved to the mirror
   * - reset cone
     - -1.5 (1 failing)
     - +21.0
     - +28.5
     - +20.2
   * - meter
     - +7.7
     - +8.9
     - +8.7
     - +7.6
   * - synthesizer
     - +13.7
     - +14.2
     - +11.9
     - +12.1
   * - chain end
     - +10.5
     - +14.8
     - +13.2
     - +14.6
   * - fit engine
     - +19.7
     - +14.7
     - +23.8
     - +38.8
   * - rest of the update unit
     - +24.2
     - +11.4
     - +21.9
     - +22.4
   * - core control
     - +22.0
     - +54.7
     - +29.5
     - +15.5
   * - band store
     - +60.7
     - +574.0
     - +60.2
     - +551.2
   * - AXI registers (axi_clk)
     - +128.6
     - +160.0
     - +135.4
     - +150.3
   * - ports
     - +119.0
     - +136.4
     - +123.7
     - +124.4
   * - chain start
     - +368.0
     - +275.2
     - +265.4
     - +250.1
   * - tile hops (flat)
     - +278.7
     - +268.4
     - +278.7
     - +278.7
   * - setup at SS, clk
     - -1.5
     - +8.9
     - +8.7
     - +7.6
   * - hold at FF, clk
     - +12.0
     - +12.0
     - +12.0
     - +12.0

All figures are ps at global route. On release 1.4's RTL the worst path is
the core reset into the shadow mirror:

.. code-block:: text

   u_core_ctrl.shadow_word[22].tap_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1208.2 1209.6   -1.5 (VIOLATED)
   u_core_ctrl.shadow_word[22].tap_q[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1213.6 1207.7    5.8 (MET)
   u_meter.u_mixer_quadrature.sum_q[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1271.1 1263.4    7.7 (MET)

The flow's repair at 833.3 ps took the meter from -19.9 ps (run r26's
layout) to +7.7 ps with 1.0% SLVT, so the meter needs no change in the RTL.
The reset cone is the only class that fails, and its cause is the one that
run r26's record gives: one reset net is data to both tap mirrors at the
far end of the strip from its registers.

The mirror reset change (commit b3e8268) forms the mirrors' clear from
core_rst_req and a copy of core_rst_ack_q in the core control. Two faults
of it were found here:

- Synthesis kept only the copy. Its keep attribute made opt_merge fold
  core_rst_ack_q into it, so one register at x = 78 um served both resets
  and the netlist had no flop of core_rst_ack_q's name, which the rtl check
  would fail. Synthesis now keeps both (flow/top/synth.tcl, equal
  registers).
- With both kept, the placer set the copy beside core_rst_seen_q, the other
  register of its input, at x = 70.8 um, 42 um east of the live mirror
  (x = 0.4 to 28.7 um). The mirrors' clear had +193.2 ps, and the reset
  cone's worst path moved to core_rst_ack_q into the synthesizer (+28.5
  ps). Global placement now moves the copy to the live mirror's centre
  (commit 6ec5fc8, last column). It then stands at x = 14.6 um, inside the
  mirror's span. Its clear paths have +116.8 ps: the scan step links it
  into the AXI registers' chain, and the buffer on that link now sits
  ahead of the clear's OR2.

The synchronizer's first stage stays under rst_n (x = 101.4 um), since the
flow places every pin register at its pin, and its second stage sat at
x = 98.1 um. core_rst_req thus runs the length of the strip to the mirrors'
clear gate. Its worst setup path in the last column ends at a band clock gate's
enable with +65.3 ps, and its worst axi_clk path, into irq_q, has +230.5 ps:

.. code-block:: text

   u_band_store.band[5].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1198.82 1133.52   65.29 (MET)
   u_axi_regs.irq_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 2099.60 1869.06  230.54 (MET)

Decisions
---------

- The tile is built unchanged, to the 1.2 GHz constraints.
- The top takes the mirror reset change with both fixes. No class other
  than the reset cone failed, so no logic depth is changed in the RTL.
- The gated mirror's clock was not changed: with the clear formed from the
  copy its paths have more than 110 ps to spare.
- The meter (+7.6 ps) and the synthesizer (+12.1 ps) are the top's worst
  classes at global route. Both met, so their logic was not changed.
- SLVT is left to the flow's repair (1.5% of the top's cells here).
- Run r30, the release build, starts from commit 6ec5fc8, whose stage
  inputs are those of the last column.

Not checked
-----------

- Hold was read from the flow's own figures only.
- The trial's netlists were not simulated.
