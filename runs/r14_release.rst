Run 14: the trunk's M4 width, sign-off of both levels and release 1.0
=====================================================================

Run r13's top failed two sign-off checks, drc and rtl. Both were fixed
without a new route, and a clean clone of the fixed commit then gave SIGNOFF
PASS at both levels, with every own script passing.

drc: the trunk's M4 width
-------------------------

The 16 markers of rule M4.W.3 (a vertical M4 width may not be an even
integer multiple of the minimum width) lay at x 100.4 to 100.9 um, on the
clock trunk in the centre channel. The deck measures the rule on M4 shapes
shorter than 481 nm and flags the end edges that are 48, 96, ... nm long.
The trunk's rule trunk_2w2s (flow/top/cts.tcl) doubles the width on M4 to
M7, and a read of the final database showed where the router used M4 on the
13 trunk nets:

.. code-block:: text

   M2 w18 H   20 segs     1.9 um
   M3 w18 V   32 segs   630.8 um
   M4 w48 H   29 segs     6.6 um
   M5 w48 V   18 segs   275.7 um

The trunk runs on M3 and M5, and M4 holds only the steps between them, each
shorter than 0.5 um. Every such piece at 48 nm is a marker wherever its ends
are clean. The final stage (flow/top/final.tcl) now sets the rule's M4 width
back to the layer's minimum of 24 nm before it writes the database, the DEF
and the netlist. The wires keep their centre lines, so every space that the
router left stays or grows, and the trunk's resistance changes on 6.6 um of
wire only. On the rerun of the final stage the database holds the 29 pieces
at 24 nm and the DEF's rule reads ``LAYER M4 WIDTH 24 SPACING 48``. The
final stage's timing moved by at most 0.5 ps (setup at FF +296.5 to +296.0
ps, hold at FF +7.34 to +7.32 ps).

The rule in flow/top/cts.tcl still draws M4 at twice the width. Only a new
route from the clock tree on can change that, and then the final stage's
correction leaves nothing to do.

rtl: recoded registers of the fit engine
----------------------------------------

The rtl check of run r13 found 67 registers of the RTL and 28 of the netlist
without a partner. 55 of the RTL's were those that run r10's synthesis had
merged, already under [[retimed]] in signoff/teq_top.toml. The other twelve
are the fit engine's left_q[5:0] and centre_work_q[5:0]. The netlist holds
registers of those names, but their next states are not the RTL's, since
the synthesis of run r11 (40,634 cells) recoded them where run r10's had
kept them. Both were added to the list. ``signoff run signoff/teq_top.toml
--only rtl`` on run r13's netlist then passed every item, 427 s, and failed
only on the pending row, which was removed.

.. code-block:: text

   note: behind [[retimed]], and never changed in the random cycles: tile[0].u_tile/in_swap, u_meter.sample_q[11], ... and 51 more
   note: not a full proof: 169 of 23419 compare points rest on 20000 random cycles

make signoff from a clean clone
-------------------------------

Commit 6a2af4d holds both fixes. The final stage and the GDS were rerun
from its files in the working build (``make top-gds``: make's stamps
reran the final and GDS stages only). A clean clone of 6a2af4d was then
given a copy of that build folder (the tile's and the top's stage
databases, without any sign-off output) and ran ``make signoff
SIGNOFF_TOP_ARGS=--record``. Each stage's stamp, a hash of its input files
and settings, matched the clone's files, so make rebuilt nothing and ran
the checks. It took 2,301 s (38 min) with the default core count.

.. code-block:: text

   PASS  tile-gds
   PASS  top-gds
   PASS  tile-views
   PASS  signoff-tile      SIGNOFF PASS teq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  signoff-top       SIGNOFF PASS teq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  flat-timing       FLAT TIMING PASS at SS FF
   PASS  tile-check-final  floorplan check: 24 passed, 0 failed
   PASS  top-check-final   floorplan checks passed
   PASS  cell-check        CELL CHECK PASS
   PASS  tile-scan-sim     SCAN PASS 4 chains
   PASS  top-scan-sim
   PASS  tile-xcheck       XCHECK PASS 400 cycles after 4 reset cycles
   PASS  top-xcheck        XCHECK PASS 400 clk cycles after reset, 15 of 15 AXI accesses answered
   MAKE SIGNOFF PASS

