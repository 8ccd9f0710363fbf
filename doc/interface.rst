Tilt equalizer interface
========================

The equalizer takes four 12-bit samples per core cycle, filters them with an
80-tap symmetric FIR and returns four 14-bit samples per cycle, 36 cycles later.
An AXI4-Lite port controls band-power sweeps, automatic tap updates and manual
tap loads. This document gives everything that is seen at the ports and the
registers. The arithmetic is in the Tilt equalizer specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, clk divided by two, rising with every other clk edge
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``adc_valid``
     - in
     - 1
     - clk
     - adc_data holds a valid word
   * - ``adc_data``
     - in
     - 48
     - clk
     - samples 4m to 4m+3, lane i at bits 12i+11 to 12i, two's complement
   * - ``eq_valid``
     - out
     - 1
     - clk
     - the group's newest input word was valid
   * - ``eq_data``
     - out
     - 56
     - clk
     - outputs 4m to 4m+3, lane i at bits 14i+13 to 14i
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 12, 1, 1
     - axi_clk
     - write address
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - axi_clk
     - write data
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - axi_clk
     - write response
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 12, 1, 1
     - axi_clk
     - read address
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - axi_clk
     - read data
   * - ``irq``
     - out
     - 1
     - axi_clk
     - interrupt, level, active high
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     - shift
     - scan chains; 0 to 3 pass the tiles, 4 holds the top's clk flops, 5 its axi_clk flops

AXI4-Lite carries no protection bits, since the block ignores them.

Data path
---------

Output lane i of group m is

.. code-block:: text

   y[4m+i] = saturate14(round_half_even(sum over k of h[k] x[4m+i-k] / 2^11))

where x counts a word with adc_valid low as four zeros, and h is the live tap
set, 12-bit with 11 fractional bits. Word m present at the adc pins in cycle c
gives group m on eq_data in cycle c+36. The stream never stalls, so exactly four
samples leave per cycle. eq_valid is high in cycle c+36 when adc_valid was high
in cycle c. Every output group is computed with one tap set, never a mix.

After a core reset the live and shadow sets hold the reset set: h[0] = 2047 and
every other tap 0, so y[n] is x[n] scaled by 2047/2048 and rounded.

Register map
------------

Addresses are byte addresses of 32-bit registers. Bits not listed read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x54455105
     - [31:8] 0x544551, [7:0] taps per tile
   * - 0x004
     - CTRL
     - RW
     - 0x1
     - [0] AUTO_UPDATE, [1] METER_SRC (0 output, 1 ADC input)
   * - 0x008
     - COMMAND
     - WO
     -
     - [0] SWEEP_START, [1] MANUAL_SWAP, [2] FIT_START; reads 0
   * - 0x00C
     - STATUS
     - RO
     - 0x18
     - [0] SWEEP_BUSY, [1] UPDATE_BUSY, [2] SWAP_IN_FLIGHT, [3] LIVE_VALID, [4] SHADOW_OK, [5] REQUEST_PENDING
   * - 0x010
     - EVENTS
     - W1C
     - 0
     - [0] SWEEP_DONE, [1] UPDATE_DONE, [2] SWAP_DONE, [3] SWAP_REFUSED, [4] UPDATE_SKIPPED, [5] SWEEP_UNFIT, [6] HOST_LOAD_LOST, [7] CORE_RESET
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - one enable per EVENTS bit
   * - 0x018
     - DWELL_LOG2
     - RW
     - 4
     - [3:0] log2 of the decimated outputs per band; a write above 10 stores 10
   * - 0x01C
     - TARGET
     - RW
     - 1024
     - [11:0] target level in 1/16 dB, unsigned
   * - 0x020
     - SUCK_THRESH
     - RW
     - 48
     - [11:0] smallest suckout depth that counts, 1/16 dB
   * - 0x024
     - TAP_INDEX
     - RW
     - 0
     - [6:0] tap written by the next TAP_DATA write; counts up after each, wrapping to 0 after 16T-1 (a write at an index of 16T or more writes no tap and wraps)
   * - 0x028
     - TAP_DATA
     - WO
     -
     - [11:0] value for shadow tap TAP_INDEX; reads 0
   * - 0x02C
     - BAND_INDEX
     - RW
     - 0
     - [5:0] band written by the next BAND_DATA write; counts up after each
   * - 0x030
     - BAND_DATA
     - WO
     -
     - [11:0] value for band result BAND_INDEX; reads 0
   * - 0x040 + 4w
     - WINDOW w (0 to 7)
     - RW
     - 0
     - [5:0] first band, [13:8] last band, [31] enable
   * - 0x060 + 4w
     - WINDOW_POWER w
     - RO
     - 0
     - [11:0] channel power of window w in the last sweep, 1/16 dB
   * - 0x080
     - FIT_SLOPE
     - RO
     - 0
     - slope of the last fit, 1/16 dB per band with 8 fractional bits, sign extended
   * - 0x084
     - FIT_OFFSET
     - RO
     - 0
     - offset of the last fit, 1/16 dB with 8 fractional bits, sign extended
   * - 0x088
     - FIT_SUCKOUT
     - RO
     - 0
     - [5:0] centre band, [14:8] width in bands, [27:16] depth in 1/16 dB
   * - 0x08C
     - FIT_USED
     - RO
     - 0
     - [6:0] bands used by the last fit
   * - 0x090
     - LIVE_OFFSET
     - RO
     - 0
     - correction offset of the live set, 1/16 dB, sign extended
   * - 0x094
     - LIVE_TILT
     - RO
     - 0
     - correction tilt of the live set, as FIT_SLOPE
   * - 0x098
     - LIVE_SUCKOUT
     - RO
     - 0
     - suckout of the live set, as FIT_SUCKOUT
   * - 0x09C
     - LIVE_SCALE
     - RO
     - 0
     - [13:0] scaling of the live set in 1/16 dB
   * - 0x100 + 4k
     - BAND k (0 to 63)
     - RO
     - 0
     - [11:0] power of band k in the last sweep, 1/16 dB
   * - 0x200 + 4k
     - LIVE_TAP k (0 to 16T-1)
     - RO
     - reset set
     - live tap k, sign extended

