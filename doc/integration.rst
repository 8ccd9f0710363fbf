Integration notes
=================

These notes are for the SoC team that places the equalizer between the ADC
front end and the channelizers.

Clocks
------

- ``clk`` is the ADC clock divided by four (1.125 GHz, 888.8 ps).
- ``axi_clk`` is the ADC clock divided by eight (562.5 MHz) from the same
  divider, rising with every other rising edge of clk.
- Both clocks must arrive at our pins with matched latency. The block times
  every path between them at one clk period, with no exception, and has no
  asynchronous clock crossing.
- In scan shift both clocks run at 100 MHz from the tester, in phase.

Resets
------

- ``rst_n`` resets the core (filter, meter, fit, synthesizer) and ``axi_rst_n``
  the registers. Both are active low and may be asserted and released
  asynchronously. Each passes a two-flop synchronizer, and the core reset
  waits for the register side to stop accepting transfers and then travels the
  tile chain, so hold rst_n low for at least 24 clk cycles and axi_rst_n for at
  least 4 axi_clk cycles.
- Either reset may be applied alone. The interface document gives what each
  does, and neither creates a false event in the other domain.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - adc_valid, adc_data
     - clk
     - input delay 355 ps
   * - eq_valid, eq_data
     - clk
     - output delay 400 ps
   * - s_axi_* (both ways), irq
     - axi_clk
     - 975 ps
   * - scan_in, scan_out
     - clk and axi_clk in shift
     - 3 ns

Budgets count from the mean clock arrival at our port registers. Each port is
modelled with a BUFx2 (LVT) driver and a 10 fF load.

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

The figures are from the floorplans of runs r07 (tile) and r10 (top), and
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

Power
-----

- One supply pair, VDD and VSS, at 0.7 V nominal (the kit's corners).
- The block's top straps are on M8 and M9 and take the SoC's bumps, 50 um apart
  for each rail. The static drop budget of 3% is shared as 0.5% inside each tile
  and 2.5% in the top grid.
- Signals use M1 to M7. M8 and M9 carry only power.
