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
the top's bench in that sign-off.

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

Both levels pass sign-off. A clean clone of the release commit f5f5791 ran
`make signoff`, which gave SIGNOFF PASS at teq_tile (28 checks) and teq_top
(29 checks), and every own script passed: flat timing, the floorplan and
slice checks, the cell check, the scan shift simulations and the four-state
runs of both levels. The release runs (`signoff run ... --release`) passed
at both levels in the same clone (run r14, runs/r14_release.rst). make found
every stage's inputs unchanged and rebuilt no database, so the layouts are
those of runs r11 (tile) and r13 (top) with r14's final stage. A `make
signoff` from an empty build folder, which rebuilds both levels from RTL
(about eight hours here), has not been run on this commit; since the top's
synthesis does not repeat exactly, that run may end on another netlist. The
RTL is frozen from commit e048094 (doc/specification.rst, RTL freeze), and
the outlines and pin orders with it (doc/integration.rst).

## Release 1.0

Release 1.0 is commit f5f5791. From a clean clone of it, `make signoff`
gave MAKE SIGNOFF PASS (SIGNOFF PASS at both levels and every own script),
then `signoff run signoff/teq_tile.toml --release` and `signoff run
signoff/teq_top.toml --release` gave SIGNOFF PASS, and `make handoff` built
and read back every hand-off view of both levels into build/handoff/
(runs/r14_release.rst, which lists the views and their sizes). Commits after
it change only documents and run records. Closed: every sign-off check of
both levels and every own script. Open: the aims and weaknesses below, none
of them a sign-off check, and a `make signoff` from an empty build folder.

## Open items

signoff/pending is empty. These aims and weaknesses stay open:

- Clock balance, missed by three attempts: the tree balanced on global-route
  estimates (run r10: neighbours 21.7 ps, tiles 47 to 59 ps after the top),
  a new double-width trunk with its own feeds (run r13), and the ECO
  stage's trim on the extracted routes (runs r13 and r14). On run r14's
  flat timing, the best so far, the tiles and the top's clk registers differ by up to 31.8 ps (SS) and 28.9 ps (FF), and neighbouring
  tiles by 19.3 ps (SS) and 16.3 ps (FF), against the 15 ps aim and design
  review R9. Every hop meets timing with these skews. The estimates take
  the trunk's double-width wires at single-width resistance, so its buffers
  run 5 to 7 ps faster per stage at SS than the tree stage counted, and the
  two corners differ by more than any count of delay buffers can share out
  (the ECO's trim left -17.8 ps at SS and +22.2 ps at FF); the lower half of
  the trunk shares the centre channel with the feeds and routes longer. The
  fix is in the tree stage: the trunk estimated at its rule's resistance,
  and the feeds on tracks the lower arms do not share. It needs the top
  rebuilt from the clock tree on (about six hours to sign-off).
- axi_clk against clk: the final stage reads the axi_clk registers 30.4 ps
  (SS) after the mean of the clk registers, 0.4 ps over the 30 ps that the
  plan allows between the two trees (doc/integration.rst, Clocks). Sign-off
  times every crossing with it.
- The trunk rule in flow/top/cts.tcl still draws M4 at twice the minimum
  width; the final stage narrows it (run r14). The next route from the
  clock tree on should take the rule's M4 width at the minimum.
- The ECO stage's router left three M2 shorts on run r13, each between a
  new hold buffer's net and a neighbour, at the same place in all six
  passes. The deck, sign-off's routing check and LVS find nothing there.
  The next change is to legalize the ECO's new cells with a site of padding
  on each side (runs/r13_top_closure.rst).
- `make signoff` of run r14 rebuilt no database: no build from RTL in an
  empty folder has been run on the signed-off commit.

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
- The top's rtl check matches 67 registers that synthesis merged, renamed
  or recoded only through its random runs ([[retimed]] in
  signoff/teq_top.toml): 169 of 23,419 compare points rest on 20,000 random
  cycles, and 56 registers behind the list never changed in them (run r14).
  The list follows the netlist, so a new synthesis can need it redrawn.
- Five of the top's drawn mutants survive. Four are equivalent and one
  (band 52's clock gate on the inverted clock) shows only in a read timing
  that the interface leaves open (runs/r10_top_rebuilt.rst); run r14's sign-off drew the same five.
- The clock estimates move between stages: on run r13 the tiles were 2.5
  ps ahead of the top's registers at the clock tree (SS), 37 ps at global
  route and 48 ps on the extracted routes. The ECO stage trims the balance
  on the extracted routes, where the tree stage cannot.
- Synthesis of the top does not repeat on this machine: the same RTL and
  script gave 40,634 and 39,150 cells in two runs, from an opt_expr step
  that orders a multiplexer's bits differently (run r11), and 39,568 cells
  (5,492.2 um2) in a third run on commit 445ba8e (run r14). The floorplan
  takes the frozen die height whatever the count, but a build from an
  empty folder will not give the signed-off netlist, and its sign-off may
  need the [[retimed]] list redrawn. The runs first differ in the first
  opt_reduce pass. Two runs with read_slang on one thread (`-j 1`) gave
  40,438 and 39,467 cells, and two with address randomization off
  (`setarch -R`) 40,013 and 39,032; two runs with both gave the same
  netlist (39,839 cells). That pair is the only evidence so far. The
  change alters synthesis, so it waits for the next build from RTL.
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