No stage was rebuilt from RTL in this run. The tile's databases are run
r11's (built from commit 02a9613), and the top's come from run r13 (af21a38
through global routing, 07fc24e for detailed routing, c453cbf for the ECO
stage) and this run's final stage. The stamps show that the clone's files
give the same inputs to every stage. A build from RTL in an empty folder
was not run. The top's synthesis does not repeat exactly (run r11), so
such a build may give another netlist than the one signed off here.

The top's sign-off ran drc on 219 of the die's 1,092 windows (0 violations,
151,529 markers in 17 rules that stock blocks break too), rtl in 1,329 s
and the whole run in about 31 minutes.

Timing at sign-off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - teq_tile, func
     - +109.8 ps
     - +180.0 ps
     - +220.5 ps
     - +32.5 ps
     - +18.3 ps
     - +10.9 ps
   * - teq_tile, shift
     - +6,462 ps
     - +6,615 ps
     - +6,700 ps
     - +32.5 ps
     - +18.3 ps
     - +10.9 ps
   * - teq_top, func
     - +6.8 ps
     - +245.0 ps
     - +296.5 ps
     - +24.8 ps
     - +17.2 ps
     - +7.3 ps
   * - teq_top, shift
     - +6,521 ps
     - +6,672 ps
     - +6,752 ps
     - +24.8 ps
     - +17.2 ps
     - +7.3 ps

The top's worst setup at SS is u_axi_regs.request_index_q[4] to
u_core_ctrl.shadow_ok_q, an axi_clk to clk path; its worst hold at FF is
u_chain_start.launch_tap_data_q[4] to tile 0's in_tap_data[4]. The top's
figures rest on the tile's Liberty views. axi_clk setup at SS is +225.8 ps
(final stage).

Flat timing
~~~~~~~~~~~

.. code-block:: text

   SS  worst setup +6.8 ps, worst hold +24.8 ps
       chain start -> tile 0: setup +454.9, hold +112.7, clock skew -11.2 ps
       tile 3 -> tile 4: clock skew -19.3 ps; tile 11 -> tile 12: +19.3 ps
       clock arrival at the tiles 489.5 to 513.5 ps, at the top's clk registers 521.3 ps
       neighbouring tiles at most 19.3 ps apart, a tile and the top 31.8 ps
   FF  worst setup +324.7 ps, worst hold +7.4 ps
       chain start -> tile 0: setup +688.2, hold +8.8, clock skew +25.9 ps
       clock arrival at the tiles 309.2 to 329.0 ps, at the top's clk registers 300.1 ps
       neighbouring tiles at most 16.3 ps apart, a tile and the top 28.9 ps

Both aims of the clock balance stay missed, as on run r13: neighbouring
tiles 19.3 ps (SS) and 16.3 ps (FF) apart against 15 ps, and a tile and the
top's registers up to 31.8 ps (SS) and 28.9 ps (FF). Every hop meets
timing with these skews (hold at least +8.8 ps at FF).

