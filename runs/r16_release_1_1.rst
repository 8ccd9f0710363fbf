Run 16: release 1.1, the block built from an empty folder
=========================================================

The release 1.1 build: a fresh clone of the repository, build/ linked to an
empty folder, ``make signoff SIGNOFF_TILE_ARGS=--record
SIGNOFF_TOP_ARGS=--record``, on 4 threads for the tile's stages, 8 for the
top's and 14 for the top's router, on a machine that other runs shared at
times (run r15, CI rehearsals and the ECO trials below). The clone was
started on commit ab23aa1. Where the build stopped, the fix was committed,
the clone was moved to the new commit, and ``make signoff`` was run again;
make's stamps, a hash of each stage's inputs and settings, found every
earlier stage unchanged and rebuilt only from the stage that had stopped.

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - started
     - outcome
   * - 1
     - 37713a6
     - 14:08
     - stopped in the top's clock tree stage after 21 minutes: the trunk's
       west column 0.546 um wide (the tile's frozen outline, below)
   * - 2
     - ab23aa1
     - 14:32, empty folder
     - tile and top through detailed route; the ECO stage stopped at 16:08
       on the router's ``[ERROR DRT-1231] Pin
       u_update.u_synth.tap_addr\[4\]$_DFF_P_/SE does not have access
       point``; the tile's sign-off failed its record check (15,270 cells
       against release 1.0's row of 15,771)
   * - 3
     - e254fd8
     - 17:41
     - the ECO stage again, taking up the pin's net and routing again; it
       stopped at 18:18 on 6 shorts left by its second round
   * - 4
     - 022b2a0
     - 18:24
     - the ECO stage with up to seven passes a round; it stopped at 19:00 on
       the same 6 shorts

Attempt 2's second start on 4b1e8be (16:52, SIGNOFF_TILE_ARGS added) stopped
on the same router error at the same pin, which shows that it repeats on
the same inputs.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
     - figures
   * - tile, synthesis to GDS (4 threads)
     - 14:49
     - 17 min (detailed route 13 min)
     - 15,270 cells at synthesis; final stage setup +93.0 ps at SS, hold
       +11.2 ps at FF
   * - top synthesis and tile views
     - 14:50
     - 1 min
     - 40,072 cells, 5,569.9 um2, 6,709 flops, 150 clock gates
   * - top floorplan to scan (8 threads)
     - 14:53
     - 3 min
     - die 202.284 x 513.000 um, centre channel 10.188 um
   * - clock tree and repair
     - 15:01
     - 8 min
     - setup +10.4 ps at SS, hold -0.0 ps at FF; tiles against the top's
       registers -3.0 ps (SS) and +6.6 ps (FF), neighbouring tiles 1.2 ps,
       axi_clk against clk +3.3 / +0.8 ps; trunk tree at x = 102.999 um,
       feeds at 99.255 um
   * - global route and repair
     - 15:06
     - 5 min
     - overflow 0, 404.7 mm; setup +9.6 ps at SS (clock-gate checks
       derated), hold +12.0 ps at FF; tiles against the top's registers
       -7.5 ps (SS) and +6.6 ps (FF), neighbouring tiles 0.7 ps, axi_clk
       against clk -0.7 / -1.6 ps
   * - detailed route (14 threads)
     - 15:53
     - 48 min
     - 13,190 / 1,482 / 1,009 / 23 / 6 / 6 / 0 violations
   * - extracted routes, before the ECO
     - 
     - 
     - worst setup at SS +30.2 ps (u_meter.u_mixer_quadrature.sum_q[16]),
       no clock-gate enable among the worst five; worst hold -3.0 ps
       (u_chain_end.end_q[108]); 700 drivers without parasitics, none
       with a load; tiles against the top's registers -31.5 ps (SS) and
       -0.4 ps (FF), axi_clk against clk -31.0 / -17.3 ps
   * - ECO stage, to the router's stop (14 threads)
     - 16:08, 18:18, 19:00
     - 15, 37 and 36 min
     - attempts 2, 3 and 4 (below); no final database

Changes since release 1.0, and the runs they rest on
----------------------------------------------------

Repeatable synthesis
~~~~~~~~~~~~~~~~~~~~

The top's netlist changed from run to run (runs r11 and r14). Yosys's
elaboration gave the same design each time; the runs parted in splitnets,
which creates the single-bit wires of a split net in the order of an
ordered map keyed by the wire's address. Addresses follow the heap, which
follows read_slang's worker threads and the kernel's address randomization,
so the names and the order of the wires, and from them the choices of
opt_reduce and opt_merge, changed between runs. That is why both settings of
run r14 had to be off together to give an equal pair.

The RTL is now elaborated in a yosys process of its own
(flow/common/elaborate.tcl), which writes the flattened design with
``write_rtlil -sort``; synthesis (flow/top/synth.tcl, flow/tile/synth.tcl)
reads it back, so every object is created in name order whatever the
heap. No host setting is needed. Run in empty build folders, synthesis gave
the same netlists byte for byte (sha256 of build/teq_top/1_synth.v and
build/teq_tile/1_synth.v):

.. code-block:: text

   teq_top   5775723cba44027cefd2cf9d7321d73999376b11a78499fce498ec4f2e5371f8
             40,072 cells, 5,569.9 um2, 6,709 flops, 150 clock gates
   teq_tile  dfdcafca4173ee0e6736c5b3db104564bfb82e2192c1315b5dea705b588950ed
             15,270 cells, 2,155.3 um2, 1,673 flops

The checksums were read in four fresh clones, each synthesizing in an empty
build folder: the CI rehearsal on 37713a6 (top and tile), a clone of
37713a6 that ran ``make top-synth tile-synth`` alone, this build's clone on
ab23aa1 (top and tile) and the CI rehearsal on e254fd8 (top and tile): four
equal top netlists and four equal tile netlists. Three top and two tile
runs on 0c9278d on an earlier machine, whose folders were not kept, had
printed the same checksums. None of the flow's files that synthesis reads
changed between those commits.

Two checks were seen to fail: synthesis with no elaborated design stops on
``File ... 1_elaborated.il not found``, and a misspelt register name in the
equal-register list below stops on ``select -assert-count``.

Equal registers keep their form
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

opt_merge folds a flop into another one with the same inputs, which leaves
the rtl check no flop of the RTL's name for it, and such a pair then rests
on the check's random cycles ([[retimed]] in signoff/teq_top.toml). The
synthesis scripts now set ``keep`` on 35 of the top's flops (EQUAL
REGISTERS in flow/top/synth.tcl) and on one pair of the tile's
(sum_valid_q[0] and u_window.window_valid_q[3]); each costs one flop and no
logic on any timed path. The [[retimed]] list was redrawn for the
repeatable netlist, each entry with its reason: 59 bits, against 67 in
release 1.0. Matched by name alone, the top's unmatched registers fell from
107 to 87 and the tile's from 89 to 88 (a script that reads both netlists'
flop names, run once and not committed). Before the keep attributes the
repeatable netlists were 39,620 cells (top) and 15,520 (tile).

