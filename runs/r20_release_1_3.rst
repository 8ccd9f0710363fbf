Run 20: release 1.3, two-tap product groups and smaller outlines
================================================================

Release 1.3 takes the power lever that release 1.2 left open: two taps'
partial products compressed ahead of the product register. The tile's
outline and the top's die are derived again from the new netlist, and the
Liberty views carry the OCV derates. The build ran in a fresh clone of
commit 86c3134, build/ linked to an empty folder, in one call:

.. code-block:: text

   make signoff SIGNOFF_TILE_ARGS=--record SIGNOFF_TOP_ARGS=--record

on 4 threads for the tile's stages, 8 for the top's and 14 for the top's
router, from 12:48 to 14:38 (1 hour 50 minutes).

Why the RTL changed
-------------------

Run r19's sign-off power by unit and kind (runs/power_r19_tile.tsv, made
by ``make power-tables``) gave the first product registers 880 flops and
1.803 mW, and their clock tree buffers 0.227 mW plus 0.325 mW shared with
a sum stage: 21% of the tile's 11.367 mW. Commit 6d2dc40 sums taps 2g and
2g+1 of each phase in carry-save form ahead of one register pair of 25 bits
(tap 4 keeps a 24-bit pair), and moves each Booth digit's +1 into the free
low bits of the next digit's row, so that a pair compresses 13 rows in five
levels. The sum stage takes three product groups in place of five
products, 8 operands in place of 12. Nothing else in the RTL changed. The
tile's bench, coverage and mutants and the top's bench pass on it (signoff
``--only lock,design,bench,coverage,mutants``, before the build): 4 samples
a cycle, 36 cycles through tap 0 and 2,219 cycles to a tap update, as in
release 1.2.

Synthesis
---------

The first synthesis of the new RTL with release 1.2's flow gave more
cells, not fewer:

.. list-table:: Tile synthesis trials (flow's synthesis, LVT genlib)
   :header-rows: 1

   * - RTL
     - ABC script
     - cells
     - area
     - placed, worst setup at SS
   * - release 1.2
     - Yosys's genlib script (&dch, &nf)
     - 15,270
     - 2,155.3 um2
     - +112.5 ps
   * - two-tap groups
     - the same
     - 20,306
     - 2,610.7 um2
     -
   * - two-tap groups
     - the same, target 2,000 or 100,000 ps
     - 20,306
     - 2,610.7 um2
     -
   * - single taps with the +1s folded
     - the same
     - 15,223
     - 2,148.1 um2
     -
   * - two-tap groups as two 7-row trees and a 4:2
     - the same
     - 24,252
     - 3,069.1 um2
     -
   * - two-tap groups
     - without &dch
     - 15,680
     - 2,161.1 um2
     - +100.9 ps
   * - two-tap groups
     - without &dch, &nf -p
     - 16,021
     - 2,195.9 um2
     - +112.6 ps
   * - two-tap groups
     - map -a (area only)
     - 15,385
     - 1,993.8 um2
     - -52.2 ps (prefix adders)
   * - two-tap groups
     - without &dch, &nf -p -R 30
     - 14,020
     - 1,969.8 um2
     - +85.5 ps (out_rst port), +150.2 ps at the product registers

The folded +1s alone changed nothing; the pairs did. The delay target made
no difference, so the mapping was not chasing a missed target. Without
ABC's structural choices (&dch) the pairs mapped to 15,680 cells, and with
pin permutation and a 30% delay relaxation in &nf to 14,020 (flow/tile
config.mk, ABC_ARGS). The top keeps its own synthesis unchanged. The
build's synthesis gave the same 14,020 cells and 1,329 flops (1,673 in
release 1.2).

Outlines
--------

The floorplan stage's sizing of the new netlist gives a core of 86.778 x
43.740 um at 58%. That sizing undercounts this netlist's growth: release
1.2's tile grew 7.8% from placement to sign-off, and a trial placement of
the new netlist held 2,064.5 um2. Cores of 87.480 um, 89.532 um and 90.720
um width put the south slice registers 12 rows deep (slices stage,
``south_rows 12``), where the floorplan check allows ten, since the south
pins then stand closer than the registers' footprint spreads them. At
release 1.2's width of 92.232 um they take 9 rows. The tile therefore
keeps its width and loses 16 rows:

.. list-table::
   :header-rows: 1

   * - outline
     - release 1.2
     - release 1.3
   * - tile core
     - 92.232 x 46.440 um (172 rows)
     - 92.232 x 42.120 um (156 rows)
   * - tile die
     - 92.772 x 46.980 um, 4,358.4 um2
     - 92.772 x 42.660 um, 3,957.7 um2
   * - top die
     - 202.284 x 513.000 um, 103,771.7 um2
     - 202.284 x 478.440 um, 96,780.8 um2
   * - south strip
     - 55.080 um, 11,112.1 um2
     - 55.080 um, 11,112.1 um2
   * - centre channel, row channels, north turn
     - 10.188, 10.0, 11.54 um
     - 10.188, 10.0, 11.54 um

The top's die height now follows from the tiles and a strip of at least
release 1.2's area (STRIP_AREA), since the top's own logic is unchanged.
The top's planned cells fill the strip at 55.4%. The bump sources of the
top's sign-off configuration were written again for the new die by
scripts/bump_sources.py.

Floorplan at global route
-------------------------

The top's global route had no overflow and +10.2 ps of setup at SS for
clk, and the repaired hold was +25.9 ps (SS) and +12.1 ps (FF). A second
global route of the repaired netlist in a session of its own, with the
flow's layer adjustments, gave the demand against the tracks that the
blockages and adjustments leave (build's 9_2_global_route.odb):

.. code-block:: text

   region               M2      M3      M4      M5      M6      M7
   south strip west     68.6%   56.6%   38.0%   16.5%   7.5%    0.4%
   south strip centre   66.8%   50.9%   34.4%   10.6%   3.7%    0.1%
   south strip east     58.0%   41.4%   29.6%   8.0%    1.0%    0.0%
   centre channel       0.1%    0.7%    0.3%    1.2%    0       0
   row channels         0       0       0       12.9%   0       0
   north turn           7.8%    0.1%    24.2%   3.2%    36.4%   0

The strip's M2 and M3 carry its load, heaviest at the west end around the
chain start, where 56% of the M2 gcells have no track left within the 0.6
adjustment. M4 to M7 over the strip stay lightly used. The worst paths at
the chain's ends at global route:

.. code-block:: text

   setup SS  chain start  +518.0 ps  u_chain_start.fill_valid_q[1] -> tile[0]/in_sample_valid[1]
   hold  FF  chain start  +37.8 ps   u_chain_start.launch_tap_data_q[4] -> tile[0]/in_tap_data[4]
   setup SS  chain end    +472.0 ps  tile[15]/out_rst -> u_chain_end.eq_valid_q
   hold  FF  chain end    +11.9 ps   tile[15]/out_sum[102] -> u_chain_end.end_q[102]

The chain end's hold is the flow's 12 ps repair margin: its capture
registers are clocked about 26 ps after tile 15's, and two hold buffers
make that up. The flow's own check of overflow after the incremental
route of the repair reads only a total line that the incremental route
does not print; the second route above found none.

Sign-off
--------

``make signoff`` ended in MAKE SIGNOFF FAIL at 14:38 on three sign-off
items. Every other step passed: both GDS, the tile's views, flat timing at
SS and FF, the floorplan checks of both levels (the tile's 24 items), the
clock spacing check, the cell check, the scan shift simulations and the
four-state runs.

.. code-block:: text

   FAIL  signoff-tile   26 passed; failed: electrical
         fail slew/func/SS: 13 pins over; worst _16888_/B 0.3357 ns (at most 0.32)
   FAIL  signoff-top    27 passed; failed: clocks, levels
         fail slew/func/TT: 76.529 ps (at most 60), u_meter.u_nco.sin_flip[6]$_DFF_P_/CLK; 18 of 6709 pins over
         fail teq_tile: build/signoff/teq_tile/report.json says FAIL

- Tile, electrical. The 13 pins hang on one net, driven by a BUFx2
  placement buffer (place2162) with 18 loads on the window's path to
  out_sample[36]. The tile's tree stage repaired slew without margin, and
  the net met the 320 ps limit on the placement estimate. Commit 84f76fd
  gives that repair 20% slew and capacitance margins. A tile rebuilt from
  RTL with it (run r21, tile only, same netlist) passed electrical and
  every other check but the record (its figures differ from the recorded
  rows): 10.22 mW, +89.5 ps setup at SS, +10.3 ps hold at FF, 57.3%. The
  top was not rebuilt on that tile, since its views change the top from
  global placement on.
- Top, clocks. The 18 pins hang on one meter leaf of 30 sinks,
  clknet_leaf_27_u_meter.meter_clk. The ECO stage had upsized its buffer
  from BUFx8 to BUFx12 (76.2 ps at SS before), and the slew stayed at
  76.5 ps at TT, so the leaf's wire, not its driver, sets it. Release 1.2's
  rule of upsizing a leaf buffer cannot mend such a leaf.
- Top, levels. It follows from the tile's failure.

The three items stand in signoff/pending with these figures. Since the
sign-off failed, the release runs were not made and runs/signoff.csv keeps
run r19's rows.

Against run r19
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - run r19 (release 1.2)
     - run r20
   * - tile setup, SS / TT / FF
     - +85.8 ps / - / -
     - +90.6 / +166.8 / +205.0 ps
   * - tile hold, FF / TT / SS
     - +10.0 / +19.2 / +34.2 ps
     - +9.8 / +18.4 / +32.7 ps
   * - top setup, SS / TT / FF
     - +28.8 / +260.1 / +301.9 ps
     - +37.9 / +222.0 / +312.3 ps
   * - top hold, SS / TT / FF
     - +18.5 / +12.2 / +5.7 ps
     - +26.1 / +15.8 / +5.3 ps
   * - flat timing, SS setup / hold
     - +28.8 / +5.3 ps
     - +37.9 / +26.1 ps
   * - flat timing, FF setup / hold
     - +329.7 / +8.0 ps
     - +316.2 / +5.3 ps
   * - chain start hop, hold SS / FF
     - +122.2 / +33.0 ps
     - +121.7 / +33.4 ps
   * - chain end hop, hold SS / FF
     - +5.3 / +16.5 ps
     - +36.5 / +24.2 ps
   * - hops between tiles, worst hold SS / FF
     - +113.0 / +46.8 ps
     - +115.2 / see flat timing log
   * - neighbouring tiles' skew, SS / FF (flat)
     - 2.6 / 2.0 ps
     - 1.2 / 0.8 ps
   * - tiles to the top's clk registers, SS / FF (flat)
     - 5.3 / 18.8 ps
     - 10.3 / 10.8 ps
   * - tile cells (sign-off count) / flops / utilization
     - 16,876 / 1,673 / 57.1%
     - 14,019 logic, 15,574 placed / 1,329 / 57.3%
   * - top's own cells / flops
     - 47,640 / 6,709
     - 47,739 placed / 6,709
   * - tile die
     - 92.772 x 46.980 um, 4,358.4 um2
     - 92.772 x 42.660 um, 3,957.7 um2
   * - top die
     - 202.284 x 513.000 um, 103,771.7 um2
     - 202.284 x 478.440 um, 96,780.8 um2
   * - IR drop, tile / top
     - 0.42% / 1.90%
     - 0.40% / 1.88%
   * - top ECO hold buffers
     - 73 (28 and 45)
     - 52 and 45 at the boundary
   * - power, tile / top's own / block
     - 11.37 / 14.82 / 196.69 mW
     - 10.22 / 14.53 / 178.03 mW

Flat timing here is the script of commit 86c3134, which leaves out the
wires across the tile pins (Flat timing with the wires, below).

Power
-----

The tables by unit and kind are runs/power_r19_tile.tsv and
runs/power_r20_tile.tsv (and the top's), made by ``make power-tables``.

.. list-table::
   :header-rows: 1

   * - tile, sign-off, TT, workload
     - run r19
     - run r20
   * - first product registers
     - 880 flops, 1.803 mW
     - 536 flops, 1.167 mW
   * - their clock tree buffers
     - 0.227 mW
     - 0.165 mW
   * - multipliers' logic (all groups)
     - 3.215 mW
     - 3.776 mW
   * - sum stages
     - 2.654 mW
     - 1.918 mW
   * - registers, all
     - 3.511 mW
     - 2.881 mW
   * - clock tree buffers, all
     - 1.080 mW
     - 0.843 mW
   * - tile
     - 11.367 mW
     - 10.219 mW

The change's saving, judged at the tree stage with each build's own
workload activity (``make tile-power``, scripts/power_estimate.tcl): run
r19's tile database of the same flow (rebuilt in a clone of 94023c0, which
repeated run r19's sign-off at 11.367 mW) gave 11.436 mW, run r20's 10.289
mW, 1.147 mW less. At sign-off the saving is 1.148 mW a tile, 18.4 mW for
the block with the top's own cells 0.28 mW lower.

Hand-off views
--------------

On release 1.2's tile views (the clone of 94023c0), the port check of
``make handoff`` now fails:

.. code-block:: text

   FAIL: the view reads 802 port checks better than the timing by more than 1 ps, the worst:
     out_rst delay min to clk: view 374.5, STA 326.8, better by 47.7

On run r20's tile views, written with the derates, it passes, every group
within 0.1 ps:

.. code-block:: text

   chain_inputs    clk    hold       in_sum[39]           71.1     71.1   +0.0        0.0
   chain_outputs   clk    delay min  out_sum[7]           228.1    228.1  -0.0        0.0
   window_outputs  clk    delay max  out_sample[40]       488.3    488.3  +0.0        0.0

The top's hand-off view first stopped in its own session: the top's port
delays count from a -reference_pin, which OpenSTA can neither replace nor
unset. flow/handoff/liberty.tcl now reads the constraints without port
delays in that session.
With that change (commit 36fbd29, copied into the build's clone after
sign-off) ``make handoff`` built and read back every view of both levels
on run r20's databases, and the top's view reads its own timing within
0.1 ps in every port group:

.. code-block:: text

   axi_inputs           axi_clk  hold       s_axi_wvalid     355.7    355.7   +0.0        0.0
   axi_outputs          axi_clk  delay max  s_axi_wready     736.1    736.1   +0.0        0.0
   sample_inputs        clk      setup      adc_data[25]     -178.0   -178.0  +0.0        0.0
   sample_outputs       clk      delay min  eq_data[18]      548.9    548.9   -0.0        0.0
   clk_scan_outputs     clk      delay max  scan_out[3]      714.5    714.5   -0.0        0.0

Release 1.2's views had read the top's inputs 18.4 to 38.4 ps and its
outputs 33.7 to 43.2 ps better than its own timing (run r17).

Not run
-------

- The release runs (``signoff run --release``), since sign-off failed.
- A top built on run r21's tile, and any fix of the top's clock leaf.
- runs/signoff.csv keeps run r19's rows: run r20's recorded rows went to
  its own clone only.

Flat timing with the wires across the tile pins
-----------------------------------------------

Flat timing read the top's SPEF a second time after its constraints, and
OpenSTA then rebuilt each net that crosses a tile pin from the top's nodes
alone: the tile's part and the top's part of those nets were both lost,
and 3,367 drivers were only partly annotated at SS. Commit a03844f reads
the tile's 403 port nets again after that read, and commit 072a762 fails a
run with any partly annotated driver (0 with the fix, 3,367 without). Both
runs below are ``make flat-timing`` on run r20's final databases, without
(``FLAT_PORT_WIRES=0``, which now fails on the annotation line) and with
the wires; the first repeats run r20's own flat timing line for line.

.. list-table::
   :header-rows: 1

   * - hop
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - chain start to tile 0
     - +538.2 to +547.8
     - +121.7 to +105.6
     - +710.3 to +717.8
     - +33.4 to +21.3
   * - hops within a column, worst
     - +391.5 to +383.9
     - +115.2 to +117.1
     - +570.6 to +565.8
     - +47.7 to +48.4
   * - tile 7 to tile 8, north turn
     - +408.1 to +257.0
     - +131.9 to +142.2
     - +581.1 to +502.3
     - +58.2 to +63.6
   * - tile 15 to chain end
     - +497.0 to +463.5
     - +36.5 to +57.8
     - +651.3 to +630.4
     - +24.2 to +35.6

.. list-table::
   :header-rows: 1

   * - design review R9, flat timing
     - SS without / with
     - FF without / with
   * - neighbouring tiles
     - 1.2 / 1.5 ps
     - 0.8 / 1.1 ps
   * - tiles to the top's clk registers
     - 10.3 / 9.8 ps
     - 10.8 / 22.9 ps

With the wires the tiles are clocked 17 to 18 ps later at SS and 11 to 12
ps later at FF, and R9's tile-to-top figure misses the 15 ps aim at FF.
The north turn's setup path runs from tile 7's output buffer straight into
tile 8 across the turn, 166.7 ps of wire that flat timing had counted as
none. An instance derate on a hierarchical instance does not reach its
leaf cells in OpenSTA 3.1.0 (Sdc::timingDerateInstance looks up the leaf
instance only; a 1.0 derate on the tile instances changed no slack in an
experiment), so flat timing keeps the tiles' 5% derates.
