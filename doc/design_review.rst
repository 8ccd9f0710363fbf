Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
who worked concrete cases through it. A second reading of the plan against the
requirements added cases S1 to S6. Each row gives the failing case, the fix (or
the reason for none), the test or run that covers it and its state. Bench runs
are named by their plusargs in designs/teq_top.json, and tile cases by theirs
in designs/teq_tile.json. Every bench run and tile case passed in the bench
and gate-level checks of run r14's sign-off of both levels, on the RTL and
on the final netlists.

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 27 24 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - With one register per hop on the tap bus, a write issued 4 cycles after a
       swap reached tile 15's shadow set before the swap did, so a mixed set went
       live.
     - high
     - The tap bus and the swap flag share one control pipeline with P registers
       per hop from one launch register. One owner at a time, host writes wait
       during an update.
     - tile case ``swap_write_order`` (a write in the cycle after a swap) and
       top run ``r1_order``
     - closed
   * - R2
     - In output mode the fitted suckout centre was added to the previous one
       (40, then 57, then 97).
     - high
     - The fit removes the live correction's gain per band first, and every fit
       replaces the parameters. A suckout below SUCK_THRESH is ignored.
     - top run ``r2_output_mode`` (three sweeps of a tilted cable with a 6 dB
       suckout, parameters against the model)
     - closed
   * - R3
     - A tap write and a swap sent during a core reset were answered OKAY and
       lost.
     - high
     - Ready outputs stay low while either reset is asserted.
     - top run ``reset_core``
     - closed
   * - R4
     - A one-cycle clk pulse is missed by axi_clk on every other phase, and a
       one-cycle axi_clk strobe is seen twice by clk.
     - medium
     - Every event crosses as a toggle or a level held until acknowledged.
     - top run ``r4_events`` (events on both clk phases, each once; one manual
       swap acts once)
     - closed
   * - R5
     - A spectrum 30 dB below the target asked for +30 dB, and the taps
       overflowed.
     - medium
     - The offset is measured against TARGET, the shape is scaled so that the
       largest gain stays at 1.496, and LIVE_SCALE reports the scaling.
     - model case and top run ``fit_cases`` (low-level spectrum)
     - closed
   * - R6
     - A sweep started right after an update measured its first bands with the
       old taps and fitted a false slope.
     - medium
     - A sweep waits for a pending update and for any swap in flight. A manual
       swap during a sweep marks it unfit. Band results hold during the fit.
     - top run ``r6_sweep_order``
     - closed
   * - R7
     - An AXI reset left a sweep and an update running, and a half-written
       shadow set could be swapped in.
     - medium
     - An AXI reset stops a sweep at once and abandons an update before its
       swap. SHADOW_OK refuses a swap of a partial set.
     - top run ``reset_axi``
     - closed
   * - R8
     - One feed point per bump gave about 3% of drop at the top against a share
       of 2%.
     - medium
     - Each bump is modelled as feed points on the M9 straps under its 16 um
       pad. The 3% is shared as 0.5% in the tile and 2.5% at the top.
     - ``signoff run`` ir at both levels: the tile 0.44% against 0.5%, the
       top 2.13% on VDD and 1.97% on VSS against 2.5%, with each tile at its
       own run's 12.72 mW (run r14 sign-off); release 1.1: the tile 0.47%,
       the top 2.09% and 1.94% with tiles at 12.52 mW (run r17 sign-off);
       release 1.2: the tile 0.42%, the top 1.90% and 1.76% with tiles at
       11.37 mW (run r19 sign-off)
     - closed
   * - R9
     - 15 ps of skew between neighbouring tiles is tight at SS, where one
       BUFx12 stage is 23 to 28 ps.
     - low
     - The channels keep rows for branch and hold buffers, and flat timing of
       the whole block judges every hop.
     - flat timing script on both final netlists with extracted parasitics
       (run r14): every hop between tiles meets hold at FF by 31.3 ps or
       more and setup at SS by 370.6 ps or more, and the hop from the chain
       start into tile 0 meets hold at FF by 8.8 ps. Neighbouring tiles are
       up to 19.3 ps apart at SS and 16.3 ps at FF (tiles 3 and 4, 11 and
       12), over the 15 ps. Run r17 (release 1.1, the trunk beside the
       supply straps): neighbouring tiles at most 2.3 ps apart at SS and 1.8
       ps at FF; every hop between tiles meets hold at FF by 46.9 ps or more;
       the tiles stand 14.6 to 17.3 ps before the top's clk registers at SS,
       and the hop from tile 15 to the chain end holds by +0.2 ps at SS and
       +4.3 ps at FF. Run r19 (release 1.2, the ECO's trim planned on the
       registers at the tile boundary): neighbouring tiles at most 2.6 ps
       apart at SS and 2.0 ps at FF; tiles and the top's clk registers 5.3
       ps apart at SS and 18.8 ps at FF; the hop to the chain end holds by
       +5.3 ps at SS and +16.5 ps at FF, the hop from the chain start into
       tile 0 by +33.0 ps at FF, and every hop between tiles by 46.8 ps or
       more at FF. Run r20 (release 1.3, not signed off), with flat timing
       that reads the wires across the tile pins: neighbouring tiles at most
       1.5 ps apart at SS and 1.1 ps at FF; tiles and the top's clk
       registers 9.8 ps apart at SS and 22.9 ps at FF; the hop to the chain
       end holds by +57.8 ps at SS and +35.6 ps at FF, the hop from the
       chain start into tile 0 by +21.3 ps at FF, and every hop between
       tiles by 48.4 ps or more at FF. Run r23 (release 1.3, signed off),
       flat timing in its ``make signoff`` with the same wires:
       neighbouring tiles at most 1.5 ps apart at SS and 1.1 ps at FF;
       tiles and the top's clk registers 9.7 ps apart at SS and 22.6 ps at
       FF; the hop to the chain end holds by +58.4 ps at SS and +35.0 ps at
       FF, the hop from the chain start into tile 0 by +21.9 ps at FF, and
       every hop between tiles by 47.9 ps or more at FF. Run r26 (release
       1.4, signed off, with spare cells): neighbouring tiles at most 1.5
       ps apart at SS and 1.1 ps at FF; tiles and the top's clk registers
       13.8 ps apart at SS and 23.1 ps at FF; the hop to the chain end
       holds by +23.7 ps at SS and +19.4 ps at FF, the hop from the chain
       start into tile 0 by +35.3 ps at FF, and every hop between tiles by
       48.9 ps or more at FF.
     - closed for timing at every hop and for the neighbours' 15 ps (runs
       r19, r20, r23 and r26); tiles against the top's registers 23.1 ps at
       FF, over the 15 ps, and 13.8 ps at SS (run r26)
   * - S1
     - The fit removed the stored correction, which need not be that of the
       live taps: after a manual swap, or after an AXI reset that cleared
       stored parameters, the fit undid a correct correction.
     - high
     - The live parameters sit in the core domain and change only with a swap.
       A manual swap clears LIVE_VALID, and the next sweep then measures the
       ADC input. An AXI reset leaves them alone.
     - top run ``s1_live_params``
     - closed
   * - S2
     - An update in the middle of a host tap load completed and swapped. The
       host's later writes and swap then made a mixed set live.
     - high
     - An update that starts over a partial host load raises HOST_LOAD_LOST
       and clears SHADOW_OK. A manual swap is refused until all 16T taps are
       written again.
     - top run ``s2_host_load``
     - closed
   * - S3
     - A reset of one domain alone returned its toggle to 0 while the other
       side kept 1, which looked like an event (a swap nobody asked for).
     - high
     - A receiver copies the incoming toggle without an event while either
       domain is in reset and for one cycle after.
     - top runs ``reset_core`` and ``reset_axi``, each after an odd and an even
       number of earlier events
     - closed
   * - S4
     - A sweep requested 100 cycles after the previous one ended started
       before the update's swap and measured bands with both tap sets.
     - medium
     - An update runs from the end of its sweep until its swap has left
       eq_data, or until it is skipped or abandoned. A sweep request waits
       for it.
     - top run ``r6_sweep_order``
     - closed
   * - S5
     - The core reset reached the AXI domain one axi_clk edge after the core
       entered reset, so a transfer could be accepted in between.
     - medium
     - The core's internal reset is the synchronized request and the AXI
       domain's acknowledge, which follows the ready outputs going low.
     - top run ``reset_core``
     - closed
   * - S6
     - One narrow enabled window left fewer than two bands for the line fit,
       and the slope's denominator was zero.
     - medium
     - A band is used when it lies between a window's first and last band. With
       fewer than two used bands the update is skipped and UPDATE_SKIPPED is
       raised.
     - model case and top run ``fit_cases``
     - closed

