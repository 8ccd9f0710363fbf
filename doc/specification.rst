Tilt equalizer specification
============================

The tilt equalizer (teq) sits between the ADC front end and the channelizers of
a DOCSIS 4.0 cable modem SoC. It filters the whole 1.8 GHz downstream, sampled at
4.5 GS/s (4.8 GS/s in the faster grade) and delivered as four 12-bit samples
per core cycle, through one systolic 80-tap FIR. It measures the band power of
its own output (or of its input), fits the cable tilt and any suckout, and
loads new taps without a glitch. It is built in ASAP7 for a core clock of
1.125 GHz or 1.2 GHz (Speed grades) as two levels: a hardened FIR tile
(``teq_tile``) placed sixteen times, and a top (``teq_top``) that holds the
chain start and end, the power meter, the fit engine, the coefficient
synthesizer and the AXI4-Lite registers.

What is seen at the ports and the registers is in the interface document
(Tilt equalizer interface). This document gives the internal structure, the
arithmetic that the reference model reproduces bit for bit, the floorplan and
the clocking.

Sizes
-----

The sizes live in ``rtl/teq_pkg.sv``, and the model reads T from it.

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``TAPS_PER_TILE`` (T)
     - 5
     - taps per tile and phase, 3 to 5
   * - ``TILES``
     - 16
     - tiles in the chain
   * - ``LANES``
     - 4
     - samples per word, and phases of the filter
   * - ``TAPS``
     - 16T = 80
     - filter length
   * - ``PRODUCT_GROUPS``
     - (T + 1) / 2 = 3 (2 at T = 3 and 4)
     - product groups per phase, each with one product register pair
   * - ``SAMPLE_W``
     - 12
     - input sample width
   * - ``TAP_W`` / ``TAP_FRAC``
     - 12 / 11
     - tap width and its fractional bits (Q1.11)
   * - ``TAP_ADDR_W``
     - 7
     - global tap index on the tap bus
   * - ``SUM_HOP`` (P)
     - 3 (2 at T = 3 and 4)
     - sum registers per tile hop
   * - ``REALIGN`` (d)
     - 4P - T - 4 = 3
     - lanes by which a tile delays the sample stream, beyond its one register
   * - ``UNIQUE_TAPS`` (M)
     - 8T = 40
     - unique taps of the symmetric set
   * - ``SUM_W``
     - 30
     - partial sum width, enough for 80 products of 2^22
   * - ``OUT_W``
     - 14
     - output sample width
   * - ``TILE_SCAN_CHAINS``
     - 4
     - scan chains through each tile

The sample, tap and output widths are the customer's. The other sizes follow
from the data path:

- T = 5 lies in the accepted range of 3 to 5, and the tile at five taps comes
  nearest to the planned 22,000 cells (run r01, and Cell counts below).
- P is the smallest number of sum registers per hop with d = 4P - T - 4 at
  least 0, because the sample word has one register per hop and a tile can
  only delay it further. T = 5 gives P = 3 and d = 3, and T = 3 and 4 give
  P = 2.
- The tile's window of two words (eight samples) holds every sample that the
  tile reads. Slot T-1 of phase 0 reads w[5-T], so T is at most 5, and the
  outgoing word w[4-d] to w[7-d] allows d up to 4.
- Slots 2g and 2g+1 of a phase share product group g, and at odd T the last
  slot has a group of its own, so a phase has (T + 1)/2 groups. A product
  with its Booth row bias lies in [0, 2^24) (Product path), so a group of two
  products needs 25 bits and a group of one 24.
- The taps are symmetric (h[k] = h[16T-1-k]), so the synthesizer computes
  M = 8T of them.
- The tap bus addresses the 16T taps, at most 80, so its index needs 7 bits.
- A product of a 12-bit sample and a 12-bit tap is at most 2^22 in
  magnitude, so 80 of them stay below 2^29 and a 30-bit two's-complement sum
  never overflows.
- The latency through tap 0 is 9 + 15P - (15T - r0)/4 cycles with
  r0 = 15T mod 4 (Chain start and chain end): 36 at five taps, 24 at four
  and 28 at three, all within the bound of 40 (4 cycles of margin at five
  taps).

Cell counts
~~~~~~~~~~~

The plan estimated 22,000 cells for the tile (at four taps) and 17,000 for
the top's own logic, about 369,000 in all. The table compares these with
synthesis and with the final layouts, by run. Cells after layout are counted
as the cell check counts them, without fill, decap and tap cells.

.. list-table::
   :header-rows: 1

   * - level
     - plan
     - synthesis
     - after layout
     - runs
   * - teq_tile, frozen RTL
     - 22,000 (at four taps)
     - 15,771 (2,208.5 um2, 1,672 flops, 6 clock gates)
     - 17,806 (18,411 with the 605 tap cells)
     - r06, r07, r13 cell check
   * - teq_tile, two-tap product groups
     - 22,000 (at four taps)
     - 14,020 (1,969.8 um2, 1,329 flops, 6 clock gates)
     - run r20's final figure follows its sign-off
     - r20 synthesis
   * - teq_top, own logic
     - 17,000
     - 40,618 (5,623.4 um2, 6,689 flops, 150 clock gates)
     - 48,613
     - r11, r13 cell check
   * - teq_top with 16 tiles
     - 369,000
     -
     - 333,509
     - r13 cell check

The top's synthesis report counts the sixteen tile instances as cells, so its
totals are 16 above the top's own logic. Synthesis of the top does not repeat
exactly. From the same frozen RTL and script it gave 39,691 cells
(5,505.1 um2) in run r10, and 40,634 (5,623.4 um2) and 39,150 (5,440.5 um2)
in two later runs (run r11). The logs first differ in an opt_expr step that
orders the bits of one multiplexer input differently, and ABC then maps the
two networks apart. Runs r13 and later use the 40,634-cell netlist, which is
the one in the table. The tile's synthesis repeated exactly (run r11).

The tile's estimate is about 1.6 times what the RTL needs at five taps
(run r20), and 1.7 times at four. At four taps the tile synthesized to 12,717
cells, and to 13,096 once the products were compressed in the second product
stage (runs r01 and r02, before the mapping of run r06). Five taps add one
multiplier to each phase and a third sum register to each hop. Releases 1.1
and 1.2 synthesized to 15,270 cells and 1,673 flops with one product register
pair per tap (runs r16 and r19). Summing two taps ahead of one pair (Product
path) brought the tile to 14,020 cells and 1,329 flops in run r20, where ABC
maps without its structural choices. With them the same RTL mapped to 20,306
cells (run r20 trials). The plan gives no breakdown of its estimate, so the
7,980 cells by which it exceeds the synthesized tile cannot be assigned to a
unit.

The 1,329 flops of run r20's synthesized netlist, counted by instance name,
are:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - bits
   * - first product register
     - 536
     - 46 of the 50 bits of each two-tap group (eight groups) and 42 of the
       48 bits of each slot-4 group (four groups)
   * - second product register
     - 232
     - 58 of each phase's 60 bits
   * - incoming and outgoing sums
     - 240
     - 2 x 120
   * - taps
     - 150
     - five active taps held as six Booth digits (18 bits each) and five
       shadow taps of 12 bits
   * - window
     - 103
     - 96 sample bits and 7 valid flags, since nothing reads the oldest flag
       at d = 3
   * - control pipeline
     - 63
     - P stages of 21 bits (valid, 7 address bits, 12 data bits and swap)
   * - reset and valid flags
     - 5
     - rst_q, the product clear and the three group valid stages

Synthesis removes the register bits that are constant zero, and every one of
them follows from the shape of the carry-save trees:

- Bit 0 of every carry word, because a compressor's carry enters the column
  above the one that produced it.
- Carry bits 1 and 2 of a two-tap group, carry bits 1, 2, 3 and 5 of a
  slot-4 group, and carry bit 1 of the second product register. The lowest
  columns hold few bits, since the Booth rows start two bits apart and the
  groups' carry words start at bit 3 or 4. By the tree's last level the
  columns below these carry bits hold a single bit, which passes to the sum
  word and produces no carry.