SWEEP_BUSY is set from the take of SWEEP_START until the sweep ends.
UPDATE_BUSY is set from the start of an update until its UPDATE_DONE or
UPDATE_SKIPPED, or until it is abandoned. SWAP_IN_FLIGHT is set from the
launch of a swap until its SWAP_DONE. REQUEST_PENDING is set from the
acceptance of a request write until the core takes the request.

Reads always answer OKAY; an unmapped address reads 0. A write answers SLVERR
and changes nothing when its address is unmapped or read-only, or when any
wstrb bit is low, or when COMMAND has more than one bit set.

The AXI4-Lite port takes one write and one read at a time. It accepts a write
one axi_clk cycle after both the address and the data are valid, and answers
it in the next cycle. Address bits [1:0] are ignored. awready, wready and
arready fall within 8 clk cycles after rst_n falls and within 4 axi_clk
cycles after axi_rst_n falls (bvalid and rvalid too for the AXI reset), and
stay low while either reset is asserted. A write to COMMAND, TAP_DATA
or BAND_DATA is not accepted while the request channel below is full; other
writes and all reads are.

Requests
--------

Writes to COMMAND, TAP_DATA and BAND_DATA become requests to the core. The core
takes them one at a time, in the order in which they were accepted. While a
request waits, the next such write is not accepted (awready and wready stay
low), and STATUS.REQUEST_PENDING is set. Other registers stay accessible.

.. list-table::
   :header-rows: 1

   * - request
     - when it is taken
     - effect
   * - tap write
     - when no update owns the tap bus
     - shadow tap written, its bit set in the host bitmap
   * - MANUAL_SWAP
     - when no update owns the tap bus
     - with SHADOW_OK: the shadow set becomes live, LIVE_VALID clears, SWAP_DONE follows after the flight; without: SWAP_REFUSED
   * - SWEEP_START
     - when no sweep runs, no update is pending and no swap is in flight
     - a sweep of 64 bands, then the window powers, then SWEEP_DONE
   * - FIT_START
     - as SWEEP_START
     - fit and update over the present band values
   * - band write
     - as SWEEP_START
     - band result written

A sweep ends when its window powers are done, and SWEEP_DONE shows in EVENTS
within 4 clk cycles. An update starts at the end of its sweep, or when
FIT_START is taken, and owns the tap bus until its swap is launched. Where
requests meet, the outcome is:

- A manual swap launched before the sweep ends marks the sweep unfit.
  SWEEP_UNFIT is raised with SWEEP_DONE, and no update follows.