Faults found while building
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 27 24 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - B1
     - After an update that raised HOST_LOAD_LOST, SHADOW_OK read 1 again, so
       rewriting half of a set and swapping made a mixed set live.
     - high
     - SHADOW_OK stays clear after such an update's swap until the host has
       written all 16T taps.
     - top runs ``s2_host_load`` and ``r4_events``
     - closed
   * - B2
     - FIT_START took the correction removal from the last sweep's source, not
       from METER_SRC, so a host band set measured at the output fitted the
       wrong spectrum (FIT_SLOPE -775 against -260).
     - medium
     - FIT_START removes the live correction when METER_SRC is 0 and
       LIVE_VALID is set.
     - top run ``fit_cases`` (fit4)
     - closed
   * - B3
     - The meter's copy of round_q was merged by synthesis into the eq pin
       registers, so the meter loaded the output pins.
     - low
     - The meter reads eq_q, one cycle later.
     - top placement of run r03 (eq pin paths +343 ps)
     - closed
   * - B4
     - The tap clamp in the synthesizer could never act: after scaling no tap
       exceeds 1,946, so its event TAP_SATURATED could never be raised or
       tested.
     - low
     - The clamp and the event are removed, and the specification gives the
       bound.
     - model test of the largest tap over the scaling range, in the model's
       own tests, which CI does not run
     - closed
   * - B5
     - The first tile placement missed by 79 ps in the sum stage, where ABC
       rebuilt the prefix adder as a ripple chain.
     - medium
     - The products are compressed in the second product stage, and ABC maps
       to LVT for 650 ps.
     - run r02, and the tile later closed on the genlib mapping of run r06
       with +109.8 ps at SS (run r07)
     - closed
   * - B6
     - On the machine of run r06, ABC's Liberty reader found no inverter in
       the kit's libraries and its mapper dropped inversions. The tile built
       from that netlist routed cleanly, and only the sign-off's rtl and
       gate-level checks showed that 193 of its 195 outputs differed from
       the RTL.
     - high
     - ABC maps from a genlib written from the kit's Liberty at build time.
       CI runs the tile bench on the synthesized tile netlist, so a mapping
       that changes the function fails before any layout.
     - run r06; CI step ``teq_tile bench on the synthesized netlist``
     - closed

