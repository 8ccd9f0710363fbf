Run r30: build of both levels at 1.2 GHz, signed off at both grades
=====================================================================

Commit 6ec5fc8 was built in a fresh clone with build/ linked to an empty
folder, in one ``make signoff SIGNOFF_TILE_ARGS=--record
SIGNOFF_TOP_ARGS=--record`` (07:48 to 10:57). The flow builds to the
1.2 GHz constraints, and make signoff ran the four configurations, flat
timing at both grades, the lockstep check, the grade check and the
project's other scripts.

Result: MAKE SIGNOFF FAIL. Both tile configurations gave SIGNOFF PASS (27
passed each). Both top configurations failed one check, electrical, and
passed the 28 others. The clock spacing script found one pair. Every other
script passed. The release runs, the hand-off and the metal-only ECO
rehearsals were not run, since they follow a passing make signoff.

.. code-block:: text

   PASS  signoff-tile      SIGNOFF PASS teq_tile: 27 passed
   PASS  signoff-tile-1200 SIGNOFF PASS teq_tile_1200: 27 passed
   FAIL  signoff-top       SIGNOFF FAIL teq_top (not signed off): 28 passed; failed: electrical
   FAIL  signoff-top-1200  SIGNOFF FAIL teq_top_1200 (not signed off): 28 passed; failed: electrical
   PASS  flat-timing       FLAT TIMING PASS at SS FF, clk 833.3 ps
   PASS  flat-timing-1125  FLAT TIMING PASS at SS FF, clk 888.8 ps
   PASS  grade-check       GRADES PASS
   FAIL  top-clock-spacing FAIL clock_spacing shape pairs of the ECO's signal nets and clock nets below the rule's spacing: 1
   PASS  lockstep          LOCKSTEP PASS

The misses
----------

Slew at FF, both grades and both modes:

.. code-block:: text

   fail slew/func/FF: 36 pins over; worst _41492_/B 0.3393 ns (at most 0.32), _41497_/B 0.3393 ns (at most 0.32)

The pin is a NOR2 input on net5343, driven by a BUFx24 (place5433) with 93
loads, the NOR2 gates that clear the live tap mirror. The mirror reset
change puts the clear's whole tree under one register at the mirror's
centre, and the flow's repair left a net of 93 loads on it. Run r26, whose
tree started across the strip, had no such net. The fix belongs in the
flow's repair of that tree (a fanout bound on it, or the repair's slew
margin at FF) and needs a new build. It was not made in this session.

The clock spacing script found one signal shape of the top's own ECO
stage below a clock net's double-spacing rule. The script lists the pair
(flow/top/top.mk, top-clock-spacing). It was not looked into further.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run r26, 1.125 GHz layout
     - run r30 at 1.125 GHz
     - run r30 at 1.2 GHz
   * - tile setup SS (TT, FF)
     - +90.8 (+166.7, +205.3)
     - +95.2 (+165.2, +204.1)
     - +45.7 (+142.7, +181.6)
   * - tile hold FF, TT, SS
     - +9.9, +18.2, +32.5
     - +10.2, +18.7, +33.6
     - +10.2, +18.7, +33.6
   * - tile power, TT workload
     - 10.22 mW
     - 10.21 mW
     - 10.87 mW (bound 11.52)
   * - tile IR drop
     - 0.40%
     - 0.38%
     - 0.41%
   * - tile utilization
     - 58.1%
     - 58.2%
     - 58.2%
   * - top setup SS (TT, FF)
     - +22.2 (+185.6, +267.8)
     - +75.0 (+273.0, +303.2)
     - +19.5 (+217.5, +247.7)
   * - top hold FF, TT, SS
     - +8.1, +17.3, +18.2
     - +8.1, +14.0, +15.0
     - +8.1, +14.0, +15.0
   * - block power, TT workload
     - 178.03 mW
     - 178.32 mW
     - 189.84 mW (bound 202.7)
   * - top IR drop
     - 1.88%
     - 1.87%
     - 2.00%
   * - flat timing, SS setup / hold
     - +22.2 / +23.7
     - +75.0 / +15.0
     - +19.5 / +15.0
   * - flat timing, FF setup / hold
     - +267.8 / +8.1
     - +326.4 / +8.1
     - +270.9 / +8.1
   * - north turn setup SS
     - +235.4
     - +233.2
     - +177.7
   * - chain end hold SS / FF
     - +23.7 / +19.4
     - +52.9 / +38.5
     - +52.9 / +38.5
   * - R9 skew, neighbours SS / FF
     - 1.5 / 1.1
     - 2.2 / 1.7
     - 2.2 / 1.7
   * - R9 skew, tiles to the top SS / FF
     - 13.8 / 23.1
     - 19.2 / 30.1
     - 19.2 / 30.1
   * - SLVT share, tile / top
     - 0% / 0.14%
     - 0% / 1.46%
     - 0% / 1.46%

All slacks are ps. The cell and SLVT figures come from the sign-off power
reports (``make vt-tables``): the top's 729 SLVT cells leak 6.54 uW at TT,
5.89 uW more than their LVT twins would, estimated from the mean of each
cell's state leakage in the kit's Liberty. The tile has no SLVT cell.

The top's worst path at 1.2 GHz is the meter's in-phase mixer (flat
timing at SS):

.. code-block:: text

   PASS worst setup                  +19.5 ps, u_meter.sample_delay_q[23]$_DFF_P_/QN to u_meter.u_mixer_in_phase.sum_q[20]$_DFF_P_/D

The reset cone no longer limits the top. The tiles-to-top skew (R9, 15 ps
aim) is missed at both corners, by more than in run r26. No sign-off check
judges it.

Not run
-------

- ``signoff run --release`` of the four configurations and ``make
  handoff``.
- The metal-only ECO rehearsals on this build's databases (runs r31 and
  r32 in the plan).
- A second build after a fix of the slew miss.

Pictures
--------

.. figure:: r30_top_routed.png

   The top as routed in run r30.

.. figure:: r30_tile_routed.png

   The tile as routed in run r30.