- A tap write or swap issued during an update waits for the update's own swap,
  so it acts on the next shadow set. An update's writes and swap never
  interleave with host writes.
- An update that starts while the host has written part of a set overwrites
  that part, even when the writes were taken before the sweep ended.
  HOST_LOAD_LOST is raised and SHADOW_OK clears, so a manual swap is refused
  until the host has written all 16T taps again.
- A sweep requested while an update runs (until its swap has left eq_data, or
  until it is skipped or abandoned) starts only after that. A sweep therefore
  never straddles a swap that it caused.
- Band results do not change between the end of a sweep and the end of its
  update.
- A sweep takes the window enables, DWELL_LOG2 and its source (METER_SRC and
  LIVE_VALID) when it starts, each window's first and last band when a band
  result is added, about 45 cycles after that band ends, and AUTO_UPDATE when
  it ends. A WINDOW write during a sweep therefore changes the membership of
  the bands that end after it. The fit reads the windows in its first pass
  over the bands, from band 63 down to band 0, one band per clk cycle, so a
  WINDOW write during a fit can change the membership of the bands that it
  has not read yet.
- A fit with fewer than two used bands skips the update (UPDATE_SKIPPED). Only
  FIT_USED changes, and the live taps and parameters stay. A band is used when
  it lies in an enabled window (first <= k <= last), or when no window is
  enabled.
- SWAP_DONE is raised for every swap, manual or automatic, once the first group
  that uses the new set has left eq_data. For an update it comes together with
  UPDATE_DONE.
- LIVE_TAP, the LIVE registers, LIVE_VALID and SHADOW_OK change when the swap is
  launched, up to 55 cycles before SWAP_DONE.
- A COMMAND write with no bit set answers OKAY and does nothing.

Sweeps and updates
------------------

SWEEP_START measures bands 0 to 63, each for 40 (2 + 2^DWELL_LOG2) cycles,
then the enabled windows. The meter measures the equalizer output when
METER_SRC is 0 and LIVE_VALID is set, and the ADC input otherwise. With
AUTO_UPDATE set and a fit sweep, the fit and the coefficient synthesizer follow
at once. The new taps are live at eq_data at most 3,000 clk cycles after the
last band result. Their correction parameters then show in the LIVE registers
and LIVE_VALID is set. UPDATE_DONE is raised when the update's swap has left
eq_data.

A manual swap makes the shadow set live without parameters. LIVE_VALID clears
and the LIVE registers keep their values. The next sweep measures the ADC
input, so that its fit does not remove a correction that the live taps may
not have.

Resets
------

A core reset alone (rst_n low, axi_rst_n high):

- The AXI port first lowers its ready outputs, and only then does the core enter
  reset, so no transfer is accepted while the core is in reset.
- The chain, the meter, the fit and the synthesizer are cleared, both tap sets
  take the reset set, the live parameters become zero with LIVE_VALID set, and
  the band, window and fit results read 0.
- eq_valid stays low until the first valid word after the reset has passed the
  chain.
- An adc word taken while the core is in reset counts as zeros. With rst_n
  first high in cycle c, the word of cycle c+2 is the first that counts (c+3
  when the synchronizer resolves a cycle late).
- The registers keep their values. A request that the core had not taken is
  dropped. EVENTS.CORE_RESET is raised when the core enters reset. A core
  reset that begins while the AXI side is in reset, as at power-on in either
  release order, raises none.

An AXI reset alone (axi_rst_n low, rst_n high):

- CTRL, DWELL_LOG2, TARGET, SUCK_THRESH, TAP_INDEX, BAND_INDEX, the windows,
  EVENTS and IRQ_ENABLE take their reset values, and a request not yet taken
  is dropped. The band, window and fit results are kept.
- A running sweep stops at once. A running update is abandoned before its swap.
  If it had begun to write taps, SHADOW_OK reads 0 afterwards and a manual swap
  is refused until the host has written all 16T taps.
- The filter keeps running on its live taps, and the live parameters are kept.

Neither reset alone creates a false event in the other domain: no swap, sweep,
tap write or status event follows from a reset itself.

The first access after either reset ends is accepted in the first axi_clk cycle
in which the ready outputs are high again.

Interrupt
---------

irq is high while any EVENTS bit is set whose IRQ_ENABLE bit is set. Each event
sets its bit exactly once per occurrence.