The tile's frozen outline
~~~~~~~~~~~~~~~~~~~~~~~~~

The first launch of this build (commit 37713a6) stopped in the top's clock
tree stage after 21 minutes:

.. code-block:: text

   Error: cts.tcl, 127 the channel's west column is 0.546 um wide, too narrow for a trunk buffer

The tile's floorplan sized its core from the synthesized area, and the
repeatable netlist (15,270 cells, 2,155.3 um2, against 15,771 for release
1.0's) gave a 91.746 x 46.440 um die. The top's centre channel, the width
near 10 um at which the two columns' strap patterns meet, came out at 6.840
um, and the top's die at 196.884 um wide. In a CI rehearsal on the same
commit the tile's floorplan check failed as well:

.. code-block:: text

   FAIL slices window_q: 1 of 96 outside their slice: {u_window.window_q\[86\]$_DFF_P_}

since on the narrower core the south slices (223 registers) filled 12 rows
against the check's 10. Both outlines are frozen with the RTL
(doc/integration.rst, Outline and pins). The tile's floorplan now takes the
frozen core, 92.232 x 46.440 um in a 92.772 x 46.980 um die (TILE_CORE in
flow/tile/config.mk), reports the size that the sizing rule gives, and
stops when a netlist needs more than the frozen core. On the frozen core
the south slices fill 9 rows and the north 6, every floorplan check passes
(55.4% with scan flops, in the 54 to 59% band) and the pin order equals
doc/teq_tile_pin_order.txt. The stop was seen on a core of 80.028 x 40.500
um (``the netlist needs a 91.206 x 45.900 um core, more than the frozen
80.028 x 40.500 um``) and on a width that is not whole sites.

The clock trunk beside the straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's trunk stood at the centre line of the channel between the
tile columns (x = 101.124 um; the west tiles end at 96.036 um and the east
ones begin at 106.212 um). The channel's M5 VDD and VSS straps run its whole
height on that line (100.974 to 101.286 um, with the M7 straps at 99.2 to
100.5 um), so global route gave the trunk M5 guides that detailed routing
could not use where the buffers' pins sat under the straps. The router took
the feeds and arms down to M3 at the layer's width (run r14's final
database: 630.8 um of the trunk on M3 and 275.7 um on M5), about 33 ohm/um
extracted against the 19.3 ohm/um at which every stage estimated the clock
wires on M5. That, with the feeds and the lower arms sharing one column, was
the cause of the skews left open in release 1.0 (runs r13 and r14).

