Run 13: the top on the frozen die, routed, trimmed and repaired by ECO
=====================================================================

``make top-gds`` from commit af21a38 through global routing (07fc24e for the
router's 14 threads) and c453cbf for the ECO stage, the final stage and GDS, on the views of the tile
rebuilt in run r11 (r07's figures), with the synthesized netlist of run r11
(40,634 cells). The die is the frozen 202.284 x 513.000 um.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - clk setup SS (ps)
     - hold FF (ps)
     - other
   * - floorplan
     - -
     - -
     - south strip 55.080 um, planned at 55.8% (55% would need 55.899 um)
   * - detailed placement (ideal clock)
     - +33.0
     - +4.2 (SS)
     - strip utilization 53.2%
   * - scan
     - +8.3
     - +8.5 (SS)
     - chain 4: 6,415 clk flops (14.1 mm), chain 5: 274 axi_clk flops
   * - clock tree and repair
     - +11.7
     - +10.1
     - 59,618 instances, 8 clk delay buffers, tiles after the top's registers -16.5 ps (SS) and +10.5 ps (FF)
   * - global route and repair
     - +10.4
     - +11.3
     - overflow 0, 367.2 mm of wire, tiles after the top's registers -49.8 ps (SS) and -16.8 ps (FF)
   * - detailed route, 14 threads
     - -
     - -
     - 2 h 20 min: 8,385 / 1,546 / 1,046 / 89 / 3 / 3 / 0 violations
   * - extracted routes, before the ECO
     - +21.7
     - +6.1
     - tiles after the top's registers -48.1 ps (SS) and -1.4 ps (FF), neighbouring tiles 19.2 ps (SS)

The extracted figures were read in a session of their own on
9_3_detail_route.odb with the SPEF that the ECO stage had extracted from it
(9_4_eco_input.spef), both corners loaded with read_spef -corner. Hold is
functional mode, with scan_en held low; the ECO repairs it with scan_en
free.

The clock on the extracted routes
---------------------------------

The trunk of this run routes its feeds and arms at twice the width and
spacing. The per-net table (reports/cts_trunk.txt and
reports/global_route_trunk.txt of the stages, the extracted one written by
the same proc on the routed database) gives each trunk stage's buffer delay
and wire delay. A few rows, in ps:

.. list-table::
   :header-rows: 1

   * - net
     - corner
     - buffer: tree / global route / extracted
     - wire: tree / global route / extracted
   * - clk_trunk_feed_3_out
     - SS
     - 31.7 / 31.0 / 27.5
     - 6.3 / 3.9 / 7.4
   * - clk_trunk_0_0_out
     - SS
     - 36.6 / 36.1 / 29.2
     - 7.6 / 5.4 / 7.2
   * - clk_trunk_0_0_out
     - FF
     - 20.5 / 19.7 / 16.9
     - 7.2 / 5.2 / 7.0
   * - clk_trunk_0_0_lower_1_out
     - SS
     - 35.3 / 34.9 / 29.8
     - 6.6 / 4.1 / 9.5
   * - clk_trunk_0_0_upper_1_out
     - SS
     - 35.3 / 35.0 / 29.6
     - 6.7 / 4.3 / 5.1
   * - clk_trunk_1_0_out
     - SS
     - 36.8 / 36.3 / 34.2
     - 7.6 / 5.0 / 10.1
   * - clk_trunk_1_1_out
     - SS
     - 36.9 / 36.3 / 31.4
     - 7.6 / 5.3 / 5.8
   * - clk_trunk_2_0_out
     - SS
     - 36.6 / 35.8 / 34.4
     - 2.8 / 2.2 / 4.7
   * - clk_trunk_2_3_out
     - SS
     - 36.6 / 35.9 / 30.1
     - 2.8 / 2.2 / 2.1
   * - clk_trunk_row_0_out
     - SS
     - 35.4 / 35.0 / 34.5
     - 2.0 / 3.3 / 2.4

Two estimates are not borne out:

- The trunk's buffers are 5 to 7 ps faster per stage at SS once extracted
  (2 to 3 ps at FF). Both estimates take the trunk's wires at the
  single-width resistance of the layer, where the wider rule halves it; the
  slews at the buffers' inputs are then sharper than estimated, and the
  buffers faster. Over the ten stages from the port to a tile that is the
  48 ps by which the tiles lead at SS, and the corners now differ by 47 ps
  where the tree stage had 27.
- The lower half of the trunk shares the centre channel with the feeds that
  climb to the root. Its arms route longer than the upper half's (9.5 and
  10.1 ps of wire against 5.1 and 5.8 ps), and neighbouring tiles 3 and 4,
  one on each half, differ by 19.2 ps at SS. The estimates see both halves
  alike.

The mean mismatch is what the ECO stage trims; the 47 ps between the
corners and the 19 ps between the halves are properties of the trunk and
need the tree stage to change: the trunk's estimate taken at the rule's
resistance, and the feeds moved to a layer or track that the lower arms do
not share. Neither change was made in this run.

The ECO stage on this run
-------------------------

Five trials of the stage ran on the routed database
(9_3_detail_route.odb), on 14 threads. Their first part is the same in
every trial and gave the same figures: extraction in a session of its own,
the clock trim, repair_design (0 buffers), repair_timing -setup (one
endpoint at -3.8 ps, u_core_ctrl.shadow_ok_q, one Vt swap, +9.5 ps),
repair_timing -hold with scan_en free (51 endpoints, worst -11.8 ps at
tile[0].u_tile/scan_in[1] at FF, 69 hold buffers, +8.1 ps),
detailed_placement (73 cells moved, at most 10.4 um) and the incremental
global route (108 nets). The trim printed (from trial 4 on):

.. code-block:: text

   clk_mismatch_before -48.1 / -1.4 ps         (SS / FF, tiles against the top's registers)
   clk_trim_removal_step 24.6 / 14.3 ps
   clk_trim_addition_step -23.4 / -13.6 ps
   clk_trim_swap_step -6.6 / -1.9 ps
   clk_trim_buffers -2
   clk_trim_vt_changes 3
   clk_mismatch_planned 21.6 ps
   clk_mismatch_after -21.1 / 20.3 ps
   clk_delay_buffers 6

Taking out a delay buffer moves SS 1.7 times as far as FF, so no count of
buffers and Vt changes brings both corners within 15 ps: the best plan
leaves 21 ps at each, of opposite sign.

The detailed route of the trials:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - router passes (violations)
     - outcome
   * - 1 (commit d1ec080)
     - rows refilled from scratch after legalization
     - 1,041 / 865 / 860, 32, 27 and 14 min
     - stopped in its fourth pass
   * - 2
     - every filler put back where it stood, freed sites filled with plain fill
     - 1,041 after pass 0, the same per tenth of the pass
     - ended in pass 0, when a second session's DRC check ran the machine
       out of memory
   * - 3
     - passes bounded (ECO_ROUTE_ITERATIONS = 2, three passes)
     - 1,041 / 865 / 860
     - stopped by the wire check: 331 nets changed beyond the 145 rerouted
   * - 4
     - the non-default rules of the nets that keep their wires held back
       during the route
     - 168 / 3 / 3, 13 min for pass 0
     - stopped by the wire check: 326 nets beyond
   * - 5 (commit c453cbf)
     - only spacing rules held back; the wire check compares shapes; a
       second round for the nets named in the violations left
     - round 1: 168 / 3 / 3; round 2, with 3 more nets taken up: 11 / 3 / 3
     - ended, 3 M2 shorts left, 0 nets changed beyond the 148 rerouted

Trial 2 rules out the refill: with every filler back in place, pass 0 read
the same 1,041 violations. Trial 3's report names them. 855 are metal
spacing on M1 (333) and M2 (522), every one between a clock net and a rail
(VDD or VSS): the pin vias of the roots and the clock-gate outputs of the
register trees (clknet_0_*, u_core_ctrl.shadow_word[*].u_gate.gated_clk,
u_band_store.band[*].band_clk), 25 nm from the rail. The layer's spacing is
18 nm; the tree stage's rule on those nets (CTS_NDR_*) doubles it to 36 nm.
The router's own first route had drawn those vias and reported 0
violations at its end, so the router judges a routed net's pin vias at its
rule's spacing only when it reads them back. Ripping the clock nets up
cleared none of them.

Trial 4 took the rules off for the route and put them back after it. Pass 0
then took 13 minutes, not 27, and the route ended with three M2 shorts, the
same in each pass, each between a new hold buffer's net and a neighbour
(net8721, net8715, net8730). The wire check counted 326 nets beyond the
round's. A comparison of shapes, segment by segment and via by via,
against the routed database showed that 320 of them, all clock nets with a
spacing rule, had the same shapes in another encoding; the other 11 were
trunk nets, where one segment each had come back at the layer's width,
since the router writes a net back at the widths of the rule it carries
and the trunk's rule (trunk_2w2s) widens its wires.

Trial 5 holds back only the rules that do not widen (318 nets), keeps the
trunk's, compares shapes in the wire check, and, when violations are left,
takes up every signal net named in them and runs the router once more.

Trial 5's stage report (reports/eco.txt):

.. code-block:: text

   hold_buffers 69
   resized_cells 4
   removed_cells 2                 (the trim's delay buffers)
   fillers_restored 106690
   fillers_dropped 99
   gap_fillers 262 in 479 sites
   rerouted_nets 148
   rules_held_back 318
   nets_changed_beyond_eco 0, 0 of them clock nets
   router_violations 3
   router_violations_by_round 3 / 3

and its timing, before the round and on the extracted routes after it
(flow timing, functional mode, both corners with read_spef -corner):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup clk, SS
     - +21.7 ps
     - +6.8 ps
   * - hold clk, SS / FF
     - +24.7 / +6.1 ps
     - +24.8 / +7.3 ps
   * - setup axi_clk, SS
     - +191.7 ps
     - +225.8 ps
   * - hold axi_clk, SS / FF
     - +36.6 / +10.3 ps
     - +36.6 / +7.4 ps
   * - tiles against the top's clk registers, SS / FF
     - -48.1 / -1.4 ps
     - -17.8 / +22.2 ps
   * - axi_clk against clk, SS / FF
     - +0.1 / -0.9 ps
     - +30.4 / +22.7 ps
   * - neighbouring tiles, SS / FF
     - 19.2 / 16.3 ps (tile 3 to 4)
     - unchanged

The trim moved the top's clk registers 30 ps earlier at SS and 24 ps at FF,
which took setup at SS from +21.7 to +6.8 ps, and it moved them away from
the axi_clk registers, whose tree it does not trim, by the same amount.

The three shorts stood at the same places in all six passes of trial 5,
with both of their nets routed again in round 2: each lies on M2 beside a
new hold buffer's pin (net8721 at 75.02, 16.15 um; net8715 at 73.57, 24.34
um; net8730 at 122.83, 11.56 um). With both nets free, a short that stays
put comes from the pins' access, that is from where the buffer stands
beside its neighbour. The next change to the stage is to legalize new
cells with a site of padding on each side; it has not been tried.

A standalone check of the routed database with the router's checker
(drt::check_drc over the lowest 100 um of the die) gave 634 markers, mostly
end-of-line keep-out on M2 and M3, where the router's last pass had
reported 0. It was not followed further; sign-off's layout deck judges the
GDS.

Final stage, GDS and sign-off
-----------------------------

``make top-gds`` on commit c453cbf ran the final stage and the GDS on trial
5's database. The final stage reads the ECO stage's figures again
(reports/final.txt): 60,091 cells without fill, 74.5% of the core without
fill, tiles included; setup +6.8 ps at SS and hold +7.3 ps at FF. Its trunk
table stopped on a non-numeric wire length (trunk_table_error in the
report); the table of the extracted routes above was written before.

The checks then ran side by side on that database and GDS (the scripts of
commit c453cbf; the sign-off with ``SIGNOFF_TOP_ARGS="--record -j 8"``):

.. code-block:: text

   signoff-top      see below
   flat-timing      FLAT TIMING PASS at SS FF
   top-check-final  floorplan checks passed
   cell-check       CELL CHECK PASS
   top-scan-sim     SCAN PASS 6 chains

The tile's own checks were not run again: its database is run r11's, on
which they passed.

Sign-off of the top (worst slack over all paths, from the timing reports):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +6.8 ps
     - +245.0 ps
     - +296.5 ps
     - +24.8 ps
     - +17.2 ps
     - +7.3 ps
   * - shift
     - +6,521 ps
     - +6,672 ps
     - +6,752 ps
     - +24.8 ps
     - +17.2 ps
     - +7.3 ps

The verdict was SIGNOFF FAIL: 25 checks passed; rtl, drc, slack and
electrical failed. The drc check ran the deck on 219 of the die's 1,092
windows and found 16 markers of rule M4.W.3 (a vertical M4 wire may not be
an even integer multiple of the minimum width) at x 100.4 to 100.6 um, in
the centre channel: the clock trunk, whose rule trunk_2w2s (commit 011fb5d)
draws M4 at twice the width. Power 220.0 mW at TT on the workload, tiles at
their own run's 12.72 mW each; the row of runs/signoff.csv is this run's.

The checks that passed include slack (30 of 31 items), electrical (13 of
14), lvs (7), routing (6; nets with a non-default rule held to the LEF's
spacing), ir (VDD 2.13%, 14.9 mV; VSS 1.97%), power, gatesim (22 items on
the final netlist), equiv, crossings and parasitics. The one failing item of
slack and of electrical is the pending row that had listed them: nothing
fails under it, so both rows were removed. The rtl check failed: 154 of
6,701 registers and four inputs of tile 0 differ from the RTL, with 67
registers of the RTL and 28 of the netlist without a partner. This
netlist's synthesis (run r11, 40,634 cells) merged and renamed other
registers than run r10's, for which the [[retimed]] list was written
(u_meter.sample_q[11] and its kin, u_update.u_fit.centre_work_q,
u_update.u_synth.level[*]). The list has not been redrawn; the item is
pending.

Flat timing (both netlists, each level's SPEF, one corner a session):

.. code-block:: text

   SS  worst setup +6.8 ps, worst hold +24.8 ps
       chain start -> tile 0: setup +454.8, hold +112.7, clock skew -11.3 ps
       tile 3 -> tile 4: clock skew -19.1 ps; tile 11 -> tile 12: +19.1 ps
       clock arrival at the tiles 489.4 to 513.5 ps, at the top's clk registers 521.3 ps
       neighbouring tiles at most 19.1 ps apart, a tile and the top 31.8 ps
   FF  worst setup +327.1 ps, worst hold +7.4 ps
       chain start -> tile 0: setup +688.2, hold +8.8, clock skew +25.9 ps
       clock arrival at the tiles 309.2 to 329.0 ps, at the top's clk registers 300.1 ps
       neighbouring tiles at most 16.2 ps apart, a tile and the top 28.9 ps

Both aims of the clock balance are missed: the tiles and the top's
registers differ by up to 31.8 ps (SS) and 28.9 ps (FF), and the
neighbouring tiles 3 and 4 (and 11 and 12, across the trunk's halves) by
19.1 ps (SS) and 16.2 ps (FF), against 15 ps. The hold paths that cross
those skews keep at least 8.8 ps.

Pictures
--------

runs/top_placed.png and runs/top_cts.png are this run's placement and
clock tree stage. runs/top_routed.png is its final database and
runs/top_clock_tree.png its clock nets alone on the final database: the
trunk up the centre channel with its row branches, and the register trees
in the strip. runs/top_small.png is the first, scaled down.
