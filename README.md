# Navarre-TEQ tilt equalizer

The tilt equalizer sits between the ADC front end and the channelizers of a
DOCSIS 4.0 cable modem SoC. It filters the whole 1.8 GHz downstream, four 12-bit
samples per 1.125 GHz cycle, through an 80-tap systolic FIR built from sixteen
copies of a hardened tile (`teq_tile`, five taps per phase). The top (`teq_top`)
holds the chain start and end, a swept band-power meter, a fit engine for cable
tilt and suckouts, a coefficient synthesizer and the AXI4-Lite registers. It is
implemented in ASAP7 with our own Yosys and OpenROAD scripts.

![The top, routed (run r10): sixteen tiles in two columns over the strip of the top's own logic](runs/top_small.png)

**Status.** The tile is signed off: `signoff run signoff/teq_tile.toml` gave
SIGNOFF PASS on run r07, and again, with 28 checks and the die-area goal, on
its rebuild of run r11 (same figures). The top is not signed off. Run r13
built it on the frozen 202.284 x 513.000 um die with a new clock trunk,
routed it with 0 violations and took it through the ECO stage to GDS
(commit c453cbf). Its sign-off run (`signoff run signoff/teq_top.toml
--record`) passes timing at SS, TT and FF in both modes (worst setup +6.8
ps at SS, worst hold +7.3 ps at FF), electrical, LVS, routing, IR drop,
power and the gate-level simulations, and fails two checks
(signoff/pending): drc, with 16 markers of rule M4.W.3 on the clock trunk,
whose double-width rule draws vertical M4 at an even multiple of the
minimum width, which the deck forbids; and rtl, since this netlist's
synthesis merged other registers than the one the check's [[retimed]]
list was written for. Flat timing across
both levels passes at SS and FF. The ECO stage's router left three M2
shorts beside new hold buffers. The RTL is frozen from commit e048094
(doc/specification.rst, RTL freeze), and the outlines and pin orders with
it (doc/integration.rst).

## Targets and results

Figures come from the runs named in each row (runs/index.rst). Run r07 (the
tile) was built from the files of commit 5f0671b and signed off on 53b4e71;
run r11 rebuilt it from 02a9613 with the same figures and signed it off on
7838d3f. Run r13 (the top) was built from af21a38 through global routing,
routed on 07fc24e and taken through the ECO stage, the final stage and GDS
on c453cbf; its sign-off, flat timing, floorplan, cell and scan checks ran
on that GDS and database (runs/r13_top_closure.rst).
Run r10 (the top) was built from the files of commit e048094 through the
clock tree and of 3dccb80 from global routing on; `make signoff` ran on
6d1c19b, and the top's sign-off again, with `--record`, on 69e2a80 (its row
in runs/signoff.csv). The bench figures are from the top's bench in CI.