flow/top/cts.tcl now finds the channel's M5 straps and stands the tree's
buffers in the column east of them and the feeds in the column west of
them (TRUNK COLUMNS), each at least 1.5 um from the tiles (TRUNK_EDGE_MARGIN,
0.5 um inside the halo), and stops if a column is narrower than two
buffers. The trunk rule keeps M4 at the layer's width with twice its
spacing (M5 to M7 stay at twice both), so the deck's M4.W.3 no longer needs
the final stage's correction, which is removed. The tiles' side of the tree
is balanced and reported at the rule's resistance, M5's 19.3 ohm/um halved
(TRUNK_WIRE_RC), where it was estimated at single width before.

These were tried on run r13's scan database (its netlist and floorplan),
through global route, before the build: a trial of the tree and global route
stages with the new columns and resistance, and a second one with the clock
gates' derate below as well. Their build folders were on an earlier machine
and were not kept; the figures are those read from their reports then.

.. list-table::
   :header-rows: 1

   * - figure
     - run r13
     - trial, new columns
     - trial, columns and derate
   * - trunk columns (tree, feeds)
     - 101.124 um, one column
     - 102.999 um, 99.255 um
     - 102.999 um, 99.255 um
   * - tiles after the top's registers, clock tree, SS / FF
     - -16.5 / +10.5 ps
     - +4.7 / +12.7 ps
     - the same
   * - neighbouring tiles, clock tree
     - 
     - 1.2 ps
     - the same
   * - global route: overflow, clk setup SS, hold FF
     - 0, +10.4, +11.3 ps
     - 0, +10.1, +12.0 ps
     - 0, +10.1, +12.0 ps
   * - tiles after the top's registers, global route, SS / FF
     - -49.8 / -16.8 ps
     - +1.5 / +13.5 ps
     - +1.2 / +13.2 ps
   * - neighbouring tiles, global route
     - 
     - 0.8 ps
     - 
   * - axi_clk against clk, global route, SS / FF
     - 
     - -5.6 / -3.3 ps
     - -6.0 / -3.7 ps

A detailed route of the trunk alone (every other net deleted from the trial's
global-route database) put the feeds and most arms on M5; two arms,
clk_trunk_1_1_out and clk_trunk_0_0_out, each took one arm of about 57 um to
M3, where two arm spans overlap in the tree's column.

On this build's routed database (9_3_detail_route.odb, read with
``report_wire_length -detailed_route`` net by net, a script not
committed) the trunk's 22 nets hold 950.7 um of M5, 92.2 um of M4 (the
row nets' 10 um steps to the tiles' pins and the short steps between
layers), 11.3 um of M3 and 2.9 um of M2, against run r14's 630.8 um of M3
and 275.7 um of M5: every feed and arm now runs on M5. The longest M3
pieces are 2.9 um (clk_trunk_0_0_out) and 2.3 um (clk_trunk_1_1_out). Yet
on the extracted routes the tiles were still 31.5 ps ahead of the top's
registers at SS against 7.5 ps at global route (0.4 and 6.6 ps behind at
FF), so the shift between global route and extraction does not come from
the trunk's layers alone; the trunk table of extracted delays, which would
place it, is written by the final stage, which did not run.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

