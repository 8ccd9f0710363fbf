# Navarre-TEQ tilt equalizer

The tilt equalizer sits between the ADC front end and the channelizers of a
DOCSIS 4.0 cable modem SoC. It filters the whole 1.8 GHz downstream, four 12-bit
samples per 1.125 GHz cycle, through an 80-tap systolic FIR built from sixteen
copies of a hardened tile (`teq_tile`, five taps per phase). The top (`teq_top`)
holds the chain start and end, a swept band-power meter, a fit engine for cable
tilt and suckouts, a coefficient synthesizer and the AXI4-Lite registers. It is
implemented in ASAP7 with our own Yosys and OpenROAD scripts.

![The top, routed (run r14): sixteen tiles in two columns over the strip of the top's own logic](runs/top_small.png)

## Targets and results

Figures come from the runs named in each row (runs/index.rst). The tile's
databases are run r11's, built from commit 02a9613 with the figures of run
r07. The top's are run r13's, built from af21a38 through global routing,
routed on 07fc24e and taken through the ECO stage on c453cbf, with the final
stage and GDS of run r14 on 6a2af4d. Sign-off, flat timing and the own
scripts ran on the release commit f5f5791 (`make signoff` in a clean clone,
run r14), with the same figures as on 6a2af4d. The bench figures are from
the top's bench in that sign-off. The table is release 1.0's: the release
1.1 build from an empty folder (run r16) did not finish the top.

| target | requirement | tile | top |
|---|---|---|---|
| setup, SS 0.63 V 100C, 5% OCV | 888.8 ps | +109.8 ps (r14 sign-off; shift +6.46 ns) | +6.8 ps (r14 sign-off; shift +6.52 ns) |
| hold | 8 ps uncertainty | +10.9 ps FF, +18.3 ps TT, +32.5 ps SS (r14 sign-off) | +7.3 ps FF, +17.2 ps TT, +24.8 ps SS, both modes (r14 sign-off) |
| axi_clk | 1777.6 ps | | +225.8 ps SS (r14, final stage) |
| flat timing, both netlists and parasitics | | | pass: SS setup +6.8 ps, hold +24.8 ps; FF setup +324.7 ps, hold +7.4 ps (r14) |
| clock skew, tiles to the top's registers and between neighbouring tiles | 15 ps aim; neighbours 15 ps (design review, R9) | | missed: tiles -17.8 ps SS, +22.2 ps FF from the top's clk registers (means), up to 31.8 ps SS and 28.9 ps FF for the farthest tile; neighbouring tiles 19.3 ps SS, 16.3 ps FF, tiles 3 and 4 (r14 flat timing) |
| static IR drop | 0.5% tile, 2.5% top | 0.44% (r14 sign-off) | 2.13% VDD (14.9 mV), 1.97% VSS, at the SoC's bumps with each tile at its own run's power (r14 sign-off) |
| power, TT, workload | | 12.72 mW (r14 sign-off) | 220.0 mW: 16 tiles at 12.72 mW and 16.5 mW of the top's own cells (r14 sign-off) |
| die area | goals 4,365 um2 tile, 103,772 um2 top | 4,358.4 um2, 92.772 x 46.980 um | 103,771.7 um2, 202.284 x 513.000 um (r14 sign-off) |
| utilization | 58% in the tile | 59.5% (r14 cell check) | 74.5% of the core without fill, tiles included (r14) |
| SLVT share | at most 32% of cells | 0.2% of 17,806 cells (r14 cell check) | 0.4% of the top's 48,613 cells, 0.2% of all 333,509 (r14 cell check) |
| channels between tiles | at most 12 um | | 10.0 um rows, 11.8 um north turn, 10.2 um centre (r14 cell check) |
| routing layers | M1 to M5 tile, M1 to M7 top | M2 to M5, DRC 0 (r14 sign-off) | M2 to M7, DRC 0 on 219 of 1,092 windows, routing and LVS pass (r14 sign-off); 3 M2 shorts in the ECO router's own report |
| taps per tile | 3 to 5, nearest 22,000 cells | 5: 15,771 cells at synthesis (r07) | |
| top cells | 17,000 planned | | 40,618 of the top's own at synthesis (40,634 with the 16 tile instances; r11, used by r13); 39,691 (r10) and 39,150 with the tiles from the same RTL, see doc/specification.rst, Cell counts |
| samples per cycle | 4 | | 4.000 (top bench, workload, r14 sign-off) |
| latency through tap 0 | at most 40 cycles | | 36 (top bench, workload) |
| tap update | at most 3,000 cycles | | 2,219 (top bench, workload) |
| slice registers in their slices | at sign-off | pass, 24 of 24 checks (r14) | |
| scan | full scan, shift at 100 MHz | 4 chains of 418 flops, shift simulation passes (r14) | 6 chains: 4 x 6,688 through the tiles, 6,415 clk and 274 axi_clk flops; shift simulation passes on the final netlist (r14) |

The top's own logic is about 2.4 times the planned 17,000 cells.
It holds 6,689 flops: the control with its two 80-tap mirrors 2,143, the
meter 1,557, the fit and synthesizer 1,449 and the band store 768 (run r11's
synthesized netlist). Nothing was padded or cut.

## Status

Release 1.0 (commit f5f5791) is the signed-off state: SIGNOFF PASS at both
levels, with every own script passing, on stage databases that make reused
(run r14). It was never built from RTL in an empty folder, and its flow
stops in the ECO stage whenever the clock trim removes a delay buffer
(Release 1.0 below).

Release 1.1, the block built from an empty folder, is not released. Its
build (run r16, runs/r16_release_1_1.rst) rebuilt the tile and the top from
RTL in a fresh clone: the tile signed off (SIGNOFF PASS teq_tile, 26 checks, with
its floorplan and slice check, scan shift simulation and four-state run
passing), and the top was synthesized, placed, given its clock tree,
routed with 0 violations and met setup on its extracted routes (+30.2 ps at
SS) before the ECO stage, which stopped on 6 shorts that its router left,
in two attempts (Open items). So the top has no final
database and its sign-off has not run; the figures below are still those
of release 1.0. The RTL is frozen from commit e048094
(doc/specification.rst, RTL freeze), and the outlines and pin orders with
it (doc/integration.rst); the tile's floorplan now takes the frozen outline
instead of sizing it from the netlist.

## Release 1.1 (not released)

Commits 0c9278d to 022b2a0 change the flow, not the RTL:

- Synthesis repeats exactly. The RTL is elaborated in a yosys process of
  its own and read back from RTLIL sorted by name (flow/common/elaborate.tcl),
  since splitnets had created wires in heap-address order. Four top and
  four tile syntheses in empty folders, in four fresh clones, gave one
  netlist each: top sha256 5775723c...71f8 (40,072 cells), tile
  dfdcafca...50ed (15,270 cells) (run r16).
- Equal registers keep their RTL form (keep on 35 of the top's flops and on
  one tile pair), so the top's rtl check lists 59 bits under [[retimed]]
  instead of 67.
- The tile's core takes the frozen outline; sized from the new netlist it
  had shrunk, narrowing the top's centre channel to 6.84 um and pushing the
  tile's south slices to 12 rows.
- The clock trunk stands beside the channel's M5 supply straps, tree east
  and feeds west, each on M5 tracks of its own; its wires are estimated at
  the trunk rule's resistance, and the rule keeps M4 at the layer's width,
  so the final stage's M4 correction is gone.
- Clock-gate setup checks count double in the tree and global route
  stages.
- The ECO stage reroutes every net of the delay chains, trims axi_clk
  against clk as well, stops when a loaded driver has no extracted
  parasitics, pads new cells by a site while legalizing them, takes up a
  net whose pin the router finds without access and routes again, gives
  the router seven passes a round, and fails on a short.
- `make signoff` takes SIGNOFF_TILE_ARGS, and its checks no longer rebuild
  a level whose build failed.

The figures of run r16, to the ECO stage: tile 15,270 cells at synthesis,
setup +93.1 ps at SS and hold +11.2 ps at FF in sign-off, 12.52 mW; top
40,072 cells at synthesis on the frozen die (202.284 x 513.000 um); global
route without overflow, setup +9.6 ps at SS with the gates' derate, hold
+12.0 ps at FF; detailed route 0 violations in 48 minutes on 14 threads;
on the extracted routes setup +30.2 ps at SS with no clock-gate enable
among the five worst, hold -3.0 ps (repaired by the ECO stage's ten hold
buffers), and the clock trunk on M5 (950.7 um of M5 and 11.3 um of M3,
against 275.7 and 630.8 um in release 1.0).

## Release 1.0

Release 1.0 is commit f5f5791. From a clean clone of it, `make signoff`
gave MAKE SIGNOFF PASS, then the release runs passed at both levels and
`make handoff` built and read back every view (runs/r14_release.rst). That
clone was given a copy of the stage databases: the tile's were run r11's
and the top's run r13's, built on three commits, with run r14's final
stage. make rebuilt no database, so release 1.0 was never built from RTL in
an empty folder, and its flow stops in the top's ECO stage whenever the
clock trim removes a delay buffer. A build of a236cdf (release 1.0's flow with documents added) from an empty folder here
gave yet another netlist of the top (39,503 cells) and ended in the top's
detailed route, killed for want of memory while other runs shared the
machine (run r15); release 1.0's ECO stage, run on release 1.1's routed
top, stopped at its wire check (`2 nets outside the ECO lost their routed
wire before detailed route: clk_delay_1_out clk_delay_2_out`, run r15),
since its clock trim had removed a delay buffer. The README of release 1.0
gave about eight hours for a build from an empty folder. Run r16 took 17
minutes for the tile from RTL to GDS and 64 minutes for the top from
synthesis through detailed route (48 of them routing, on 14 threads);
the ECO stage took 15 to 37 minutes to its stop, so a whole
build with sign-off would take about two and a half hours here, not eight.

## Open items

signoff/pending is empty; the open items below are not rows of it, since
release 1.1's sign-off has not run on a finished build.

- Release 1.1: the top's ECO stage stops on 6 shorts left by its router (run
  r16, below), so the build from an empty folder has no final top, and
  the top's sign-off, flat timing, the top's floorplan, scan and cell
  checks, the release runs and `make handoff` have not run on it.
- Clock balance, missed by three attempts (the tree balanced on global-route
  estimates, run r10; a double-width trunk with its own feeds, run r13; the
  ECO stage's trim on the extracted routes, runs r13 and r14), with a
  fourth in run r16: the trunk beside the channel's supply straps, its
  wires estimated at the rule's resistance. At global route run r16 read
  the tiles 7.5 ps before the top's registers at SS and 6.6 ps after them
  at FF, with neighbouring tiles within 0.7 ps; on the extracted routes
  before the ECO stage the tiles were 31.5 ps before at SS and 0.4 ps at
  FF (run r13: 48.1 and 1.4 ps), and the trim planned -6.9 ps (SS) and
  +13.9 ps (FF), within the 15 ps aim of design review R9, by removing one
  delay buffer. The flat figures on extracted routes, which the aim is
  judged on, need the final database and were not made. Release 1.0's figures (run r14 flat timing):
  tiles and the top's clk registers up to 31.8 ps (SS) and 28.9 ps (FF)
  apart, neighbouring tiles 19.3 ps (SS) and 16.3 ps (FF).
- axi_clk against clk: the ECO stage now trims axi_clk's chain against the
  clk registers; in run r16 it planned -3.6 ps (SS) and +4.7 ps (FF),
  against 30.4 ps at SS in release 1.0 (30 ps allowed, doc/integration.rst,
  Clocks).
- The ECO stage's router: run r16 needed two changes to get through it.
  A pass of the router stopped on a pin without an access point
  (DRT-1231) on a kept net that it had ripped up, on the same inputs each
  time; the stage now takes that net up and routes again. With three
  passes a round the router then left 15 violations, 6 of them M2 and M3
  shorts between rerouted nets, and the stage failed on them as it now
  must; it now has seven passes a round. With seven passes the same six shorts stayed (run r16,
  attempt 4): each is between a register's output net that a new hold
  buffer now loads and a neighbour's net beside the register's pins, and
  stays with both nets taken up. The padding of new cells does not reach
  them. The next change is in how the stage repairs such hold endpoints
  (a buffer placed where the register's pin can be reached, or sizing),
  untried.

## Known weaknesses

- This machine's yosys-abc maps wrongly from Liberty and crashes in &nf on
  it (run r06). Synthesis maps from a genlib written from the kit's Liberty,
  whose delays are one point per pin (20 ps transition, 2 fF load); placement
  repair then sizes the cells. On it, ABC mapped a CIC's 32-bit integrator
  adder as a 17-stage carry chain (run r10).
- CI compares the synthesized tile with the RTL only through three bench
  cases under Verilator (`make tile-netlist-bench`); the full comparison is
  the sign-off's rtl, equiv and gate-level checks, which need the final
  database and are not in CI. The top's synthesized netlist is not simulated
  in CI.
- The scan shift simulations are two-state (Verilator at the top), so they
  show a broken or misordered link but flag no unknown value.
- The top's rtl check matched 67 register bits that synthesis merged,
  renamed or recoded only through its random runs ([[retimed]] in
  signoff/teq_top.toml; 169 of 23,419 compare points on 20,000 random
  cycles in run r14). For the repeatable netlist the list was redrawn at 59
  bits, each group with its reason; the rtl check has not yet run on that
  netlist, since it needs the final database.
- Five of the top's drawn mutants survive. Four are equivalent and one
  (band 52's clock gate on the inverted clock) shows only in a read timing
  that the interface leaves open (runs/r10_top_rebuilt.rst); run r14's sign-off drew the same five.
- The clock estimates move between stages: on run r13 the tiles were 2.5
  ps ahead of the top's registers at the clock tree (SS), 37 ps at global
  route and 48 ps on the extracted routes; on run r16, with the trunk
  beside the straps, 3.0, 7.5 and 31.5 ps. The ECO stage trims the balance
  on the extracted routes, where the tree stage cannot.
- Synthesis of release 1.0's flow does not repeat: the top gave 40,634,
  39,150, 39,568 and 39,503 cells among other counts (runs r11, r14,
  r15). The flow after it elaborates in a process of its own and
  reads the design back sorted, and gave one netlist per level in every run
  since (run r16). A yosys version other than this machine's may still give
  another netlist.
- The Liberty views carry no on-chip-variation derate, so they read the
  tile's inputs 12.8 to 20.3 ps and the top's 24.6 to 44.3 ps better than
  each level's own timing, with outputs early or late by up to 61 ps
  (doc/integration.rst, Hand-off views; run r14). The top's sign-off rests
  on the tile's views; flat timing does not.
- In shift mode OpenSTA passes no clock through an ICG whose test enable is
  held at 1, so an OpenSTA run of the hand-off views leaves the registers
  behind the clock gates untimed (the top's read-back gives hold at SS
  32.5 ps where sign-off, which times them, gives 24.8 ps; run r14).
- The slice check allows ten rows from each edge; a register moved within
  those rows passes (run r12).
- The ECO stage takes the clock nets' double-spacing rules off while its
  router runs, since the router judged the nets' routed pin vias against
  the rails at the rule's spacing and could not clear them (run r13). The
  few wires it draws may then pass a clock net at the layer's spacing, not
  the rule's. Sign-off holds such nets to the layer's spacing as well.

## Repository

| folder | what |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbenches of the tile and the top |
| model/ | bit-exact reference model in Python and the vector generators |
| tests/cases/ | vectors that the generators write, committed with them |
| constraints/ | SDC by level and mode (func, shift), in ps and fF |
| flow/ | Yosys and OpenROAD scripts, one per stage, driven by the Makefile |
| signoff/ | sign-off configurations and the specification's limits |
| scripts/ | the project's own checks (floorplan, scan shift of both levels, netlist bench, four-state, flat timing, cells) and the bump source generator |
| runs/ | run table, run records and layout pictures |

## Tools

The flow needs Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3, GNU make and the ASAP7 kit with the
OpenROAD-flow-scripts platform files (`$FLOW_HOME/platforms/asap7`). Sign-off is
the installed `signoff` command, which the project needs and does not ship.

## Commands

| command | what |
|---|---|
| `bash .ci/run` | the test command: sources, benches, coverage and mutants of both levels, the tile flow to placement, the tile bench on the synthesized tile, early sign-off of both levels, floorplan check |
| `make tile-gds tile-views` | the tile from RTL to GDS and its timing views |
| `make top-place`, `make top-gds` | the top through detailed placement, or to GDS |
| `make signoff` | both levels to GDS, `signoff run` on each, and the own scripts |
| `make handoff` | hand-off views of both levels in build/handoff/ (GDS, LEF, Liberty by corner, netlists, sign-off SPEF, SDC), each read back; `HANDOFF_LEVELS=teq_tile` for the tile alone |
| `python3 -m unittest discover -s model` | the model's own tests |
| `python3 model/gen_cases.py`, `python3 model/gen_top_cases.py` | regenerate the vectors |