Speed grade 1.2 GHz
-------------------

The review of the 1.2 GHz grade (Design review of the architecture, section
Speed grade 1.2 GHz review) found five cases, its S1 to S5. They are listed
here as G1 to G5, since S1 to S6 above name older cases.

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 27 24 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - G1
     - Both tile configurations judge one tile GDS and a top run takes the
       newest complete tile run on it, so after the 1.2 GHz tile run the
       1.125 GHz top counted each tile at about 10.9 mW (188.9 mW against
       178.0 mW), and a listed 1.2 GHz tile miss would open the 1.125 GHz top.
     - high
     - Every top configuration, the ECO configurations too, names its own
       grade's tile run with ``report`` under ``[[macro]]``.
     - ``make grade-check``; run r30, where the 1.2 GHz tile run came
       after the 1.125 GHz one and the 1.125 GHz top still counted 178.32
       mW (tiles at 10.21 mW). The release runs, which would run in the
       other order, were not run.
     - closed
   * - G2
     - The plan took a copy of the core reset from the synchronizer's first
       stage, which fails the crossings check's reset scheme and lets one
       metastable stage release the mirror a cycle apart from the core.
     - high
     - The synchronizer stays a two-flop chain. The mirrors clear from
       core_rst_req and a copy of core_rst_ack_q, an axi_clk register with
       the same input, placed at the live mirror's centre.
     - crossings at both grades and ``make lockstep`` in run r30, both
       passed
     - closed
   * - G3
     - The rtl and equiv checks compare the netlist with the new RTL only,
       and the locked benches miss a SWAP_DONE one cycle late.
     - high
     - ``make lockstep`` runs the new RTL beside release 1.4's (commit
       7b6b2ef, kept in reference/release_1_4) at every output in every
       cycle, in CI and in make signoff.
     - ``make lockstep-fault``, which delays SWAP_DONE by one axi_clk cycle
       and must fail the check
     - closed
   * - G4
     - The metal-only rehearsal could not pass at 1.2 GHz: the stage repairs
       no timing, run r28's top probe cost 2.9 ps, and a listed 1.2 GHz miss
       had no pending row to carry it.
     - medium
     - Each probe is judged at every grade that its base passes, with
       teq_tile_eco_1200 and teq_top_eco_1200 beside the 1.125 GHz ECO
       configurations.
     - the rehearsals on the databases of a build that passes make
       signoff; run r33 passes it, and the rehearsals were not run on its
       databases
     - open
   * - G5
     - A period computed from the frequency (833.333 or 888.889 ps) fails
       the locked period, which is the longest allowed.
     - high
     - The constraints take the period as a literal figure,
       ``CLOCK_PERIOD_PS`` of 888.8 or 833.3 ps, and derive every other
       figure from it.
     - ``signoff run --early`` on all four configurations (trial t29) and
       the sdc check of run r30, both passed
     - closed