Other figures
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - teq_tile
     - teq_top
   * - power, TT, workload
     - 12.72 mW
     - 220.0 mW (16 tiles at 12.72 mW, 16.5 mW of the top's own cells)
   * - static IR drop, VDD and VSS
     - 0.44% (3.1 mV), 0.35%
     - 2.13% (14.9 mV), 1.97% (13.8 mV)
   * - die area, goal
     - 4,358.4 um2, at most 4,365
     - 103,771.7 um2, at most 103,772
   * - cells without fill and taps
     - 17,806
     - 48,613 own, 333,509 with the tiles
   * - SLVT share
     - 0.2%
     - 0.4% own, 0.2% with the tiles
   * - utilization
     - 59.5%
     - 74.5% of the core, tiles included
   * - worst slew, capacitance
     - 277 ps (SS), 8.7 fF (FF)
     - 288 ps (FF), 17.3 fF (FF)
   * - port skew at SS (clk)
     - 21.9 ps
     - 14.4 ps

The top's row of runs/signoff.csv is this run's (``--record``); only its
hold figure moved, from 7.343 to 7.320 ps.

Release sign-off and hand-off, first attempt
--------------------------------------------

In the same clone, ``signoff run signoff/teq_tile.toml --release`` (352 s)
and ``signoff run signoff/teq_top.toml --release`` (2,002 s) both gave
SIGNOFF PASS (the top with 30 checks, record among them). ``make handoff``
then built every view of both levels and stopped after 963 s in the top's
timing read-back:

.. code-block:: text

   Error: timing_check.tcl, 59 SS: 21 loaded drivers without and 0 with partial parasitics: {s_axi_araddr[0]} {s_axi_araddr[1]} {s_axi_awaddr[0]} {s_axi_awaddr[1]} {s_axi_wdata[14]}

The 21 ports are the inputs that no register reads (AXI address bits [1:0]
and the reserved data bits). The read-back took a port among the
unannotated drivers as loaded because it looked only for a pin of that
name. It now finds the port's net and counts its loads (commit f2302c5).
On a copy of the tile's views with the SPEF sections of in_sample[0] and of
one internal net removed, the check fails on both:

.. code-block:: text

   Error: timing_check.tcl, 77 SS: 2 loaded drivers without and 0 with partial parasitics: {in_sample[0]} {u_tap_bank.slot\[4\].shadow_q\[0\]$_DFF_P_/QN}

With that fix the read-back ran to its end, and printed a top that missed
hold:

.. code-block:: text

   TIMING func SS: worst setup slack 132.8 ps, worst hold slack -45.5 ps
   TIMING func FF: worst setup slack 362.6 ps, worst hold slack -36.7 ps

against +24.8 and +7.3 ps in sign-off. The worst path's wires all read
0.0 ps, and the same constraints and SPEF on the final database gave
sign-off's figures, so the read-back had timed ideal wires: it read each
corner's SPEF as a named parasitic set, which the delay calculation never
used, while the annotation report counted that set. The SPEF is now read
as each corner's own parasitics, and a negative slack fails the read-back
(commit f5f5791). Read back again, the tile gave SS +109.8 ps setup and
+32.5 ps hold, TT +179.8 and +18.3, FF +220.2 and +10.9, and the top SS
+6.8 and +24.8, TT +245.0 and +17.2, FF +295.6 and +7.3, against sign-off's
+109.8/+32.5, +180.0/+18.3, +220.5/+10.9 and +6.8/+24.8, +245.0/+17.2,
+296.5/+7.3. In shift mode the top's read-back gave hold at SS 32.5 ps,
where sign-off gives 24.8 ps. With scan_en held at 1, OpenSTA passes no
clock edge through the ICGs' test enable, and sign-off's worst endpoint in
shift mode (u_meter.u_windows.bank[32]/SI, behind a clock gate) has no path
in the read-back. A copy of the tile's SDC with a 600 ps clock made the new slack
test fail:

.. code-block:: text

   TIMING func SS: worst setup slack -179.0 ps, worst hold slack 32.5 ps
   Error: timing_check.tcl, 90 teq_tile func: negative slack at SS, TT, FF

The port check compares each level's SS Liberty with its own timing on
sign-off's SPEF. The tile's view reads its inputs 12.8 to 20.3 ps better
than its timing, and the top's 24.6 to 44.3 ps, with outputs up to 47.7 ps
early and 60.9 ps late: the views leave out the 5% derates, whose weight
grows with the insertion delay (doc/integration.rst, Hand-off views).

Release run
-----------

Commit f5f5791 holds both fixes of the read-back and is release 1.0. A new
clean clone of it, with a copy of the same stage databases and no sign-off
output, ran the whole release sequence in 5,502 s (1 h 32 min), with the
default core count:

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make signoff SIGNOFF_TOP_ARGS=--record``
     - MAKE SIGNOFF PASS: SIGNOFF PASS teq_tile (28 checks) and teq_top
       (29), flat timing, floorplan, slice and cell checks, scan shift
       simulations and four-state runs of both levels pass
     - 2,009 s
   * - ``signoff run signoff/teq_tile.toml --release``
     - SIGNOFF PASS, 28 checks
     - 283 s
   * - ``signoff run signoff/teq_top.toml --release``
     - SIGNOFF PASS, 30 checks (record among them)
     - 1,909 s
   * - ``make handoff``
     - every view built and read back
     - 1,301 s

make again rebuilt no database, and every figure equals that of the clone of
6a2af4d above. Read back with the simulation netlist, each corner's SPEF and
each mode's SDC, the views give:

.. code-block:: text

   teq_tile  func   SS setup +109.8 hold +32.5   TT +179.8 +18.3   FF +220.2 +10.9
   teq_tile  shift  SS setup +6460.4 hold +32.5  TT +6613.5 +18.3  FF +6698.4 +10.9
   teq_top   func   SS setup +6.8 hold +24.8     TT +245.0 +17.2   FF +295.6 +7.3
   teq_top   shift  SS setup +6521.4 hold +32.5  TT +6671.4 +17.6  FF +6751.3 +7.3

The hand-off views (build/handoff/, not committed):

.. list-table::
   :header-rows: 1

   * - view
     - teq_tile (bytes)
     - teq_top (bytes)
   * - GDS
     - 22,396,706
     - 95,679,330
   * - LEF abstract
     - 62,117
     - 37,274
   * - Verilog for simulation
     - 1,998,930
     - 6,006,126
   * - Verilog for LVS
     - 3,913,282
     - 15,370,647
   * - Liberty SS, TT, FF
     - 335,095, 334,523, 334,314
     - 176,312, 176,016, 175,905
   * - SPEF SS, TT, FF (one extraction)
     - 25,265,553 each
     - 78,986,325 each
   * - SDC func, shift
     - 180,991, 176,582
     - 98,566, 101,088

The GDS check found top cells teq_tile (91 cells, shapes on M1 to M6 and V1
to V5) and teq_top (149 cells, M1 to M9 and V1 to V8) at the outlines; the
LEF with each netlist linked in OpenROAD (403 and 230 signal pins), and the
Liberty of each corner with a wrapper instance.

What was not run
----------------

- A ``make signoff`` from an empty build folder, which would rebuild both
  levels from RTL (about eight hours on this machine). The top's synthesis
  does not repeat exactly (run r11). ``make top-synth`` in an empty folder
  on commit 445ba8e gave 39,568 cells (5,492.2 um2, 6,689 flops, 150 clock
  gates) in 141 s, against the signed-off netlist's 40,634, so such a run
  gives another netlist than the one signed off here, and its rtl check
  may need the [[retimed]] list redrawn. Pairs of runs in empty folders,
  each pair started together, narrowed the cause (synthesis alone, not
  committed):

  .. list-table::
     :header-rows: 1

     * - setting
       - cells, first run
       - cells, second run
     * - read_slang -j 1
       - 40,438
       - 39,467
     * - make under setarch -R (no address randomization)
       - 40,013
       - 39,032
     * - both
       - 39,839
       - 39,839, the same netlist byte for byte

  In every differing pair the logs first part in the first opt_reduce
  pass, where one $reduce_or cell gets another input vector. One equal
  pair does not prove the fix; it changes the netlist, so it waits for the
  next build from RTL.
- drc on the top's windows beyond the 219 of 1,092 that sign-off draws.
- The three M2 shorts that the ECO stage's router reported on run r13 were
  not looked at again; the deck, sign-off's routing check and LVS find
  nothing at those places.