The worst setup path at SS on extracted routes was a clock gate's enable in
run r10 (u_core_ctrl.shadow_word[37]). Read on run r13's extracted routes,
the live tap gate's enable (u_core_ctrl.u_live_gate.u_icg/ENA) is launched by
u_axi_regs.core_rst_ack_q at a clock arrival of 585 ps and captured at the
gate's clock pin at 380 ps, 205 ps earlier, since the gate's clock is taken
ahead of the tree below it; its 557 ps of logic include a BUFx6f driving 80
loads and an INVx1 of 88 ps, and the gate's setup is 52 ps. It met setup
there by 48.2 ps, and the worst gate enable at global route had 11.8 ps
(band store). The gate's clock arrives early by design, and in run r10 the
path's margin at global route did not survive routing.

The tree and global route stages now time every gate's enable against
twice its setup requirement (``set_timing_derate -cell_check -late 2.0`` on
the 150 ICG cells, GATE_CHECK_DERATE in flow/top/top.mk), so that their
repair leaves such an enable a margin of the order of the setup time. On
run r13's routed database the derate moved that enable's slack from 21.5
to -15.2 ps at a derate of 1.7, in a session of its own, and moved no check
but the gates'. Clock
uncertainty on the gate's pin was tried first and dropped: OpenSTA carries
a pin's uncertainty on to the registers behind the gate. The ECO stage and
sign-off time the gates without the derate.

The ECO stage
~~~~~~~~~~~~~

- Release 1.0's ECO stage, run on this build's routed top, stopped at its
  wire check (run r15) because the clock trim had removed a delay buffer
  and left its two nets, clk_delay_1_out and clk_delay_2_out, without the
  wire that the check expects outside the ECO. Every net on a buffer of the clk and
  axi_clk delay chains, before or after the trim, is now the ECO's and is
  routed again, whether the trim removed, reconnected or renamed it.
- axi_clk's chain is trimmed against clk as clk's is against the tiles
  (the plan allows 30 ps between the trees, doc/integration.rst, Clocks).
- The stage's repair works on the extracted parasitics: OpenSTA's resizer
  prints EST-0027 (no estimate of its own) and then times on the annotated
  SPEF; only the nets that it adds have no wire. The stage now stops when a
  driver with a load has no extracted parasitics, and reports the count
  after repair_design. A SPEF with the section of clk_trunk_row_0_out
  removed made it stop (``1 of them with loads``).
- New and resized cells keep one site free on each side while they are
  legalized (set_placement_padding), the planned fix for the three M2
  shorts that the ECO's router left on run r13, and the stage fails when
  the router's report (reports/eco_route_drc.rpt) holds a short.

The stage was tried on run r13's routed database on the earlier machine:
670 drivers without parasitics, none with a load; clk's trim took out two
delay buffers (mismatch -48.1 / -1.4 ps at SS / FF to -21.1 / +20.3 ps) and
axi_clk's two buffers and four Vt swaps (-27.1 / -20.8 to -7.2 / -1.1 ps);
after repair_design four loaded drivers, on the trim's chain nets, had no
parasitics; the wire check passed, and the spacing rules of 318 clock nets
were held back for the router. The trial's detailed route had not ended
when that machine was replaced, so its short count was not read.

The ECO stage on this build
---------------------------

The stage's first part gave the same figures in attempts 2 to 4 (reports of
attempt 4, flow timing on the extracted routes, both corners):

