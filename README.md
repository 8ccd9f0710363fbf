# Navarre-TEQ tilt equalizer

The tilt equalizer sits between the ADC front end and the channelizers of a
DOCSIS 4.0 cable modem SoC. It filters the whole 1.8 GHz downstream, four 12-bit
samples per 1.125 GHz cycle, through an 80-tap systolic FIR built from sixteen
copies of a hardened tile (`teq_tile`, five taps per phase). The top (`teq_top`)
holds the chain start and end, a swept band-power meter, a fit engine for cable
tilt and suckouts, a coefficient synthesizer and the AXI4-Lite registers. It is
implemented in ASAP7 with our own Yosys and OpenROAD scripts.

![Routed tile](runs/tile_routed.png)

![Routed top](runs/top_routed.png)

**Status.** The tile is signed off: `signoff run signoff/teq_tile.toml` gave
SIGNOFF PASS on run r07, again inside `make signoff` of run r10. The top is
built to GDS (run r10): placed, scanned, clock tree, routed with 0 router
violations, extracted, with DRC 0. Its whole sign-off run fails on hold into
tile 0 at FF (-41.5 ps), on 55 pins over the slew limit and on setup by 0.06
ps at one clock-gate enable (see Open items). The block as a whole is
therefore not signed off. The RTL is frozen from commit e048094
(doc/specification.rst, RTL freeze), and the outlines and pin orders with it
(doc/integration.rst).

## Targets and results

Figures come from the runs named in each row (runs/index.rst). Run r07 (the
tile) was built from the files of commit 5f0671b and signed off on 53b4e71.
Run r10 (the top) was built from the files of commit e048094 through the
clock tree and of 3dccb80 from global routing on; `make signoff` ran on
6d1c19b, and the top's sign-off again, with `--record`, on 69e2a80 (its row
in runs/signoff.csv). The bench figures are from the top's bench in CI.

| target | requirement | tile | top |
|---|---|---|---|
| setup, SS 0.63 V 100C, 5% OCV | 888.8 ps | +109.8 ps (r07, sign-off) | -0.06 ps (r10, sign-off: one clock-gate enable), +9.7 ps at global route |
| hold | 8 ps uncertainty | +10.9 ps FF, +32.5 ps SS (r07) | -41.5 ps FF, -23.8 ps TT, +15.4 ps SS (r10, sign-off: 77 inputs of tile 0) |
| axi_clk | 1777.6 ps | | +191.3 ps SS (r10, final) |
| flat timing, both netlists and parasitics | | | SS setup -0.1 ps, SS hold +17.8 ps, FF setup +291.2 ps, FF hold -27.9 ps chain start to tile 0 (r10) |
| static IR drop | 0.5% tile, 2.5% top | 0.44% (r07) | 2.13% VDD (14.9 mV), 1.97% VSS, at the SoC's bumps with each tile at its own run's power (r10 sign-off) |
| power, TT, workload | | 12.72 mW (r07) | 220 mW: 16 tiles at 12.72 mW and 16.2 mW of the top's own cells (r10 sign-off) |
| utilization | 58% in the tile | 59.5% (r07) | 74.4% of the core without fill, tiles included (r10) |
| SLVT share | at most 32% of cells | 0.2% of 17,806 cells (r07, cell check in r10's make signoff) | 0.4% of the top's cells, 0.2% of all 332,645 (r10 cell check) |
| outline | | 92.772 x 46.980 um (r07) | 202.284 x 513.000 um (r10) |
| channels between tiles | at most 12 um | | 10.0 um rows, 11.8 um north turn, 10.2 um centre (r10 cell check) |
| routing layers | M1 to M5 tile, M1 to M7 top | M2 to M5, 0 violations, DRC 0 (r07) | M2 to M7, 0 router violations, routing check PASS (r10) |
| taps per tile | 3 to 5, nearest 22,000 cells | 5: 15,771 cells at synthesis (r07) | |
| top cells | 17,000 planned | | 39,691 at synthesis (r10), see below |
| samples per cycle | 4 | | 4.000 (top bench, workload) |
| latency through tap 0 | at most 40 cycles | | 36 (top bench, workload) |
| tap update | at most 3,000 cycles | | 2,219 (top bench, workload) |
| slice registers in their slices | at sign-off | pass, 24 of 24 checks (r07) | |
| scan | full scan, shift at 100 MHz | 4 chains of 418 flops, shift simulation passes (r07, again in r10's make signoff) | 6 chains: 4 x 6,688 through the tiles, 6,415 clk and 274 axi_clk flops; shift simulation passes on the final netlist (r10) |

The top's own logic is about two and a third times the planned 17,000 cells.
It holds 6,689 flops: the control with its two 80-tap mirrors 2,224, the
meter 1,562, the fit and synthesizer 1,449 and the band store 832 (run r10's
placement report). Nothing was padded or cut.

## Open items

signoff/pending lists each, with its figure. All come from run r10.

- Hold at FF into tile 0: 77 inputs of tile 0, driven from the chain start
  and the scan inputs, miss by up to 41.5 ps (23.8 ps at TT). After detailed
  routing the tiles' clock arrives 47 ps (SS) and 59 ps (FF) after the mean
  of the top's registers, against 4 ps at global route. Flat timing gives
  that hop -27.9 ps of hold at FF and +39.9 ps at SS. An ECO stage
  (flow/top/eco.tcl) was tried on a copy of the routed database: 61 hold
  buffers, but its detailed route worked over the whole die and was stopped
  (runs/r10_top_rebuilt.rst). It is not yet part of the flow.
- Flat timing across both levels: FF hold -27.9 ps into tile 0 (the same
  cause) and SS setup -0.1 ps (the same clock-gate enable).
- Slew: 55 pins over 320 ps (worst 380 ps at SS), on a placement buffer
  (BUFx10) that drives 85 loads across the strip.
- Setup at SS: -0.06 ps at one clock-gate enable in the control
  (u_core_ctrl.shadow_word[37]), from the AXI side's reset acknowledge.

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
- The top's clock balance is judged at global route, where the tiles' and
  the top's registers' arrivals agree within 4 ps; on the extracted routes
  the tiles are 47 to 59 ps later (run r10).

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
| `python3 -m unittest discover -s model` | the model's own tests |
| `python3 model/gen_cases.py`, `python3 model/gen_top_cases.py` | regenerate the vectors |