| target | requirement | tile | top |
|---|---|---|---|
| setup, SS 0.63 V 100C, 5% OCV | 888.8 ps | +109.8 ps (r07, sign-off) | +6.8 ps (r13, sign-off; shift mode +6.52 ns) |
| hold | 8 ps uncertainty | +10.9 ps FF, +32.5 ps SS (r07) | +7.3 ps FF, +17.2 ps TT, +24.8 ps SS, both modes (r13, sign-off) |
| axi_clk | 1777.6 ps | | +225.8 ps SS (r13, final stage) |
| flat timing, both netlists and parasitics | | | pass: SS setup +6.8 ps, SS hold +24.8 ps, FF setup +327.1 ps, FF hold +7.4 ps (r13) |
| clock skew, tiles to the top's registers and between neighbouring tiles | 15 ps aim; neighbours 15 ps (design review, R9) | | tiles -17.8 ps SS, +22.2 ps FF from the top's clk registers (mean), up to 31.8 ps SS and 28.9 ps FF for the farthest tile; neighbouring tiles 19.1 ps SS, 16.2 ps FF, tiles 3 and 4 (r13, flat timing) |
| static IR drop | 0.5% tile, 2.5% top | 0.44% (r07) | 2.13% VDD (14.9 mV), 1.97% VSS, at the SoC's bumps with each tile at its own run's power (r13 sign-off) |
| power, TT, workload | | 12.72 mW (r07) | 220.0 mW: 16 tiles at 12.72 mW and the top's own cells (r13 sign-off) |
| utilization | 58% in the tile | 59.5% (r07) | 74.5% of the core without fill, tiles included (r13) |
| SLVT share | at most 32% of cells | 0.2% of 17,806 cells (r07, cell check in r13's checks) | 0.4% of the top's 48,613 cells, 0.2% of all 333,509 (r13 cell check) |
| outline | | 92.772 x 46.980 um (r07) | 202.284 x 513.000 um (r13) |
| channels between tiles | at most 12 um | | 10.0 um rows, 11.8 um north turn, 10.2 um centre (r13 cell check) |
| routing layers | M1 to M5 tile, M1 to M7 top | M2 to M5, 0 violations, DRC 0 (r07) | M2 to M7; 3 M2 shorts left by the ECO stage's router; sign-off routing and LVS pass (r13) |
| taps per tile | 3 to 5, nearest 22,000 cells | 5: 15,771 cells at synthesis (r07) | |
| top cells | 17,000 planned | | 40,634 at synthesis (r11, used by r13); 39,691 (r10) and 39,150 from the same RTL, see below |
| samples per cycle | 4 | | 4.000 (top bench, workload) |
| latency through tap 0 | at most 40 cycles | | 36 (top bench, workload) |
| tap update | at most 3,000 cycles | | 2,219 (top bench, workload) |
| slice registers in their slices | at sign-off | pass, 24 of 24 checks (r07) | |
| scan | full scan, shift at 100 MHz | 4 chains of 418 flops, shift simulation passes (r07, again in r10's make signoff) | 6 chains: 4 x 6,688 through the tiles, 6,415 clk and 274 axi_clk flops; shift simulation passes on the final netlist (r13) |

The top's own logic is about two and a third times the planned 17,000 cells.
It holds 6,689 flops: the control with its two 80-tap mirrors 2,224, the
meter 1,562, the fit and synthesizer 1,449 and the band store 832 (run r10's
placement report). Nothing was padded or cut.

## Open items

signoff/pending lists each sign-off item that fails, with its figure.

- The top's drc check (signoff/pending): 16 markers of M4.W.3 on the clock
  trunk in the centre channel. The trunk's rule (trunk_2w2s) doubles the
  width, and the deck forbids a vertical M4 wire at an even multiple of the
  minimum width. The rule's M4 width is to change (an odd multiple) and
  the top to be rebuilt from the clock tree on, with the trunk estimate
  fix below in the same run.
- The top's rtl check (signoff/pending): run r13's netlist comes from a
  synthesis that merged and renamed other registers than run r10's, and the
  check's [[retimed]] list, written for r10's, leaves 154 registers and four
  inputs of tile 0 unmatched. The list is to be redrawn from the check's
  points for this netlist, each entry an equal-register merge.
- The ECO stage's router left three M2 shorts on run r13, each between a
  new hold buffer's net and a neighbour, at the same place in all six
  passes with both nets routed again. Sign-off's routing and LVS checks
  pass on the GDS. The next change is to legalize the ECO's new cells with
  a site of padding on each side (runs/r13_top_closure.rst).
- Clock balance: on run r13's flat timing the tiles and the top's clk
  registers differ by up to 31.8 ps (SS) and 28.9 ps (FF), and neighbouring
  tiles by 19.1 ps (SS) and 16.2 ps (FF), against the 15 ps aim and design
  review R9. The estimates take the trunk's double-width wires at
  single-width resistance, so its buffers run 5 to 7 ps faster per stage at
  SS than the tree stage counted, and the two corners differ by more than
  any count of delay buffers can share out (the ECO's trim left -17.8 ps at
  SS and +22.2 ps at FF); the lower half of the trunk shares the centre
  channel with the feeds and routes longer. The fix is in the tree stage:
  the trunk estimated at its rule's resistance, and the feeds on tracks the
  lower arms do not share. It needs the top rebuilt from the clock tree on.
- The top's hand-off views and the release run wait
  for a top that signs off.

## Release 1.0

Not cut. The release waits for a `make signoff` from a clean clone that gives
SIGNOFF PASS at both levels. The hand-off target (`make handoff`) builds and
reads back every view of the tile; the top's half had not run to its end on
run r13 when these figures were written.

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
- The top's rtl check matches 55 registers that synthesis merged or renamed
  only through its random runs ([[retimed]] in signoff/teq_top.toml): 169 of
  23,440 compare points rest on 20,000 random cycles, and 56 registers
  behind the list never changed in them (run r10).
- Five of the top's drawn mutants survive. Four are equivalent and one
  (band 52's clock gate on the inverted clock) shows only in a read timing
  that the interface leaves open (runs/r10_top_rebuilt.rst).
- The clock estimates move between stages: on run r13 the tiles were 2.5
  ps ahead of the top's registers at the clock tree (SS), 37 ps at global
  route and 48 ps on the extracted routes. The ECO stage trims the balance
  on the extracted routes, where the tree stage cannot.
- Synthesis of the top does not repeat on this machine: the same RTL and
  script gave 40,634 and 39,150 cells in two runs, from an opt_expr step
  that orders a multiplexer's bits differently (run r11). The floorplan now
  takes the frozen die height whatever the count.
- The tile's Liberty views carry no on-chip-variation derate, so they read
  about 14 ps better at the tile's inputs than the tile's own timing
  (doc/integration.rst, hand-off views). The top's sign-off rests on them;
  flat timing does not.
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
