Run 10: the top rebuilt on two meter changes, to GDS
====================================================

Run r08 missed clk setup at SS in the power meter's mixers. Before rebuilding
we read the failing paths again on run r09's global routes (the database
read in OpenSTA with global-route parasitics, one endpoint traced):

.. code-block:: text

   Startpoint: u_meter.u_nco.cos_negative[1]$_DFF_P_
     4    5.1   63.6   89.1  669.6 v u_meter.u_nco.cos_negative[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    24   32.3   45.3   50.0  719.6 v place9302/Y (BUFx10_ASAP7_75t_L)
     6    7.1   69.1   70.7  790.3 ^ _62224_/Y (NAND3x2_ASAP7_75t_L)
    20   23.6   56.1   48.2  838.5 ^ place8452/Y (BUFx6f_ASAP7_75t_L)
   ...
                             -37.7   slack (VIOLATED)

The paths start at the oscillator's registers (magnitude and sign of each
lane's cosine or sine), spend 170 ps in Booth recoding and its fanout of 20 or
more, and only then enter the 28-row compression. The oscillator's table
lookup had room, so the recoding moved ahead of its registers: the
oscillator now registers one, two and flip for each of the six digits, and
each mixer row starts from a register. The change is a retiming with no
change of cycle behaviour, so the register stage that run r08 proposed, with
its new latency through the meter, was not needed.

The first synthesis on that change (commit ea33a49) moved the worst path to
the log converter: -28.2 ps after scan insertion, from the results step
counter through the 48-bit input select (a fanout of 48) into the leading-one
search. The converter now searches the window sum and the band power apart
and selects the 12-bit result after (commit e048094). That build was stopped
in its clock-tree stage and restarted on the second change.

Stages
------

``make top-gds`` from commit e048094 (3dccb80 from global routing on), on
the views of the tile of run r07.

.. list-table::
   :header-rows: 1

   * - stage
     - clk setup SS (ps)
     - hold FF (ps)
     - other
   * - synthesis
     - -
     - -
     - 39,691 cells (42,330 in r08), 5,505.1 um2 of the top's own logic, 6,689 flops, 150 clock gates
   * - floorplan
     - -
     - -
     - die 202.284 x 513.000 um, south strip 55.1 um (58.6 in r08), channels 10.0 um, north turn 11.5 um, centre 10.2 um
   * - detailed placement (ideal clock)
     - +43.8 (-25.1 in r08)
     - +4.0 (SS)
     - strip utilization 52.3%
   * - scan
     - +3.3 (-42.9 in r08)
     - +7.2 (SS)
     - chain 4: 6,415 clk flops (14.1 mm), chain 5: 274 axi_clk flops
   * - clock tree and repair (10 ps setup margin)
     - +18.1
     - +10.7
     - 59,140 instances, neighbour tile skew 0.1 ps
   * - global route, before repair
     - -23.4 (TNS -102.1)
     - -
     - 45 endpoints: a CIC integrator and the mixers
   * - global route, setup and hold repair
     - +9.7
     - +12.0
     - overflow 0, 366.0 mm of wire (414.5 in r08), SLVT 0.3%

Setup repair on the global routes
---------------------------------

The first global route of this run repaired hold only, as run r08 had left
it, and gave -23.4 ps over 45 endpoints. The worst was a 32-bit integrator
of the in-phase CIC, whose adder ABC had mapped as a carry chain of 17
AOI21 and OAI21 stages, with 22 ps of clock skew against it:

.. code-block:: text

   Startpoint: u_meter.u_cic_in_phase.integrator1[1]$_DFF_P_
   Endpoint: u_meter.u_cic_in_phase.integrator2[29]$_DFF_P_
                         556.3  556.3   clock network delay (propagated)
                         479.1 1367.9   clock network delay (propagated)
                               -23.4   slack (VIOLATED)

A trial of the stage with the repair on, in a copy of the build folder,
ended in minutes, where run r08's had made no step in 30 (150 endpoints,
start-point TNS -35 ns):

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -23.379 |   -32584.5 |     -102.1 |     45
       final |       0 |     108 |       17 |      0 |     3 |    +0.0% |   10.097 |   -32437.9 |        0.0 |      0

The detailed route that had started on the unrepaired routes was stopped
after 14 minutes, the repair was turned on again (SETUP_REPAIR_ON_ROUTES = 1,
commit 3dccb80) and ``make top-gds`` reran the stage with its pinned eight
threads, with the same figures as the trial, before routing in detail.

The carry-chain mapping of the integrator is a weakness of the genlib
mapping (run r06): ABC meets its own 650 ps target with the genlib's
one-point delays, and placement and routing then add what the genlib does
not see.

Mutants on the new RTL
----------------------