- Sum bit 24 of a two-tap group and sum bit 23 of a slot-4 group. The rows
  end at bit 22, and the columns above receive only carries. At the last
  level the top column is empty, so its only value is the carry from the
  column below, which the carry word holds.

Layout adds 2,035 cells to the tile. Counted by instance name in its final
netlist (run r11, which repeated run r07 at every stage), they are:

- 662 hold buffers
- 578 buffers from placement and timing repair
- 402 buffers at the ports and on the scan signals
- 394 cells of the clock tree (226 buffers, 166 dummy loads and 2 delay
  buffers)

One tie cell is removed. The final tile holds 17,806 cells, 81% of the
estimate. The function was neither padded nor cut to approach it.

The top's own logic is about 2.4 times its estimate at synthesis and 2.9
times after layout. Its 6,689 flops, counted by instance name in the
synthesized netlist of run r11, are the control with its two 80-tap mirrors
2,143, the meter 1,557, the fit and synthesizer 1,449, the band store 768,
the chain end 292, the AXI registers 272, the chain start 204 and the two
reset synchronizers 4. The mirrors are copies of the tiles' shadow and active
sets for LIVE_TAP readback. The plan counted about 2,000 bits of flip-flop
arrays for the band results, the parameters and the tap staging, where the
RTL holds both mirrors (1,920 bits) and the 64 band results (768 bits) beside
the pipelines of the meter's two mixers and CIC filters and of the fit's and
synthesizer's arithmetic. The 150 clock gates are one per mirrored shadow
tap (80), one for the live mirror, one per band result (64) and five in the
meter. On the earlier RTL of run r03 (36,432 cells) the meter took about
13,600 cells, the fit and synthesizer about 12,000, and the control with the
mirrors and the band store about 11,400.

Layout adds 7,995 cells to the top's own logic. Counted by instance name in
run r13's final netlist, they are:

- 4,827 hold buffers, 69 of them from the ECO stage
- 1,692 cells of the clock trees (1,054 tree buffers, 561 dummy loads, and 77
  buffers of the trunk, the clock ports and the delay chains)
- 1,274 buffers from placement and timing repair
- 204 buffers at the ports and on the scan signals

Two tie cells are removed. With its sixteen tiles the final top holds
333,509 cells (run r13's cell check), 48,613 of them the top's own. That is
90% of the planned 369,000, because the sixteen tiles come to 67,104 cells
below their estimate and the top's own logic to 31,613 above its own.

Filter
------

Output sample n is

.. code-block:: text

   acc[n] = sum over k = 0 .. 16T-1 of h[k] * x[n-k]
   y[n]   = saturate14(round_half_even(acc[n] / 2^11))

where x are the 12-bit two's-complement input samples (a word with adc_valid
low counts as four zeros), h[k] are the 12-bit taps with 11 fractional bits, and
acc is exact (it never exceeds 30 bits). Rounding is half to even at bit 11,
and saturation clamps to -8192 .. 8191. Word m carries samples 4m to 4m+3, lane
i (bits 12i+11 to 12i) holding sample 4m+i. Output group m carries y[4m] to
y[4m+3] in the same lane order, 14 bits a lane.

Tile
----

The chain reverses the tap order. Tile t (t = 0 at the chain start, 15 at the
chain end) holds taps kbase(t) = T(15-t) to kbase(t)+T-1. Its slot j holds tap
kbase(t)+j. Samples and partial sums both flow from tile 0 to tile 15.

Ports
~~~~~

Chain inputs are on the south edge and chain outputs on the north edge, each bit
at the same x on both edges. The clock, tile_index and scan enable are on the
east edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``tile_index``
     - in
     - 4
     - position t in the chain, tied by the top
   * - ``in_rst`` / ``out_rst``
     - in / out
     - 1
     - core reset, active high, one register per hop
   * - ``in_sample`` / ``out_sample``
     - in / out
     - 48
     - sample word, lane l at bits 12l+11 to 12l
   * - ``in_sample_valid`` / ``out_sample_valid``
     - in / out
     - 4
     - valid flag of each lane of the sample word
   * - ``in_sum`` / ``out_sum``
     - in / out
     - 120
     - partial sums, phase i at bits 30i+29 to 30i
   * - ``out_sum_valid``
     - out
     - 1
     - valid flag of the newest sample in the group of ``out_sum``
   * - ``in_tap_valid`` / ``out_tap_valid``
     - in / out
     - 1
     - tap bus write strobe
   * - ``in_tap_addr`` / ``out_tap_addr``
     - in / out
     - 7
     - global tap index k, 0 to 16T-1
   * - ``in_tap_data`` / ``out_tap_data``
     - in / out
     - 12
     - tap value
   * - ``in_swap`` / ``out_swap``
     - in / out
     - 1
     - swap flag
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 4
     - scan chains, south to north

Cycle behaviour
~~~~~~~~~~~~~~~

A register written "r <= v" takes v at the rising edge that ends cycle n and
holds it through cycle n+1. Every register below is clocked by clk.

Reset. ``rst_q <= in_rst`` and ``out_rst = rst_q``. While rst_q is high, at each
edge the window, its valid flags, both sum registers, out_sum_valid and the
control pipeline are cleared, and the active and shadow taps are loaded with
the reset set (global tap 0 = 2047, every other tap 0). The first product
register has no reset. Instead the second product register is cleared while
rst_q is high and for one edge after, so the sums behave as if the whole
multiply pipeline were cleared.

Window. The window holds eight samples w[0] to w[7] and their valid flags, w[7]
the newest. Each cycle w[0..3] <= w[4..7] and w[4+l] <= in_sample lane l. The
outgoing word is taken from the window with no further register:
out_sample lane l = w[4-d+l], and likewise its valid flags.

Products. In phase i (0 to 3) slot j (0 to T-1) multiplies active tap j by
w[4+i-j]. The products pass two pipeline registers (carry-save allowed), so
the products added in cycle n come from the window and active taps of cycle
n-2. The first register holds the products of slots 2g and 2g+1 summed in
product group g, and the second the sum of the phase's groups (Product path).

Sum stage. For each phase i

.. code-block:: text

   out_sum[i](n) = (in_sum[i](n-P) + sum over j of tap(n-3)[j] * w(n-3)[4+i-j]) mod 2^30

where v(n) is the value during cycle n, w(n-3) and tap(n-3) are the window and
active taps three cycles earlier, and out_sum comes straight from the register
out_sum_q. The incoming sum is registered at the south edge in in_sum_q. At
P = 2 it joins the products in the last stage, and at P = 3 it joins the
product tree ahead of the second product register, which gives it the hop's
third register.
``out_sum_valid`` follows the valid flag of w[7] with the same three-cycle delay
as the product path.

Control pipeline. The tap bus and swap flag pass P registers, c[0] at the south
edge to c[P-1] at the north edge, and ``out_tap_*``/``out_swap`` come from c[P-1].
While c[0] holds a write whose index k has floor(k/T) = 15 - tile_index, shadow
slot k mod T takes the data at the end of that cycle. While c[0] holds a swap,
the active taps take the shadow taps at the end of that cycle, so the products
of the next cycle use the new set. A write and a swap in the same word swap
first: the active set takes the old shadow value and the shadow slot takes the
new data.

Clock gating. The active taps are gated by (swap or reset) and each shadow slot
by (a write to that slot or reset), through the clock gate wrapper with its test
enable on scan_en.

Scan. scan_in and scan_out are declared in the RTL and tied (scan_out low). The
flow replaces the flip-flops by mux-D scan flops and stitches four chains.

Product path
~~~~~~~~~~~~

Each phase has its own product path of three register stages. With the
window and active taps of cycle m, the registers hold:

.. list-table:: Product path of phase i at five taps
   :header-rows: 1

   * - register
     - cycle
     - logic ahead of it
     - bits
   * - first product register, ``phase[i].group[g].u_mul.product_sum_q``
       and ``product_carry_q``
     - m+1
     - the Booth rows of slots 2g and 2g+1 (13 rows, five carry-save
       levels), or of slot 4 alone (7 rows, four levels)
     - a 25-bit sum and carry pair for groups 0 and 1, a 24-bit pair for
       group 2
   * - second product register, ``phase[i].u_sum_stage.phase_sum_q``
       and ``phase_carry_q``
     - m+2
     - the three groups' sums and carries, the correction and the incoming
       sum (8 operands, four levels)
     - a 30-bit sum and carry pair
   * - ``out_sum_q``
     - m+3
     - the carry-propagate adder
     - 30

- The active taps are held as six radix-4 Booth digits each (negate, one,
  two). Digit k selects 0, x or 2x of the 12-bit sample w into a 13-bit row
  at bit 2k, and a negative digit takes the row's ones' complement.
- The row's sign bit goes in inverted, which adds 2^(12+2k) to the row and
  2^12 x 1365 to a product's six rows. A product with this bias lies in
  [0, 2^24), so it needs no sign extension.
- A negative digit's +1 goes into bit 2k of the next digit's row, which
  starts at bit 2k+2. The last digit's +1 has a row of its own at bit 10,
  and in a two-tap group a half adder joins the two taps' last +1s into one
  row. A group of two taps thus compresses 2 x 6 + 1 = 13 rows, and slot 4
  its 6 + 1 = 7.
- The rows of a two-tap group add up to less than 2^25, so no compressor
  in the tree ever drops a carry out of bit 24, and the pair holds the sum
  exactly. Slot 4's pair takes a zero as bit 24 in the sum stage.
- The correction, -T x 2^12 x 1365 modulo 2^30, takes the bias of all T
  products off at once. At P = 3 the incoming sum from in_sum_q joins this
  tree, and the last stage holds only the adder. At P = 2 the tree has
  2 x PRODUCT_GROUPS + 1 operands, and the incoming sum joins the second
  product register's pair in a 3:2 compressor ahead of the adder.

Chain alignment
~~~~~~~~~~~~~~~

Let b(t) be the cycle in which tile t's window holds the samples of group m,
with w[7] = x[4m + 3 - kbase(t)]. Tile t's out_sum carries group m in cycle
b(t) + 3, and b(t+1) = b(t) + P. The stream reaches the next tile one cycle and
d samples later, 4 + d = 4P - T samples in all, while the needed samples move on
by T, so every tile sees the same alignment. A swap flag that tile t holds in
c[0] in cycle b(t) - 1 therefore takes effect for group m in every tile: groups
before m use only old taps and groups from m on only new ones.

Chain start and chain end
-------------------------

The chain start sits under tile 0. ``adc_q`` registers adc_valid and adc_data
at the pins. ``fill_q`` then holds the word with invalid words replaced by
zeros, delayed by r0 = 15T mod 4 samples (r0 = 0 at four taps) so that tile 0
sees the alignment of the previous section, together with four lane valid flags.
fill_q drives tile 0's in_sample and in_sample_valid, and tile 0's in_sum is
tied to zero.

The chain end sits under tile 15. ``end_q`` registers tile 15's out_sum and
out_sum_valid, ``round_q`` holds the four rounded and saturated lanes, and
``eq_q`` drives eq_data and eq_valid at the pins. The three valid flags are
cleared by the core reset and again while tile 15's reset hop is high, so no
group from before a reset is marked valid.

Of word m at the adc pins in cycle c, the first 4 - r0 samples are in fill_q
in cycle c+2 and the others one cycle later. In cycle c+3 tile 0's window
holds w[7] = x[4m + 3 - r0], so it serves group m + (15T - r0)/4. Group m is
therefore in tile 0's window in cycle b(0) = c + 3 - (15T - r0)/4 and in tile
15's window in b(0) + 15P. Tile 15's out_sum carries it three cycles later,
end_q one cycle after that, round_q one more and eq_data one more. At five taps
(P = 3, r0 = 3) this is b(0) = c - 15, tile 15 in c+30, out_sum in c+33 and
eq_data in cycle c+36. The latency through tap 0 is therefore 36 cycles at
five taps (24 at four and 28 at three).

Tap bus and swap
----------------

One launch register at the chain start (``launch_q``, that is
launch_tap_valid_q, launch_tap_addr_q, launch_tap_data_q and launch_swap_q)
drives tile 0's in_tap_valid, in_tap_addr, in_tap_data and in_swap, so writes
and swaps keep their order in every tile. It has two sources, the host request
channel and the coefficient synthesizer. While an update owns the bus, from
its start until its swap is launched, host tap writes and swaps wait. They
also wait for one cycle after every swap launch, so that two SWAP_DONE toggles
never fall within one axi_clk cycle.

A swap that launch_q holds in cycle s reaches tile t's c[0] in cycle s+1+tP
and takes effect for the group that is in tile 0's window in cycle s+2. That
group is in tile 15's window in cycle s+2+15P and leaves eq_data six cycles
later, in cycle s+53 at five taps (s+38 at four). The top counts
``SWAP_FLIGHT`` = 15P + 10 = 55 cycles (40 at four taps) from the cycle in
which it decides the launch, one before launch_q holds it. It raises SWAP_DONE
in cycle s+54, the cycle after the group was on eq_data, and a sweep can start
from the next cycle on.

Shadow state. The core keeps a host-written bitmap (one bit per tap) and a flag
``shadow_ok``:

- a core reset loads the reset set into both sets, sets shadow_ok and clears
  the bitmap;
- a swap clears the bitmap;
- a host tap write sets its bit, and sets shadow_ok once every bit is set;
- when the synthesizer starts streaming, a nonzero bitmap raises
  ``HOST_LOAD_LOST``, and the bitmap and shadow_ok are cleared;
- when the synthesizer has written every tap, it swaps, and sets shadow_ok
  unless it raised HOST_LOAD_LOST when it started;
- an update abandoned after it started streaming leaves shadow_ok clear
  (STATUS.SHADOW_OK reads 0), and one abandoned earlier leaves it as it was;
- a manual swap with shadow_ok clear is refused (``SWAP_REFUSED``).

A host can therefore edit a few taps of a consistent shadow set and swap, but a
set that an update overwrote or left half written must be written whole first.

Live correction. The core keeps the parameters of the live tap set (correction
offset, tilt, suckout centre, width and depth, and the scaling) together with a
flag ``live_valid``. They change only when a swap that makes a new set live
is launched: the synthesizer's swap loads the parameters it used and sets
live_valid, and a manual swap clears live_valid. The mirror of the live taps
(LIVE_TAP) also changes at the launch, and the shadow mirror at the launch of
each write. A core reset sets all parameters to zero (the reset set is flat
at 0 dB) and sets live_valid. While live_valid is clear, the meter measures
the ADC input whatever ``METER_SRC`` says, and the fit removes nothing.

Power meter
-----------

The meter reads the equalizer output (eq lanes as they leave eq_q, groups
with eq_valid low counting as zeros) or the ADC input (fill_q lanes, sign
extended to 14 bits). It sweeps bands k = 0 to 63. For each band:

1. Restart. The arithmetic below starts every band from a cleared mixer
   phase, integrators and combs. The RTL clears the mixer phase and both
   integrators at the band's start and never clears the combs. The combs'
   second difference removes the constant and the ramp that this leaves, so
   every counted output equals that of a cleared filter. Only outputs 0 and 1
   differ, and they are discarded.