.. code-block:: text

   unannotated drivers: 700, 0 of them with loads
   clk_mismatch_before -31.5 / -0.4 ps        (SS / FF, tiles against the top's clk registers)
   clk_trim_buffers -1
   clk_trim_vt_changes 0
   clk_mismatch_after -6.9 / 13.9 ps
   axi_clk_mismatch_before -31.0 / -17.3 ps   (axi_clk registers against clk's)
   axi_clk_trim_buffers -2
   axi_clk_trim_vt_changes 3
   axi_clk_mismatch_after -3.6 / 4.7 ps
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   unannotated drivers: 700, 4 of them with loads: axi_clk_delay_7/Y axi_clk_delay_10/A clk_delay_3/Y clk_delay_5/A
   [INFO RSZ-0032] Inserted 10 hold buffers.
   spacing rules held back on 320 nets

The trims are planned on the extracted delays of the chains' neighbours
(the steps printed with them); the four unannotated drivers after
repair_design are the trims' own new or reconnected chain nets, which the
resizer times without wire. The stage's repair then found no setup
violation and ten hold endpoints (worst u_chain_end.round_q[55]/SI), and
legalized 13 cells with a site of padding each side (at most 1.1 um
moved).

The router:

.. list-table::
   :header-rows: 1

   * - attempt
     - passes a round
     - round 1
     - round 2
     - outcome
   * - 2 (ab23aa1, and again on 4b1e8be)
     - 3
     - stopped at about 90% of its first pass: DRT-1231 on
       u_update.u_synth.tap_addr[4]/SE
     - 
     - stage stopped
   * - 3 (e254fd8)
     - 3
     - DRT-1231 at the same pin; net4316 (the scan enable's branch, 54
       pins) taken up, then 76 / 16 / 14 violations; 6 nets named in them
       taken up
     - 68 / 17 / 15
     - stage stopped: ``the router left 6 shorts``
   * - 4 (022b2a0)
     - 7
     - DRT-1231 at the same pin, net4316 taken up, then 76 / 16 / 14 / 13 /
       13 / 13
     - 33 / 13 / 13 / 13 / 13
     - stage stopped: ``the router left 6 shorts``, the same six

The shorts of attempt 3, the same places as attempt 4's first round
(reports/eco_route_drc.rpt):

.. code-block:: text

   Short      _00698_ / _00701_   M2 (83.695, 29.304)
   Short      _02185_ / _10648_   M2 (31.927, 3.690), and M3 and a cut short at the same place
   Short      _01523_ / _02288_   M2 (115.411, 24.174)
   Short      _02288_ / _09968_   M2 (115.591, 25.686)
   Short      _02288_ / _09972_   M2 (115.654, 25.704)
   Metal Spacing  VSS / clk_delay_6_out  M5 (100.920, 3.906)
   Metal Spacing  _02374_ / _02402_      M2 (175.597, 33.822)

Each short's first net is a register's output that a new hold buffer now
loads (_00701_: u_meter.u_power.remaining[0] to hold9571; _02185_:
u_meter.u_power.high[1] to hold9570; _02288_: u_meter.u_nco.phase[6] to
hold9567), rerouted by the stage, against a neighbour's net beside the
register's pins. The round takes the neighbours up as well, and the shorts
stay where they were with both nets free, in every pass: they come from
where the new wire must reach the register's pin among its neighbours'
pins, not from the order of routing. The padding keeps the hold buffers
clear of their neighbours but does not touch the registers they load. The
next change is to place a hold buffer on the register's side of the net
only where its pin can be reached, or to repair those endpoints by sizing
instead of buffering; neither has been tried.


What was not run
----------------

- The top's final stage, GDS, sign-off, flat timing and the top's own
  checks on this build: the ECO stage did not finish. The release runs
  (``signoff run ... --release``) and ``make handoff`` were not run, and
  nothing was released.
- The tile's sign-off passed on this build (attempts 3 and 4, 18:21 and
  19:01: SIGNOFF PASS teq_tile, 26 checks, the record check renewing the
  tile's row of runs/signoff.csv, which is committed; the top's row stays
  release 1.0's, since a failed sign-off with ``--record`` had emptied it), with the tile's floorplan and slice check (24 passed),
  scan shift simulation (4 chains) and four-state run, and the top's
  four-state run on the RTL (15 of 15 AXI accesses answered).
- The rtl check on the repeatable netlists, and with it the redrawn
  [[retimed]] list of the top, needs the final database and has not run.
- The trunk's routed lengths by layer and the extracted trunk table come
  from the final stage (reports/final_trunk.txt) and were not written; the
  extracted skews above are the ECO stage's. The before-and-after table
  against run r14 and the layout and clock tree pictures of the new top
  need the final database and were not made.
- The ECO trial on run r13's routed database (earlier machine) did not
  report its router's shorts before the machine was replaced.