``signoff run signoff/teq_top.toml --only lock,design,bench,coverage,mutants``
on commit e048094 passed every check: mutants caught 27 of 30 drawn (90%,
2 more proved equivalent) and 18 of 20 control mutants (90%). Five survived.
We read each against the RTL and the specification, and reran the eleven
bench cases with every output port hashed each cycle, with no mutant and with
each of the five: the port traces were identical, while two caught mutants
changed them.

- Survivor 5 clocks the gate of band 52's result register on the inverted
  clock. The value is stored half a cycle early, and a host read sees it one
  read sooner only when it falls on that exact edge. The interface gives the
  moment a band result becomes readable only as about 45 cycles after the
  band ends, so a test that pinned it would be taken from the RTL.
- Survivor 7 codes a Booth digit -0 in the oscillator as an inverted zero
  row, whose +1 correction brings the row sum back to zero, so the mixer's
  sum is unchanged for every input (equivalent, as the tile's survivor of run
  r04).
- Survivor 20 leaves a CIC's second integrator uncleared at a band start.
  The constant it carries is removed by the combs' first difference from the
  band's second strobe on, and the first two decimated outputs of a band are
  discarded (equivalent).
- Survivor 96 lets the shape engine's scale register follow its input every
  cycle. That input changes only at the synthesizer's swap or a core reset,
  so the register holds the same value whenever it is used (equivalent).
- Survivor 106 leaves one AXI request type bit without its reset. The core
  reads the type bits only with a new request toggle, which rewrites them in
  the same edge (equivalent).

Detailed routing and the final database
---------------------------------------

The router ran on 12 threads for 2 h 32 min (peak 25.4 GB) and ended clean:

.. list-table::
   :header-rows: 1

   * - pass
     - r08 violations
     - r10 violations
   * - 0
     - 16,847 (38 min)
     - 7,115 (35 min)
   * - 1
     - 2,275 (51 min)
     - 1,054 (47 min)
   * - 2
     - run closed
     - 719
   * - 3 to 6
     - -
     - 12, 2, 2, 0