2. Mixer. Sample n of the band (n = 0 at lane 0 of the band's first cycle) has
   phase p = n(2k+1) mod 320. With COS[p] = round(2047 cos(2 pi p / 320)),
   held as a quarter-wave table of 81 entries, and SIN[p] = COS[(p - 80) mod 320],
   each cycle forms

   .. code-block:: text

      mix_i = (sum over lanes of x * COS[p]) >>> 8
      mix_q = -((sum over lanes of x * SIN[p]) >>> 8)

   (``>>>`` is an arithmetic shift, rounding toward minus infinity; the minus is
   applied after the shift). Four products of at most 8192 x 2047 in magnitude
   stay below 2^26, so the sum takes 27 bits and a mix output 19, at most
   262,016 in magnitude.
3. Decimator. A CIC filter of order 2 with decimation 40 per path. In band
   cycle n the two 32-bit integrators (wrapping) take
   I1(n) = I1(n-1) + mix(n) and I2(n) = I2(n-1) + I1(n), the second adding the
   first one's new value, with I1(-1) = I2(-1) = 0. At the end of every 40th
   cycle (n = 39, 79, ...) the combs form C1 = I2(n) - I2(n-40) and
   C2 = C1 - C1 of the previous strobe (both earlier terms 0 at the band's first
   strobe), and ``dec = C2 >>> 14``. The integrators may wrap, because a comb
   output, at most the filter's gain of 40^2 = 1600 times the largest mix,
   stays below 2^31.
4. Power. The first two decimated outputs of a band are discarded. The next
   2^DWELL_LOG2 outputs (DWELL_LOG2 at most 10) each give dec_i^2 + dec_q^2,
   summed exactly into ``acc``. A decimated output stays within
   1600 x 262,016 / 2^14 = 25,588 in magnitude, so a band's acc, at most
   2^10 x 2 x 25,588^2, fits in 41 bits, and a window's sum of 64 band
   accumulators in 48.
5. Log. With e the position of the leading one of acc and f the six bits below
   it (zero filled), L = 64e + LOG64[f] - 64 DWELL_LOG2, where
   LOG64[f] = round(64 log2(1 + f/64)). The band result is
   ``clamp((L * 3083) >> 12, 0, 4095)`` in 1/16 dB, and 0 when acc is 0 or
   L < 0. The factor 3083/2^12 converts 1/64 octave of power to 1/16 dB. L is
   at most 64 x 47 + 63 = 3071, so the result stays at or below 2,311 and
   only the clamp at 0 is built.

A band therefore takes 40 (2 + 2^DWELL_LOG2) cycles. Each band's acc is also
added to the accumulator of every enabled channel window that contains it
(start <= k <= stop). After band 63 each enabled window's accumulator goes
through the same log step, and a disabled window reads 0.

The meter's registers are clocked through a clock gate that is open only while
a sweep runs. A sweep starts only when the meter has finished the previous
sweep, no swap is in flight and no update is pending. A manual swap launched
while a sweep runs marks the sweep unfit (``SWEEP_UNFIT``), and no update
follows it.

Fit engine
----------

The fit runs after a sweep when ``AUTO_UPDATE`` is set and the sweep is fit, or
on a ``FIT_START`` request over the present band values (the last sweep's, or
those the host wrote). A band k is used when it lies inside an enabled window
(start <= k <= stop), or when no window is enabled. N is the number of used
bands. With N < 2 the update is skipped (``UPDATE_SKIPPED``), and the live
taps and parameters stay as they are.

TARGET, SUCK_THRESH, the live parameters and the removal flag are taken when
the fit starts, and the windows during its first pass over the bands.

Input spectrum. y_k = B_k - Gc_live(4k) when the bands were measured at the
output and live_valid is set, else y_k = B_k. After a sweep the sweep's own
source decides, and for FIT_START the source that METER_SRC selects when the
request is taken. Gc_live is Gc with the live parameters, scale included, and
Gc is given under "Correction shape".

Line. Over the used bands, with exact integer sums,

.. code-block:: text

   D       = N * Sxx - Sx * Sx
   slope   = trunc(256 * (N * Sxy - Sx * Sy) / D)    saturated to 16 bits signed
   offset  = trunc((256 * Sy - slope * Sx) / N)
   r_k     = y_k - ((offset + slope * k) >>> 8)

where trunc divides magnitudes and rounds toward zero. slope is in 1/16 dB per
band with 8 fractional bits, offset in 1/16 dB with 8 fractional bits.

Suckout. r_min is the smallest r_k over the used bands and c the lowest used k
that has it. depth = -r_min. When depth < ``SUCK_THRESH`` (or r_min >= 0) the
suckout is absent: depth = 0, c = 0, W = 0. Otherwise L starts at c and moves
down while band L-1 exists, is used and has 2 r + depth < 0; R moves up
likewise, and W = R - L + 1 bands. The depth handed on saturates at 4095
(the walk uses the unsaturated value).

New correction. The fit hands the synthesizer offset_c = TARGET - (offset >>> 8),
saturated to 14 bits signed, tilt_c = slope, and the suckout (c, W, depth).

Correction shape
----------------

The correction gain in 1/16 dB at position x4 (in quarter bands, band k's centre
at x4 = 4k) is

.. code-block:: text

   Gc(x4) = saturate14(offset_c - ((tilt_c * x4) >>> 10) + dip(x4) - scale)
   dip(x4) = (depth * max(0, 4W - |x4 - 4c|) * recip) >> 16,  recip = floor(65536 / (4W))

and dip is 0 when W or depth is 0. saturate14 clamps to -8192 .. 8191. The
shift by 10 takes out the tilt's 8 fractional bits and the quarter-band unit
of x4. The dip term is a triangle of height depth at band c that falls to
zero W bands to either side. It is at half height W bands apart, the width
that the fit measures between the suckout's half-depth points.

Coefficient synthesizer
-----------------------

With M = 8T unique taps, design frequency j (0 to M-1) lies at
x4_j = floor((2j+1) 160 / M) - 2, clamped to 0 to 252 (at five taps,
x4_j = 8j + 2 up to j = 31, and 252 above, where the band ends). The
frequencies are those at which a symmetric set of 2M taps is sampled,
(2j+1)/(4M) of the sample rate. A band is 1/160 of the sample rate, so
frequency j lies (2j+1) 40/M bands up, and band k's centre, k + 0.5 bands up,
is at x4 = 4k.

1. Shape. G_j = Gc(x4_j) with scale = 0, so the 14-bit limit of Gc applies
   before the scale is subtracted.
2. Scaling. scale = max(0, max_j G_j - 56), which is below 8192. 56/16 dB
   keeps the largest linear gain at 10^(3.5/20) = 1.496, and no tap exceeds
   0.638 of the largest gain (step 4), so the taps fit in Q1.11.
   G'_j = G_j - scale.
3. Linear gain. L_j = (G'_j * 2721) >>> 12 in 1/64 octave, since 2721/2^12
   converts 1/16 dB of amplitude to 1/64 octave. With
   EXP64[f] = round(2^14 * 2^(f/64)), A_j = EXP64[L_j mod 64] >> (-(L_j >>> 6)),
   and 0 when that shift exceeds 15. L_j never exceeds (56 * 2721) >>> 12 = 37,
   so the shift is never negative, and A_j is at most EXP64[37] = 24,460.
4. Taps. One multiply-accumulate, M by M cycles:

   .. code-block:: text

      acc_i = sum over j of A_j * COSM(q),  q = (2i+1)(2j+1) mod 8M
      g_i   = (acc_i * KM + 2^34) >>> 35,  KM = round(2^21 / M)

   where COSM(q) = round(2047 cos(2 pi q / 8M)) comes from a quarter-wave table
   of 2M+1 entries. A_j carries 2^14 and KM / 2^35 is about 1/(M 2^14), so
   g_i is (1/M) times the sum of a_j cos(2 pi q / 8M) in Q1.11, the
   frequency-sampling tap of the symmetric set. acc_i is at most
   M x 24,460 x 2047 in magnitude, below 2^31 at M = 40, so it takes 32 bits,
   and KM (52,429 at M = 40, 87,381 at M = 24) takes 17. Every A_j is at most
   1.496, and the magnitudes of the cosines over j sum to at most 0.638 M, so
   g_i stays between -1,955 and 1,955, always fits in 12 bits and needs no
   saturation. The products A_j * COSM are formed in a pipelined multiplier
   and summed in one accumulator. The scaling by KM uses the serial multiplier
   that the fit also uses, and ends within the M cycles of the next acc_i.
5. Load. For i = 0 to M-1 the synthesizer writes g_i to taps M-1-i and M+i, then
   launches the swap. Its swap loads the new correction (offset_c, tilt_c, c,
   W, depth, scale) as the live parameters.

At five taps the top bench's workload run measures 2,219 cycles from the last
band result to the first output group with the new taps, 53 of them the swap's
flight, against the bound of 3,000 (781 cycles of margin). The M x M = 1,600
cycles of the multiply-accumulate are the largest part.

Clocks and resets
-----------------

clk and axi_clk come from one divider, axi_clk at half the rate of clk, and
every axi_clk edge coincides with a clk edge. Both are timed as synchronous,
every path between them at one clk period. Their periods depend on the speed
grade (Speed grades).

rst_n and axi_rst_n are asynchronous at the pins. Each passes a two-flop
synchronizer in its own domain and then acts as a synchronous reset. The core's
request ``core_rst_req`` goes to the AXI domain first, which lowers its ready
outputs and answers ``core_rst_ack`` one axi_clk cycle later. The core's
internal reset is ``core_rst_req and core_rst_ack``, so no transfer is accepted
while the core is in reset. The internal reset travels the chain with one
register per hop. The two tap mirrors of the core control clear from their
own copy of the reset, ``core_rst_req`` and a second register loaded from the
same input as ``core_rst_ack``. The copy equals the core reset in every cycle
after the first axi_clk edge, and lets the mirrors' clear start beside them
rather than at the AXI registers (run r26's worst setup path).

Events between the domains cross as toggles. A receiver copies the incoming
toggle, without an event, while either domain is in reset and for one cycle
after, so a reset of one domain alone creates no false event.

Clock trees
~~~~~~~~~~~

- The tile's tree is built by the tool from LVT buffers (BUFx4, BUFx8, BUFx12)
  on M4 and M5. Its insertion delay is 189.5 ps at SS (run r07), and the
  tile's timing views carry it to the top.
- The top's clk pin drives a port buffer. From it a chain of repeaters climbs
  the centre channel to the root of a binary tree of BUFx12 buffers, whose
  leaves are one branch buffer per tile row at the height of that row's two
  clock pins, which face each other across the channel. Every branch is thus
  reached over wires of one length, so neighbouring tiles see nearly the same
  arrival.
- The tool builds the trees of the top's own registers, clk and axi_clk
  apart. Delay buffers then go in front of the clk registers' tree until their
  mean arrival meets the tiles' registers (the clock pin plus the tile's
  insertion delay), and in front of the axi_clk registers' tree until it
  meets the clk registers' mean.
- The clock gates are ICGx1 with their test enable on scan_en.

Integration notes, Clocks, gives the arrivals that run r10 reached.

Speed grades
------------

The block is sold in two speed grades with the same function cycle for
cycle. A 4.5 GS/s ADC gives the 1.125 GHz grade and a 4.8 GS/s ADC the 1.2 GHz
grade, each with four samples per clk cycle. One layout per level is built to
the 1.2 GHz constraints and signed off at both grades.

.. list-table::
   :header-rows: 1

   * - Grade
     - clk
     - axi_clk
     - Configurations
     - Limits
   * - 1.125 GHz
     - 888.8 ps
     - 1777.6 ps
     - signoff/teq_tile.toml, signoff/teq_top.toml
     - teq_tile.limits.toml, teq_top.limits.toml
   * - 1.2 GHz
     - 833.3 ps
     - 1666.6 ps
     - signoff/teq_tile_1200.toml, signoff/teq_top_1200.toml
     - teq_tile_1200.limits.toml, teq_top_1200.limits.toml

The specification's periods are the longest allowed, so the constraints take
the clk period as a literal figure (``CLOCK_PERIOD_PS``, 888.8 or 833.3) and
derive every other figure from it: the axi_clk period and waveform, the reset
bounds and the tile's partition shares. A period computed from the frequency
(888.889 ps) would exceed the limit. The flow builds at ``SPEED_GRADE=1200``.
Each grade's configuration includes the shared body of its level from
signoff/common and a small file of its grade, and ``make grade-check`` holds
the two grades' limits, design files, configurations and constraints to differ
only in the period and what follows from it. Each top configuration names its
own grade's tile run under ``[[macro]]``, so that the top's levels, power and
drop figures never come from the other grade's run.

The port budgets are absolute, because the neighbours' flops and the
channel's wires do not speed up with our clock. The share left inside the
block shrinks with the period (inside = period - budget - 27 ps of
uncertainty, axi_clk ports against the axi_clk period):

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside
     - Inside at 1.125 GHz
     - Inside at 1.2 GHz
   * - adc_valid, adc_data
     - clk
     - 355 ps
     - 506.8 ps
     - 451.3 ps
   * - eq_valid, eq_data
     - clk
     - 400 ps
     - 461.8 ps
     - 406.3 ps
   * - s_axi_*, irq
     - axi_clk
     - 975 ps
     - 775.6 ps
     - 664.6 ps

Between the levels the budgets follow the period. A chain hop gives each side
60% of the period rounded to the ps (533 ps at 1.125 GHz, 500 ps at 1.2 GHz),
and out_sample the next tile's inside share and 26 ps of channel (355 ps and
332 ps).

Figures counted in cycles are the same at both grades. In time they are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Cycles
     - 1.125 GHz
     - 1.2 GHz
   * - Sample rate
     - 4 samples per cycle
     - 4.5 GS/s
     - 4.8 GS/s
   * - Latency, adc to eq
     - 36
     - 32.0 ns
     - 30.0 ns
   * - Tap update, bound
     - 3,000
     - 2.667 us
     - 2.500 us
   * - Meter band spacing
     - fs / 160
     - 28.125 MHz
     - 30 MHz
   * - Meter band k centre
     - (2k + 1) fs / 320
     - (2k + 1) 14.0625 MHz
     - (2k + 1) 15 MHz
   * - Meter span, 64 bands
     - 
     - 0 to 1.8 GHz
     - 0 to 1.92 GHz

Floorplan
---------

Tile
~~~~

The tile is a rectangle twice as wide as it is tall, so that its 397 chain
pins spread over the long edges. Its core holds the synthesized cells
grown for repair, scan and the clock tree at 58% utilization.

.. list-table:: Tile core, from the floorplan stage of run r20
   :header-rows: 1

   * - item
     - area or size
   * - synthesized cells
     - 1,969.8 um2
   * - repair, 5% of the cells
     - 98.5 um2
   * - scan, 1,329 flops grown from DFFHQNx1 (0.292 um2) to SDFHx1 (0.365 um2)
     - 96.9 um2
   * - clock tree, one BUFx8 per 16 flops and a quarter more above them
     - 18.2 um2
   * - core sized at 58%, less the tap cells' share
     - 86.778 x 43.740 um
   * - core as drawn, 1,708 sites and 156 rows
     - 92.232 x 42.120 um, 56.6% planned
   * - die, one row height around the core
     - 92.772 x 42.660 um

The sizing above undercounts what layout adds to this netlist, so the core
is drawn from run r20's placed cells (2,064.5 um2 in a trial placement)
grown as release 1.2's tile grew from placement to sign-off (7.8%), which
puts the final tile near 58%. It keeps release 1.2's width: cores of 87.48,
89.53 and 90.72 um put the south slice registers 12 rows deep, where the
floorplan check allows ten. The final tile of run r20 holds its cells at
57.3% before fill. Release 1.2's outline was 92.772 x 46.980 um (172 rows),
sized for run r07's netlist, which reached 59.5% when routed.

The plan's 90 by 45 um assumed
22,000 cells. Chain inputs are on the south edge and chain outputs on the
north edge on M5, each pair at one x. From west to east each phase has its
30 sum bits, its sample lane with the valid flag and its scan chain, and the
control pipeline and the reset come at the east end. The clock, tile_index
and scan_en are on M4 at the east edge.

Slice placement
~~~~~~~~~~~~~~~

flow/tile/slices.tcl is a hand-off item. It runs after the power grid and
before global placement, and places the tile's window and partial-sum
registers in bit slices under their pins, fixed, so that global placement
builds the multipliers and adders around them.

- It finds the registers by their instance names, with the netlist's escapes
  removed. Each pattern captures the bit and gives the pin and edge.

  .. list-table::
     :header-rows: 1

     * - name pattern
       - pin
       - edge
       - registers
     * - ``in_sum_q[b]``
       - ``in_sum[b]``
       - south
       - 120
     * - ``window_q[b]``
       - ``in_sample[b mod 48]``
       - south
       - 96
     * - ``window_valid_q[b]``
       - ``in_sample_valid[b mod 4]``
       - south
       - 7
     * - ``out_sum_q[b]``
       - ``out_sum[b]``
       - north
       - 120

  The window holds the newest word in bits 48 to 95 and the previous word in
  bits 0 to 47, so both words of lane l lie under lane l's pins. A pattern
  that matches nothing, or a match that is not a DFFHQNx1, stops the stage.
- Each register is given the footprint of its scan twin, SDFHx1, which is
  wider than DFFHQNx1. The scan stage later rebuilds every flop as an SDFHx1
  at the same origin, and the slices stay legal.
- Along each edge the registers are taken from west to east. Each is centred
  on its pin's x, rounded to a site, in the row nearest its edge where that
  footprint is free, trying shifts of one and two sites either way before
  the next row inward. Tap cells and registers already placed block their
  spans.
- Each register is placed in the row's orientation and marked FIRM, which
  the later stages keep.

In the tile build that run r12 probed, the 223 south registers took 9 rows
with at most 0.180 um between a register's centre and its pin, and the 120
north registers 6 rows with at most 0.204 um.

The floorplan check (scripts/check_floorplan.tcl, ``make tile-check-final``)
names the same registers on its own. It passes a group when it finds at least
120, 84, 4 and 120 registers and every one is fixed, centred within half an
SDFHx1 and two sites of its pin's x, and within 2.7 um (ten rows) of its
edge. It passed 24 of 24 checks on run r07's final tile, and failed on a copy
with one register moved out of its slice (run r12).

Top
~~~

The tiles stand in two columns of eight. The west column holds tiles 0 to 7
from south to north in R0, and the east column tiles 8 to 15 from north to
south in R180, so the chain climbs the west column, turns above tiles 7 and
8, and comes down the east column. The top's own logic sits in a strip along
the south edge, under the chain start (tile 0) and the chain end (tile 15).

.. list-table:: Die of run r20 (flow/top/floorplan.tcl)
   :header-rows: 1

   * - item
     - size
   * - centre channel, the width nearest 10 um at which the east column's
       mirrored M5 strap columns fall on the west column's strap pitch
     - 10.188 um
   * - core width: 3 um margin, tile, centre channel, tile, 3 um margin,
       rounded up to whole 0.054 um sites
     - 3 + 92.772 + 10.188 + 92.772 + 3 = 201.732, so 201.744 um
   * - south strip: at least 11,112 um2 (STRIP_AREA) in whole 0.27 um rows
     - 55.080 um (204 rows), 11,112.1 um2
   * - columns: 8 tiles, 7 row channels of 10 um and a north turn of 11.5 um
     - 8 x 42.66 + 70 + 11.5 = 422.78 um
   * - core height, rounded up to an even number of rows
     - 477.900 um (1,770 rows)
   * - the top's cells after scan and the clock tree, planned from run r20's
       netlist
     - 6,150.7 um2, 55.4% of the strip
   * - die, one row height around the core
     - 202.284 x 478.440 um

The plan's die was 196 by 480 um with a 25 um strip for 17,000 cells. The
strip grew with the top's cell count (Cell counts). Releases 1.0 to 1.2 froze
the die at 202.284 x 513.000 um with this strip. Release 1.3's shorter tile
takes 34.56 um off the columns, and the die height now follows from the tiles
and the strip, which keeps release 1.2's area since the top's own logic is
unchanged. The stage stops when the planned cells would fill more than 60% of
the strip. The row channels stay at 10 um and the north turn at 11.5 um,
under the 12 um limit, and carry the clock branch buffers and hold buffers.
The signal pins are on M5 along the south edge in the order that the
integration notes record.

The power grid and the bump model are given in the integration notes (Power).
The tile has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6. The top adds M7 straps over the tiles and wide M8 and M9 straps, the M9
straps taking the bumps.

Scan
~~~~

Every flop is a mux-D SDFHx1. Our own scan stages (flow/tile/scan.tcl and
flow/top/scan.tcl) rebuild each flop as an SDFHx1 at its place and stitch the
chains by placement. The tile's 1,329 flops form four chains of 333, 333,
333 and 330 flops (run r20's scan stage), scan_in at the south and scan_out
at the north. The top links the tiles' chains in chain order into its chains
0 to 3 (16 x 333 = 5,328 flops in chains 0 to 2, and 16 x 330 = 5,280 in
chain 3) and adds chain 4 (its 6,415 clk flops) and chain 5 (its 274 axi_clk
flops, run r13).

Spare cells
~~~~~~~~~~~

The tile carries spare cells so that a late functional fix can be made in
metal only. They stand in clusters of one mix, on a grid of 8 by 3 over the
core, with every input tied to its cluster's own TIELO cell and every
output open. flow/tile/spares.tcl places them after global placement, and
detailed placement makes them legal among the logic.

The mix follows the cells that the tile's control logic maps to. In run
r23's synthesized tile, the cones of the 231 registers of the control
pipeline, the tap bank, the reset hop and the group valid (four cells deep)
hold 83 NOR2, 53 OAI21, 32 AND2, 29 AO21, 28 AOI21, 28 AND3, 20 XOR2 or
XNOR2, 14 OR2, 11 NAND2 and 9 INV. Of the 213 control pipeline and tap
bank registers, 124 take D from a NOR2 (the synchronous reset on inverted
data), and the rest from AND2, AND3, AOI21, OR2 and AO21 gates. The tap
address compare maps to XOR2 and NOR2 gates, and five of the six clock gate
enables come from a NAND2 or an OAI21.

.. list-table:: Mix of one cluster
   :header-rows: 1

   * - kind
     - cell
     - count
     - use in a fix
   * - flop
     - SDFHx1_ASAP7_75t_L
     - 1
     - a new register, stitched into a chain like the design's own flops
   * - nand2
     - NAND2x1_ASAP7_75t_L
     - 1
     - a decode term, or an AND with an inv
   * - nor2
     - NOR2x1_ASAP7_75t_L
     - 2
     - the synchronous reset of a register, an OR with an inv
   * - inv
     - INVx1_ASAP7_75t_L
     - 2
     - a polarity change, the select of an ao22 mux
   * - buf
     - BUFx2_ASAP7_75t_L
     - 1
     - a long or heavy net, a hold delay
   * - aoi21
     - AOI21x1_ASAP7_75t_L
     - 1
     - an enable or a hold term
   * - oai21
     - OAI21x1_ASAP7_75t_L
     - 1
     - the same, in the other polarity
   * - xor2
     - XOR2x2_ASAP7_75t_L
     - 1
     - an address or tile index compare, a parity bit
   * - ao22
     - AO22x1_ASAP7_75t_L
     - 1
     - a 2:1 mux with an inv on the select (the kit has no MUX2)
   * - tie
     - TIEHIx1_ASAP7_75t_L and TIELOx1_ASAP7_75t_L
     - 2
     - the cluster's own constants

All spares are LVT at the drive strength that the mapped logic uses, so a
fix built from them times like the logic that it changes. XOR2x2 is taken
because it is narrower than XOR2x1 in this kit (0.594 against 0.648 um).
The flop is the scan flop that the design's registers become, and
synchronous reset comes through a nor2 in front of D.

The grid is derived from the 15 um target. With centres spread evenly over
a W by H core in n columns and m rows, no point of the core is farther than
W / 2n + H / 2m from the nearest centre (Manhattan). The core of 92.232 by
42.120 um gives:

.. list-table:: Cluster grid
   :header-rows: 1

   * - grid
     - clusters
     - spare cells
     - farthest point from a centre
   * - 7 x 3
     - 21
     - 273
     - 13.61 um
   * - 8 x 3
     - 24
     - 312
     - 12.78 um
   * - 8 x 4
     - 32
     - 416
     - 11.03 um

We use 8 by 3 (SPARE_PITCH, at most 11.6 by 14.1 um), which leaves 2.2 um
for a cell's place inside its cluster and the legalizer's moves. A
cluster holds 1.40 um2, so the 24 clusters add 312 cells (2.2% of the
14,020 synthesized cells, against the 1% asked) and 33.6 um2, 0.86% of the
core. The rows at 7.3, 21.3 and 35.4 um lie well clear of the slices, and
the stage moves a cluster that would come within three rows of a slice
register.

.. list-table:: Names
   :header-rows: 1

   * - object
     - name
   * - cluster
     - c<column>r<row>, c0r0 at the south-west
   * - spare
     - spare_<cluster>_<kind>_<n>, for example spare_c3r1_nor2_0
   * - tie cells
     - spare_<cluster>_tie_hi, spare_<cluster>_tie_lo
   * - tie nets
     - spare_<cluster>_hi (no load), spare_<cluster>_lo (every spare input)

The gates, the tie cells and the tie nets are dont_touch, so that no repair
removes, resizes or buffers them. The flops are left free, because the
clock tree builder stops on a dont_touch flop (ODB-0370). Their clock is
tied low, so they sit on no clock tree, and the scan stage leaves them out
of the chains. A fix clears dont_touch on what it uses, since odb refuses
to connect a pin of a dont_touch cell. A spare flop that joins the design
needs its clock from a nearby leaf of the tree, and a new link in its chain.

flow/common/spares.tcl holds the part that the top uses as well:
``place_spare_clusters clusters mix`` creates, ties, places and protects
the spares of a list of clusters ``{name x_um y_um}`` in die coordinates
with a mix of ``{kind master count}`` and returns the new instances,
``spare_instances`` lists a block's spares by cluster and kind, and
``write_spare_plan`` records the clusters and the mix for the check.

scripts/check_spares.tcl (``make tile-spare-check``, part of ``make
signoff``) reads the final database and fails on any of:

- a set of clusters other than the one that the spare stage recorded, or a
  mix other than the settings;
- a cluster without its whole mix and both tie cells, or a spare whose cell
  differs from its planned one, or that is not placed;
- a spare input on any net but its own cluster's tie nets, a spare output
  on a net with a load, or a tie net that reaches anything but its
  cluster's spares;
- a flip-flop of the block farther than SPARE_DISTANCE (15 um in the tile)
  from the nearest spare of any kind in the mix, centre to centre.

It lists the spares by cluster and kind with their places.

Spare cells of the top
~~~~~~~~~~~~~~~~~~~~~~

The top carries spare cells in the strip for metal-only fixes, built,
named, tied and protected as the tile's are (Spare cells). The stage
flow/top/spares.tcl runs after global placement and places clusters where
the top's registers are, since the strip's units lie side by side and
overlap rather than on a regular grid.

The mix follows the cells that the top's control logic maps to. In the
synthesized netlist of release 1.3, the input cones of the units'
registers, traced back to the previous register, hold:

- AXI registers (272 flops): 2,484 cells, mostly OA22 (900) and AO21
  (648), the read multiplexer and the write strobes
- core control (2,143 flops, 81 clock gates): 1,649 cells, 1,027 of them
  NOR2, the mirror words cleared by the core reset
- meter sequencer (24 flops): 126 cells, mostly AND3, NAND2, OR3 and INV
- fit engine (658 flops) and coefficient synthesizer (318 flops): 7,593
  cells, mostly AO21, NAND2, NOR2, XOR2, AOI21 and OAI21

.. list-table:: Mix of one top cluster
   :header-rows: 1

   * - kind
     - cell
     - count
     - use in a fix
   * - flop
     - SDFHx1_ASAP7_75t_L
     - 2
     - a new state or status bit, such as a register field or a sequencer
       state
   * - nand2
     - NAND2x1_ASAP7_75t_L
     - 2
     - a decode term of the sequencer or the address decoder
   * - nor2
     - NOR2x1_ASAP7_75t_L
     - 2
     - the synchronous clear of a register
   * - inv
     - INVx1_ASAP7_75t_L
     - 2
     - a polarity change, the select of an ao22 multiplexer
   * - buf
     - BUFx2_ASAP7_75t_L
     - 1
     - a long net across the strip, a hold delay
   * - aoi21
     - AOI21x1_ASAP7_75t_L
     - 1
     - an enable or a carry term
   * - oai21
     - OAI21x1_ASAP7_75t_L
     - 1
     - the same, in the other polarity
   * - xor2
     - XOR2x2_ASAP7_75t_L
     - 1
     - a compare or a sign bit
   * - ao22
     - AO22x1_ASAP7_75t_L
     - 2
     - a read multiplexer bit or a write strobe merge
   * - tie
     - TIEHIx1_ASAP7_75t_L and TIELOx1_ASAP7_75t_L
     - 2
     - the cluster's own constants

A top cluster holds two flops and two ao22 cells where the tile's holds
one, because a fix in the top more often adds a register bit or a read
path than a fix in the tile. The kinds, masters and Vt are the tile's, so
a fix built from them times like the logic around it at SS.

Every register of the top must lie within 25 um (Manhattan, centre to
centre) of a spare of every kind. The stage plans with 20 um, which leaves
5 um for a cell's place inside its cluster and for the legalizer. A
cluster of 16 cells takes 1.98 um2, three rows of about 2.5 um. The
candidate centres form a 1 um grid over the strip, 3 um clear of its
south and north edges and 4 um clear of the core's sides, and no cluster
stands in the channels or in the tiles' halos.

- Each unit gets clusters of its own. The registers are taken by the
  longest unit prefix of their names (TOP_SPARE_UNITS), and each pick is
  the candidate that reaches the most of the unit's registers still
  uncovered. A unit stops taking clusters once a pick would reach fewer
  than 32 registers (SPARE_UNIT_FLOPS), and always takes one.
- Cover clusters then take the registers that no cluster reaches, with
  the same rule and no floor. They serve the units' stragglers and any
  flop outside the units, such as the reset synchronizers.
- The stage stops when the spares, tie cells aside, come to less than 1%
  of the top's own cells at synthesis.

.. list-table:: Top clusters on release 1.3's global placement
   :header-rows: 1

   * - unit
     - prefix
     - clusters
   * - chain start
     - u_chain_start
     - 3
   * - chain end
     - u_chain_end
     - 3
   * - AXI registers
     - u_axi_regs
     - 2
   * - core control
     - u_core_ctrl
     - 5
   * - meter
     - u_meter
     - 8
   * - band store
     - u_band_store
     - 3
   * - fit engine
     - u_update.u_fit
     - 4
   * - coefficient synthesizer
     - u_update.u_synth
     - 3
   * - rest of the update unit
     - u_update
     - 4
   * - cover
     - (any)
     - 8

The 43 clusters hold 602 spares and 86 tie cells (85.3 um2), 1.50% of the
40,056 cells of the top's own logic at synthesis and 0.77% of the strip.
Their leakage is 0.7 uW at TT, and their inputs are constant, so they
switch nothing.

The detailed placement stage holds every spare FIRM once it is legal, so
the later legalizations build around the clusters. Left PLACED, a cluster
among the core control's mirrors lost its buffer to the legalization of
the scan and tree stages, which moved it 9.5 um and left a register
30.6 um from the nearest spare buffer.

The spare flops stay off chains 4 and 5. The floorplan check
(scripts/check_top_floorplan.tcl) counts a scan flop as a spare only when
its name starts with spare\_ and a tie cell drives its clock pin, fails
when a spare is on a chain, and names every functional flop that no chain
reaches. ``make top-spare-check`` runs scripts/check_spares.tcl on the
top's final database (TOP_SPARE_DB for another) against the stage's plan
and mix, with the 25 um limit and the top's own flops only, since the
tiles are macros at this level.

Metal-only ECOs
~~~~~~~~~~~~~~~

A logic fix after tape-out is made on the signed-off database of its
level with these spares, so that the base layers stay as they are. The fix
is a patch against the release RTL in eco/, and ``make tile-eco
ECO_PATCH=...`` or ``make top-eco ECO_PATCH=...`` applies it to a copy of
the sources, synthesizes the copy, finds the changed cones by register
name, maps them onto the free spares' masters alone, gives each gate the
nearest free spare of its master, rewires the spares in odb and routes
only the changed nets (Metal-only ECO, which gives the steps and the
stage's limits). signoff/teq_tile_eco.toml and signoff/teq_top_eco.toml
judge the result, with a [frozen] table that keeps the base layers, the
pins, the pin order and the outline of the release database.

Two probe changes were put through the stage on release 1.4's databases
(run r26), and their patches stay in eco/ and out of rtl/:

.. list-table:: Rehearsal
   :header-rows: 1

   * - probe
     - spares used
     - nets rerouted
     - stage time
     - setup SS, before / after
     - hold FF, before / after
   * - tile: a tap write in the cycle after a swap strobe is dropped
       (eco/probe_tile.patch, run r27)
     - 6: 5 gates and a flop, clusters c6r0 to c6r2
     - 15
     - 451 s
     - +90.8 / +90.4 ps
     - +9.9 / +9.9 ps
   * - top: EVENTS bit 8, OUTPUT_SATURATED (eco/probe_top.patch, run r28)
     - 51: 49 gates and 2 flops, 17 clusters
     - 116
     - 2,745 s
     - +22.2 / +19.3 ps
     - +8.1 / +7.2 ps

Both passed ``signoff run --only
frozen,equiv,routing,antenna,drc,lvs,parasitics,slack,electrical`` with no
base cell added, removed, resized or moved, and the probe's own bench case
passed on the ECO's final netlist.

Verification
------------

The reference model is written in Python in model/ and follows this document
bit for bit where it covers it:

- ``teq_model.py`` holds the sizes, the filter and the chain end's rounding,
  and a tile that steps cycle by cycle as in Cycle behaviour, with the chain
  of sixteen tiles
- ``meter.py`` holds the power meter, from the mixer to the band and window
  results
- ``update.py`` holds the fit engine, the correction shape and the
  coefficient synthesizer

Its generators write the vectors that the benches read: ``gen_cases.py`` the
tile's (tests/cases/tile) and ``gen_top_cases.py`` the top's (tests/cases/top).
``python3 -m unittest discover -s model`` runs the model's own tests.

The model does not step the chain start, the chain end or the control cycle
by cycle. The top's vectors take the latency through tap 0 as 36 cycles (24
at four taps, 28 at three), and the ordering of sweeps, updates and swaps,
the events, the resets and the AXI port are checked by the top bench against
the interface document. The latency, throughput and update time are measured
by the top bench's workload run.

Lockstep against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL may change after release 1.4 for timing, but its function must stay
the same cycle for cycle at the ports. The benches see only the ports and
allow some slack in their reset and update bounds, and the sign-off checks
compare the netlist with the new RTL only, so neither would notice an event
that comes one cycle late. ``make lockstep`` therefore simulates each level
beside release 1.4's RTL under the same random stimulus and compares every
output in every cycle.

The reference is a copy of rtl/ at commit 7b6b2ef in reference/release_1_4,
with each level's file list at that commit. ``make lockstep-reference``
writes it again from git. The check reads only the copy, because a checkout
in CI may have no history. Every module and the package of the copy get the
prefix ``ref_``, so that both versions elaborate in one Verilator
simulation. A level whose files all equal the reference is reported as
identical and not simulated, unless ``LOCKSTEP_FORCE`` names it.

Both copies share every input pin. Every output is compared a quarter period
after each rising clk edge and again once the inputs for the next edge are
driven, which covers the axi_clk outputs, since axi_clk rises with every
other clk edge. The first cycle with a difference is printed with the port
and both values, and the run fails. Verilator is a two-state simulator, so
both copies start with every flop at zero, and unknown values after reset
are left to the four-state run (``make top-xcheck``).

Each level runs eight seeds, the top for 100,000 clk cycles and the tile for
200,000. The stimulus comes from the bench's own generator, so a seed gives
the same run in any simulator.

.. list-table::
   :header-rows: 1

   * - level
     - inputs
     - stimulus
   * - top
     - adc_valid, adc_data
     - random samples in settings of 500 to 6,000 cycles: 0, 5, 30 or 90% of
       words with adc_valid low, full-scale samples, white or low-pass noise
   * - top
     - rst_n, axi_rst_n
     - one episode in each quarter of the run at a random cycle: a core reset
       of 1 to 80 cycles, an AXI reset of 1 to 24 axi_clk cycles, or both
       overlapping; the first two quarters hold one of each kind, and half of
       the resets last at most 8 clk cycles, near the synchronizers' reach
   * - top
     - AXI4-Lite
     - one write and one read at a time, valids and the master's readies
       raised after 0 to 3 axi_clk cycles; after each AXI reset a write in
       the first cycle, a dwell above 10 read back, and a write of random
       data and strobes to every register; sweeps, manual swaps and fits,
       full and partial tap loads, band loads followed by FIT_START, CTRL,
       IRQ_ENABLE, windows, TARGET, SUCK_THRESH, EVENTS clears after each
       EVENTS read; reads of every address from 0x000 to 0x3FC in turn and
       of random ones
   * - top
     - scan_en, scan_in
     - scan_en low, scan_in random
   * - tile
     - every input
     - random samples, valids and partial sums, tap writes to the tile's own
       addresses and to others, swaps, in_rst for 1 to 12 cycles every 1,000
       to 8,000 cycles, tile_index changed now and then, scan_en low

The dwell is kept at 0 or 1, so a sweep takes about 7,700 clk cycles and
each seed of the top holds several sweeps and updates. At the end of each
seed the bench reports the reads and writes of every register, the resets
of each kind, the commands issued and the events seen through EVENTS reads.
A seed fails when any of these counts is zero: reads and writes of each
register, accepted writes of each writable register, both kinds of reset,
SWEEP_DONE, UPDATE_DONE, SWAP_DONE, eq_valid and irq.

``make lockstep-fault`` applies scripts/lockstep/faults/swap_done_late.patch
to a copy of rtl/. The patch sets SWAP_DONE in EVENTS one axi_clk cycle
late, and the target passes only when the check fails on that copy with a
mismatch. SWAP_DONE moved by one clk cycle in the core control is a weaker
fault. It shows at the ports only when the move crosses an axi_clk edge,
which the swaps in our runs mostly avoid, and four of eight seeds found it.

RTL freeze
----------

The RTL is frozen from commit e048094. The last changes came from the top's
layout runs: the oscillator registers the Booth digits of its table values, so
that the mixers start from a register, and the log converter selects its
result after the leading-one search (run r10). From here on, an RTL change
needs a reason from a report, a review or a failing test, named in its commit
message, and the tile's and the top's outlines and pin orders (Integration
notes, Outline and pins) change only with it.

One such change followed release 1.2. Run r19's sign-off power put 1.803 mW
in the 880 flops of the tile's first product register, and run r18 had
left summing two taps ahead of that register for a smaller outline (run r18,
Levers not taken). Commit 6d2dc40 makes that change (Product path). The
function and the latency through tap 0 are unchanged.
