Integration notes
=================

The equalizer is one hard block (``teq_top``) that sits between the ADC front
end and the channelizers. It holds sixteen copies of a hardened FIR tile
(``teq_tile``) in two columns of eight and a strip of its own logic along the
south edge. Every signal pin is on that edge. These notes give the SoC team
what it needs to place, clock, power, test and time the block. What is seen
at the ports and the registers is in the interface document (Tilt equalizer
interface).

Figures are named by the run that made them (runs/index.rst). Sign-off and
flat timing figures of both levels are from run r14, on the tile's databases
of run r11 (which repeat run r07's figures) and the top's of runs r13 and
r14. Top figures marked "tile views" come
from timing of the top with each tile replaced by its timing abstract (the
Liberty view written from the tile's final database). Figures marked "flat"
come from flat timing of both final netlists with each level's parasitics.

Clocks
------

- ``clk`` is the ADC clock divided by four (1.125 GHz, 888.8 ps).
- ``axi_clk`` is the ADC clock divided by eight (562.5 MHz) from the same
  divider, rising with every other rising edge of clk.
- In scan shift both clocks run at 100 MHz from the tester, in phase.

The block times every path between clk and axi_clk at one clk period, with no
exception and no asynchronous crossing. Its constraints give both clocks zero
source latency and the same phase at the pins, so the block was balanced for
clk and axi_clk arriving at its pins at the same time. Inside the block the
clock tree stage delays the top's clk registers to the tiles' registers, and
the axi_clk registers to the mean of the clk registers.

.. list-table:: Insertion delay from the clock pins, run r14
   :header-rows: 1

   * - sinks
     - SS
     - FF
     - basis
   * - top's clk registers, mean
     - 521.3 ps
     - 300.1 ps
     - flat, and the final stage
   * - top's clk registers, spread
     - 497.6 to 562.4 ps
     - 286.2 to 326.9 ps
     - final stage
   * - tiles' registers
     - 489.5 to 513.5 ps
     - 309.2 to 329.0 ps
     - flat
   * - tiles' registers
     - 491.6 to 515.9 ps
     - 312.6 to 332.8 ps
     - final stage, tile views
   * - tiles' registers after the top's clk registers, by their means
     - -17.8 ps
     - +22.2 ps
     - final stage, tile views
   * - a tile and the top's clk registers, worst
     - 31.8 ps
     - 28.9 ps
     - flat
   * - neighbouring tiles, worst pair
     - 19.3 ps
     - 16.3 ps
     - flat
   * - top's axi_clk registers, mean
     - 551.6 ps
     - 322.8 ps
     - final stage, and sign-off
   * - top's axi_clk registers, spread
     - 543.4 to 557.5 ps
     - 315.8 to 327.2 ps
     - final stage

The top's axi_clk tree is delayed to meet the mean of the clk registers, and
the plan allows 30 ps between the two trees. Run r14's final stage reads
the axi_clk registers 30.4 ps (SS) and 22.7 ps (FF) after the mean of the
clk registers, 0.4 ps over that allowance at SS. Sign-off times every
crossing between the two clocks with these arrivals.

Any difference between clk and axi_clk at our pins adds directly to the skew
of the crossing paths, and the constraints leave no allowance for it beyond
the uncertainties (27 ps setup, 8 ps hold), which also cover jitter. The
sign-off reports of run r14 give these margins on the crossings:

.. list-table:: Crossing margins, run r14 sign-off (tile views)
   :header-rows: 1

   * - direction
     - setup, SS
     - hold, FF
   * - axi_clk to clk
     - +6.8 ps (u_axi_regs.request_index_q[4] to u_core_ctrl.shadow_ok_q)
     - at least +7.3 ps, the block's worst hold
   * - clk to axi_clk
     - +225.8 ps (u_core_ctrl.live_tap_q[407] to u_axi_regs.rdata_q[26])
     - +7.4 ps (u_core_ctrl.u_event_tx.toggle_q[4] to u_axi_regs.events_q[4])

An axi_clk that arrives later than clk at our pins eats the first row's
setup and the second row's hold, so it may lag clk by at most about 7 ps.
One that arrives earlier eats the other two. The first row's hold is known
only to be at least +7.3 ps, so a lead of up to 7 ps is covered. The SoC must deliver the two clocks matched to within that at
our pins and time the crossings in its own run with its real source
latencies.

Resets
------

``rst_n`` resets the core (the chain, the meter, the fit and the synthesizer)
and ``axi_rst_n`` the registers. Both are active low and may be asserted and
released asynchronously. Each passes a two-flop synchronizer and then acts
as a synchronous reset, so both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - registers cleared within
   * - ``rst_n``
     - 24 clk cycles
     - 8 clk cycles after the pin falls
   * - ``axi_rst_n``
     - 4 axi_clk cycles
     - 4 axi_clk cycles after the pin falls

A core reset is sequenced as follows:

- The synchronized request reaches the AXI side, which lowers awready, wready
  and arready and answers one axi_clk cycle later. The core enters reset only
  with that answer, so no transfer is accepted while the core is in reset.
  This takes at most 8 clk cycles from the pin.
- One clk edge in reset is enough for every part of the core. The reset then
  travels the tile chain with one register per hop, at the pace of the
  sample words.
- When rst_n rises, the request drops after the synchronizer and the port
  opens again. The first access is accepted in the first axi_clk cycle in
  which the ready outputs are high.
- eq_valid stays low until the first valid word after the reset has passed
  the chain (36 clk cycles).

The 24 cycles for rst_n are the 8 cycles that the core needs to enter reset,
with a margin of 16. The top bench holds rst_n low for 40 clk cycles or more
and axi_rst_n for 4 to 6 axi_clk cycles, each alone and in mid-traffic. The
four-state run adds a core reset of 16 clk cycles in mid-traffic, and checks
only that no control output is unknown. Shorter resets were not simulated.
Either reset may be applied alone, and the interface document gives what each
does.

Port timing
-----------

Budgets are the delay outside the block. They count from the mean clock
arrival at our port registers, which the insertion delays above give. Each
input is modelled with a BUFx2 (LVT) driver and each output with a 10 fF
load.

.. list-table:: Functional mode (constraints/teq_top.func.sdc)
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - adc_valid, adc_data
     - clk
     - 355 ps
     -
   * - eq_valid, eq_data
     - clk
     -
     - 400 ps
   * - s_axi_* inputs
     - axi_clk
     - 975 ps
     -
   * - s_axi_* outputs, irq
     - axi_clk
     -
     - 975 ps
   * - scan_in[4:0], scan_out[4:0]
     - clk
     - 355 ps
     - 400 ps
   * - scan_in[5], scan_out[5]
     - axi_clk
     - 975 ps
     - 975 ps
   * - rst_n
     - clk
     - at most 888.8 ps to the synchronizer, no hold check
     -
   * - axi_rst_n
     - axi_clk
     - at most 1777.6 ps to the synchronizer, no hold check
     -

In functional mode the scan ports carry no data. They keep the budgets of the
pins beside them so that every path is timed.

.. list-table:: Shift mode (constraints/teq_top.shift.sdc)
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - scan_in[4:0], scan_out[4:0], adc_*, eq_*
     - clk
     - 3 ns
     - 3 ns
   * - scan_in[5], scan_out[5], s_axi_*, irq
     - axi_clk
     - 3 ns
     - 3 ns
   * - rst_n, axi_rst_n
     -
     - at most 10 ns to the synchronizer, no hold check
     -

scan_en is a constant in both modes (low in func, high in shift) and has no
budget.

Pins
----

Every wide interface is on the south edge, because the front end and the
channelizers both sit south of the block. From west to east: adc_valid and
adc_data under tile 0, the AXI4-Lite port and irq in the middle, eq_valid and
eq_data under tile 15. Within a bus the bits follow the neighbour's bit order,
lane 0 at the west end. The order and the outline are given below, and were
frozen together with the RTL.

Outline and pins
----------------

The figures are from the floorplans of runs r07 (tile) and r13 (top), and
are frozen with the RTL (Tilt equalizer specification, RTL freeze).

.. list-table::
   :header-rows: 1

   * - level
     - width
     - height
     - area
   * - teq_top (die)
     - 202.284 um
     - 513.000 um
     - 103,772 um2
   * - teq_tile (each of 16)
     - 92.772 um
     - 46.980 um
     - 4,358 um2

Every pin of the top is on M5 along the south edge. The pin script of the top
(flow/top/pins.tcl) writes the order with each pin's x, and
doc/teq_top_pin_order.txt holds a copy: 230 pins from scan_in[0] at
x = 4.572 um in the west. doc/teq_tile_pin_order.txt holds the tile's, written
by flow/tile/pins.tcl: chain pins on M5, 198 on the south edge and 199 on the
north, bit slice by bit slice, and the clock, position and scan enable pins on
M4 at the east edge. The outline and the pin order are frozen, so a floorplan
that moves a pin or an edge is a change to this interface.

Pin layers
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - edge
     - layer
   * - teq_top
     - 230 signal pins
     - south
     - M5
   * - teq_top
     - VDD, VSS
     - over the whole die
     - M9 straps (M8 straps below them)
   * - teq_tile
     - 397 chain pins (in_* and scan_in south, out_* and scan_out north)
     - south and north
     - M5
   * - teq_tile
     - clk, tile_index, scan_en
     - east
     - M4
   * - teq_tile
     - VDD, VSS
     - over the whole tile
     - M6 straps

Signals use M1 to M7 in the top and M1 to M5 in the tiles. M8 and M9 carry
only power. The tile pins are internal to the block and listed for reference.

Scan
----

The block has six mux-D scan chains of SDFHx1 flops. Chains 0 to 3 enter at
the south edge under tile 0, pass every tile in chain order through the
channels, and leave at the south edge under tile 15. Chains 4 and 5 hold the
top's own flops, one clock each.

.. list-table:: Chains of run r13 (tiles from run r11)
   :header-rows: 1

   * - chain
     - clock
     - flops
     - path
   * - 0 to 3
     - clk
     - 6,688 each
     - the tile chain of the same number in all 16 tiles, 418 flops a tile
   * - 4
     - clk
     - 6,415
     - the top's clk flops, 14.1 mm of chain wire
   * - 5
     - axi_clk
     - 274
     - the top's axi_clk flops

Shift runs at 100 MHz with scan_en high, which also opens every clock gate
through its test enable. The chains were traced and simulated on the final
netlists (two-state): the tile's four chains and the top's six in run r14.

.. list-table:: Shift mode timing
   :header-rows: 1

   * - level
     - setup, SS
     - hold
     - run
   * - teq_tile
     - +6.46 ns
     - as functional mode (FF +10.9 ps)
     - r14 sign-off
   * - teq_top
     - +6.52 ns (tile views)
     - as functional mode (FF +7.3 ps, tile views)
     - r14 sign-off

scan_en is a constant in both modes' constraints, so its own paths (a buffer
tree to some 1,700 loads in each tile and the top's flops and clock gates) are
not timed in any run. The tester should change scan_en only while the clocks
are stopped.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal (0.63 V at the
SS corner). Each tile has its own grid with supply pins on M6, and the top's
M7 straps take them. The top's M8 and M9 straps are wide, and the M9 straps
are the block's supply pins.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - tile
     - top
   * - M1, M2
     - rails on every row, 0.018 um
     - rails on every row of the strip and the channels
   * - M5
     - straps 0.12 um, pitch 5.4 um
     - straps continuing the tiles' strap columns
   * - M6
     - straps 0.288 um, pitch 5.4 um, supply pins
     - straps 0.288 um, pitch 5.4 um
   * - M7
     -
     - straps 0.544 um, pitch 10.8 um, over the tiles
   * - M8
     -
     - straps 1.6 um, pitch 10.8 um
   * - M9
     -
     - straps 1.6 um, pitch 10.8 um, supply pins

The IR-drop analysis assumes the SoC's bumps on a 50 um grid for each rail:
VDD at x = 25 + 50i and y = 25 + 50j um and VSS at x = 50 + 50i and
y = 50 + 50j um, in die coordinates. Each bump is modelled as feed points on
the M9 straps of its rail under its 16 um pad, at the pad's centre and 7 um
north and south of it. On the frozen die that gives 180 VDD and 150 VSS points
(scripts/bump_sources.py writes them into signoff/teq_top.toml). A bump map
that differs from this one needs the analysis to be run again.

The static drop of 3% is shared as 0.5% inside each tile and 2.5% in the top's
grid, since the two add.

.. list-table:: Static IR drop at TT on the workload
   :header-rows: 1

   * - level
     - share
     - measured
     - power
     - run
   * - teq_tile
     - 0.5%
     - 0.44% VDD (3.1 mV), 0.35% VSS (2.5 mV)
     - 12.72 mW
     - r14 sign-off
   * - teq_top
     - 2.5%
     - 2.13% VDD (14.9 mV), 1.97% VSS (13.8 mV)
     - 220.0 mW (16 tiles at 12.72 mW, 16.5 mW of the top's own cells)
     - r14 sign-off
   * - sum
     - 3%
     - 2.57%
     -
     - r14

The top's run counts each tile as its own run's power. The sum adds the two
worst figures, which lie at different places.

Hand-off views
--------------

``make handoff`` builds the views of both levels into build/handoff/ from each
level's final database and sign-off run, and reads each view back before it
ends (``HANDOFF_LEVELS=teq_tile`` builds the tile's alone). NAME stands for
teq_top or teq_tile.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
   * - GDS (the top's with the tiles and the kit's cell layouts merged)
     - NAME.gds
     - layout, DRC and LVS of the chip
   * - LEF abstract, every occupied layer blocked
     - NAME.lef
     - placement and routing of the SoC
   * - Liberty at SS, TT and FF
     - NAME_SS.lib, NAME_TT.lib, NAME_FF.lib
     - timing and power of the SoC
   * - Verilog netlist with supply pins and physical cells
     - NAME.lvs.v
     - LVS and power-aware checks
   * - Verilog netlist without supply pins, fill, decap and tap cells
     - NAME.sim.v
     - simulation and static timing
   * - SPEF of each corner, as the sign-off run extracted it
     - NAME_SS.spef, NAME_TT.spef, NAME_FF.spef
     - static timing with our parasitics
   * - SDC of each mode, as read on the final database
     - NAME.func.sdc, NAME.shift.sdc
     - static timing of the SoC

The kit has one set of RC rules, so sign-off extracts each level once and the
three SPEF files of a level hold the same parasitics. The Liberty views are
timed with the flow's own parasitics, without set_driving_cell and
set_case_analysis.

The Liberty views leave out the 5% on-chip-variation derates of the
constraints, since write_timing_model times the arcs without them. The port
check of ``make handoff`` compares each level's SS view with that level's
own timing on its sign-off SPEF, port group by port group (run r14):

.. list-table:: SS Liberty against the level's own timing, run r14
   :header-rows: 1

   * - level
     - inputs, setup and hold
     - outputs, latest delay
     - outputs, earliest delay
   * - teq_tile
     - 12.8 to 20.3 ps better
     - 18.9 to 23.0 ps earlier (up to 37.6 ps)
     - up to 42.1 ps later
   * - teq_top
     - 24.6 to 44.3 ps better
     - 34.4 to 43.0 ps earlier (up to 47.7 ps)
     - up to 60.9 ps later

Every difference is on the optimistic side, and it grows with the clock
insertion delay that the derate scales (about 190 ps in the tile and 520
ps in the top at SS). The SoC should apply its own derates to the views or
time the block from its netlist, SPEF and SDC. Read back with those three
(the simulation netlist, each corner's SPEF and each mode's SDC), the block
gives the sign-off figures in functional mode within 0.9 ps at every corner
(run r14's read-back: the tile at SS +109.8 ps setup and +32.5 ps hold, at
FF +10.9 ps hold; the top at SS +6.8 ps setup and +24.8 ps hold, at FF
+7.3 ps hold). In shift mode the top's read-back gives hold at SS 32.5 ps
where sign-off gives 24.8 ps, and at TT 17.6 ps against 17.2 ps. OpenSTA
passes no rising edge through an ICG whose SE input is held at 1, so with
scan_en high the registers behind the clock gates go untimed there (the
meter's window bank among them, where sign-off finds its worst hold).
Sign-off times them. An SoC run of shift mode in OpenSTA must allow for
this.

The tile's Liberty views are timing abstracts, and the top's sign-off timing
rests on them. Flat timing of both netlists with both levels' SPEF is more
exact where tiles meet the top's logic: at the chain start of run r14 it
read hold at FF +8.8 ps against +7.3 ps with the tile views.

Sign-off state
--------------

.. list-table::
   :header-rows: 1

   * - level
     - databases
     - sign-off run on
     - verdict
   * - teq_tile
     - run r11, from commit 02a9613 (run r07's figures)
     - f5f5791 (release 1.0), ``make signoff`` and ``--release`` from a
       clean clone (run r14)
     - SIGNOFF PASS, 28 checks
   * - teq_top
     - run r13 through the ECO stage (af21a38, 07fc24e, c453cbf), run r14's
       final stage (6a2af4d)
     - f5f5791 (release 1.0), ``make signoff`` and ``--release`` from a
       clean clone (run r14)
     - SIGNOFF PASS, 29 checks (30 with the release's record check)

The RTL of both levels is frozen from commit e048094. In the same run flat
timing, the floorplan, slice and cell checks, the scan shift simulations
and the four-state runs of both levels passed. make found every stage's
inputs unchanged in the clone and rebuilt no database. The clock balance
misses its aims (Clocks above), and no sign-off check judges it.