The final stage (extraction, each corner's SPEF read back) reported:

.. code-block:: text

   setup_clk_SS wns -0.1 ps, tns -0.1 ps
   hold_clk_FF wns -41.9 ps, tns -1729.9 ps
   setup_axi_clk_SS wns 191.3 ps, tns 0.0 ps
   tile_latency_SS 537.1 to 567.2 ps
   clk_latency_SS mean 507.1 ps, 466.9 to 541.0 ps
   tiles_to_top_skew_SS 47.1 ps
   tiles_to_top_skew_FF 59.4 ps
   utilization_without_fill 74.4 %

At global route the tiles' clock pins and the top's registers were balanced
within 4 ps (SS); on the extracted routes the tiles are 47 ps later at SS and
59 ps later at FF. Setup gains from it nearly everywhere, but the paths from
the chain start into tile 0, which global route's hold repair had left at
+12 ps, now miss hold at FF: all 77 failing endpoints are inputs of tile 0
(48 from u_chain_start.fill_q, 12 from launch_tap_data_q, 7 from
launch_tap_addr_q, 4 from fill_valid_q, 4 from the scan inputs).

make signoff
------------

``make signoff`` on commit 6d1c19b found every build up to date and ran the
checks side by side (build/make_signoff/summary.txt):

.. code-block:: text

   PASS  signoff-tile      SIGNOFF PASS teq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, f
   FAIL  signoff-top       SIGNOFF FAIL teq_top (not signed off): 23 passed; failed: rtl, structure, crossings, slack, electric
   OPEN  flat-timing       FLAT TIMING FAIL
   PASS  tile-check-final  floorplan check: 24 passed, 0 failed
   PASS  top-check-final   floorplan checks passed
   PASS  cell-check        CELL CHECK PASS
   PASS  tile-scan-sim     SCAN PASS 4 chains
   PASS  top-scan-sim      (SCAN PASS 6 chains)
   PASS  tile-xcheck       XCHECK PASS 400 cycles after 4 reset cycles
   PASS  top-xcheck        XCHECK PASS 400 clk cycles after reset, 15 of 15 AXI accesses answered
   MAKE SIGNOFF FAIL

The top's sign-off passed lock, size, placement, design, grid, macros,
equiv, bench, coverage, parasitics, corners, gatesim (22 items on the final
netlist), power, exceptions, constrained, clocks, sdc, lvs, routing, ir,
mutants, drc (0 violations on 219 of the die's 1,092 windows; 151,306
markers in 17 rules that stock blocks break too) and goals. It failed:

- slack: hold at FF -41.5 ps and at TT -23.8 ps, 77 inputs of tile 0;
  setup at SS -0.06 ps at u_core_ctrl.shadow_word[37]'s clock-gate enable,
  from u_axi_regs.core_rst_ack_q. Shift mode: setup +6.59 ns at SS, hold as
  func.
- electrical: 55 pins over the 320 ps slew limit, worst 380 ps at SS, all on
  one placement buffer's net (BUFx10, 85 loads).
- rtl: 152 registers and four inputs of tile 0 not matched; 55 registers of
  the RTL and 16 of the netlist had no partner, since synthesis merged or
  renamed them (for example u_meter.u_cic_in_phase.restart_q, equal to the
  quadrature CIC's).
- structure and crossings, on the configuration: the AXI response bits that
  the interface fixes and the address and data bits that no register reads
  were not listed, and the shift-mode reset entry matched nothing. Listed and
  dropped (commit 6454f93), both pass on this netlist.
- levels: no run of the tile had judged its GDS, because the tile's own run,
  started beside the top's, empties its folder first. For the same reason
  the top's power took no tile power (macro_power_mw 0). The tile's sign-off
  now runs alone before the other checks (commit 69e2a80).
- record: runs/signoff.csv had no row for the top.

Figures of that run: power 16.21 mW at TT on the workload, the top's own
cells only (clock 4.97 mW, leakage 0.06 mW); static IR drop 1.30% (9.08 mV,
VSS) and 0.85% (VDD) from the 180 and 150 bump feed points, tiles' currents
left out; utilization 74.4% of the core, tiles included; 278.9 mm of wire;
clock skew at the top's registers 74 ps, clock slew 32.2 ps; lines 96.5% and
branches 93.2% covered.

Flat timing
-----------

scripts/flat_timing.tcl read both final netlists and each copy's SPEF:

.. code-block:: text

   SS  worst setup  -0.1 ps  u_axi_regs.core_rst_ack_q$_DFF_P_/QN to u_core_ctrl.shadow_word[37].u_gate.u_icg/ENA
   SS  worst hold  +17.8 ps  u_meter.u_power.carry_q$_DFF_P_/QN to u_meter.u_windows.bank[366]$_DFF_P_/SI
   FF  worst setup +291.2 ps
   FF  worst hold  -27.9 ps  u_chain_start.fill_q[9]$_DFF_P_/QN to tile[0].u_tile/u_window.window_q[57]$_DFF_P_/D
   SS  clock at the tiles 535.2 to 565.2 ps, at the top's clk registers 507.1 ps
   FF  clock at the tiles 340.3 to 365.2 ps, at the top's clk registers 298.6 ps
   neighbouring tiles at most 21.7 ps apart (SS), 17.4 ps (FF)

Every hop between tiles meets setup by at least 367.6 ps (SS) and hold by
at least 29.4 ps (FF). Flat, the hop from the chain start into tile 0 misses
hold by 27.9 ps, 13.6 ps less than the tile's views show; both see the
same cause, tile 0's clock 66 ps after the chain start's.

ECO trial
---------

flow/top/eco.tcl (one round: extraction, setup and hold repair on the SPEF,
unchanged cells locked, the touched nets' wires taken up, incremental global
route, detailed route, fill) ran on a copy of the routed database with an
8 ps hold margin. The repair resized one gate for the setup miss and
inserted 61 hold buffers, after which the estimate read hold +8.0 ps at FF
(from -43.8 ps, 89 endpoints). Its detailed route then read all 522,276
guides and took 14 minutes for pin access and 16 minutes for the first
tenth of its first pass, on 6 threads: the router worked over the whole
die. It was stopped there; the stage is not in the flow. The next round
should route only the touched nets, or rebalance tile 0's clock branch
before routing.

Second sign-off run
-------------------

``make signoff-top SIGNOFF_TOP_ARGS=--record`` on commit 69e2a80, with the
tile's run of the first one in place, on the same database:

.. code-block:: text

   PASS  power        4 of 4 items passed, 516 s
           note: each teq_tile counts with the 12.72 mW of its own run
   PASS  ir           2 of 2 items passed, 777 s
   PASS  drc          3 of 3 items passed, 1889 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL teq_top (not signed off): 26 passed; failed: rtl; open: slack, electrical; ...

structure, crossings and levels now pass. Power at TT on the workload is
219.7 mW (16 tiles at 12.72 mW and 16.2 mW of the top's own cells), and
the static drop at the bump model 2.13% on VDD (14.9 mV) and 1.97% on VSS
(13.8 mV), against 2.5%. The rtl check, with the merged registers under
[[retimed]], proved or sampled every compare point (169 of 23,440 rest on
20,000 random cycles, and 56 registers behind the list never changed in
them); it failed only because signoff/pending still held a row for it.
With the row removed, ``signoff run signoff/teq_top.toml --only rtl``
passed, 7 of 7 items. The figures went to runs/signoff.csv.
