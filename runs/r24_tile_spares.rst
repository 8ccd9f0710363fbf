Run r24: spare cells in the tile
================================

Release 1.3's tile has no spare cells, so a late functional fix would need
new base layers. Run r24 builds the tile with the spare stage
(flow/tile/spares.tcl) between global and detailed placement, which puts
24 clusters of 13 cells on an 8 by 3 grid (Specification, Spare cells). The
outline, the pins and every other setting are release 1.3's.

The stages from synthesis to global placement were copied from a build of
commit b08d1ed, whose stamps equal this branch's, so make kept them. From
the spare stage on, ``make tile-gds tile-views`` ran on 4 threads, then
``make tile-spare-check`` and ``make tile-check-final``, and
``signoff run signoff/teq_tile.toml`` with ``--only
structure,equiv,placement,routing,timing``, with ``--only power`` and with
the layout checks below, each into a folder of its own.

.. image:: r24_tile_spares.png
   :alt: The final tile with the 24 spare clusters in red, three rows of eight

Spares
------

The spare stage reported::

  clusters 24, 8 x 3
  pitch 11.529 x 14.040 um
  spare_cells 312
  spare_area 33.6 um2

Every cluster holds the same 13 cells (1.40 um2). The spare check on the
final database lists them by kind:

.. list-table:: Spares of the final tile
   :header-rows: 1

   * - kind
     - cell
     - cells
     - area (um2)
   * - flop
     - SDFHx1_ASAP7_75t_L
     - 24
     - 8.75
   * - nand2
     - NAND2x1_ASAP7_75t_L
     - 24
     - 2.10
   * - nor2
     - NOR2x1_ASAP7_75t_L
     - 48
     - 4.20
   * - inv
     - INVx1_ASAP7_75t_L
     - 48
     - 2.10
   * - buf
     - BUFx2_ASAP7_75t_L
     - 24
     - 1.75
   * - aoi21
     - AOI21x1_ASAP7_75t_L
     - 24
     - 2.80
   * - oai21
     - OAI21x1_ASAP7_75t_L
     - 24
     - 2.80
   * - xor2
     - XOR2x2_ASAP7_75t_L
     - 24
     - 3.85
   * - ao22
     - AO22x1_ASAP7_75t_L
     - 24
     - 3.15
   * - tie
     - TIEHIx1_ASAP7_75t_L, TIELOx1_ASAP7_75t_L
     - 48
     - 2.10
   * - total
     -
     - 312
     - 33.59

The spare check passed on every database from the spare stage to the
final one, so no repair removed, resized or buffered a spare. The distances
grow by up to 1.2 um in detailed placement and the scan stage, whose
legalization moves spares and registers, and stay the same from the tree
stage on.

.. list-table:: Farthest flip-flop from a spare of each kind (um, limit 15)
   :header-rows: 1

   * - kind
     - spare stage
     - detailed placement
     - final
   * - flop
     - 12.52
     - 12.50
     - 12.64
   * - nand2
     - 12.96
     - 13.28
     - 13.31
   * - nor2
     - 12.47
     - 12.47
     - 12.61
   * - inv
     - 12.77
     - 12.77
     - 12.64
   * - buf
     - 12.72
     - 12.72
     - 12.91
   * - aoi21
     - 12.69
     - 13.45
     - 13.85
   * - oai21
     - 12.80
     - 13.18
     - 13.20
   * - xor2
     - 12.77
     - 12.77
     - 12.91
   * - ao22
     - 12.99
     - 13.15
     - 13.18

From the final check::

  PASS connections            264 spares on their own tie nets, outputs open
  PASS registers              1329 flip-flops outside the spares
  PASS distance aoi21         worst 13.85 um (out_sum_q[108]$_DFF_P_), 0 beyond 15.0 um
  SPARE CHECK PASS

The scan stage built the same four chains as release 1.3 (333, 333, 333
and 330 flops), and the floorplan check leaves the spare flops out::

  PASS utilization: 58.1% with scan flops, clock tree and repair, band 57 to 59%
  note: 24 spare flops with the clock on a tie cell are left out of the scan checks (spare_c7r2_flop_0 ...)
  PASS chains: 4 chains hold all 1329 flops once
  floorplan check: 24 passed, 0 failed

Results
-------

The tile grew by exactly the 312 spares. The tree stage and the repair
added the same number of cells as in run r23.

.. list-table:: Final stage and sign-off, run r23 against run r24
   :header-rows: 1

   * - figure
     - r23
     - r24
   * - cells without fill
     - 16,125
     - 16,437
   * - area without fill
     - 2,225.1 um2
     - 2,258.9 um2
   * - utilization without fill
     - 57.3%
     - 58.1%
   * - setup, SS
     - +89.5 ps
     - +90.8 ps
   * - hold, SS
     - +32.4 ps
     - +32.5 ps
   * - setup, FF
     - +203.8 ps
     - +205.3 ps
   * - hold, FF
     - +10.3 ps
     - +9.9 ps
   * - SLVT share
     - 0.0%
     - 0.0%
   * - power, TT, workload (sign-off)
     - 10.22 mW
     - 10.221 mW

Sign-off with ``--only structure,equiv,placement,routing,timing`` passed
12 checks::

  PASS  placement    4 of 4 items passed, 8 s
  PASS  structure    6 of 6 items passed, 18 s
  PASS  equiv        5 of 5 items passed, 28 s
  PASS  routing      5 of 5 items passed, 74 s
  PASS  slack        30 of 30 items passed, 76 s
  PASS  electrical   13 of 13 items passed, 76 s
  PASS  clocks       10 of 10 items passed, 119 s
  PASS  constrained  19 of 19 items passed, 119 s
  figures: die_area_um2=3957.7 core_area_um2=3884.8 cell_area_um2=2242.8 ... setup_slack_ns=0.090828 hold_slack_ns=0.009916

The power check on the same database gave ``power_mw=10.221``, and the
flow's own estimate on that activity (``make tile-power``) 10.577 mW with
1,353 flops, the 24 spares among them. A third run with ``--only
gatesim,rtl,crossings,grid,antenna,drc,lvs,ir`` passed seven checks, with
antenna not applicable in this kit, 0 DRC violations and a static drop of
0.40%. ``signoff run --early`` on the placed tile passed as well.

Checks seen failing
-------------------

Each check was run on a copy of the final database edited by a short
OpenROAD script outside the repository.

- One spare removed (spare_c3r1_xor2_0, after clearing dont_touch on it
  and on spare_c3r1_lo, which odb otherwise refuses with ODB-0372),
  ``make tile-spare-check TILE_SPARE_DB=spare_removed.odb``::

    FAIL mix                    c3r1 has 0 xor2, not 1
    SPARE CHECK FAIL, 1 checks

- Input A of spare_c3r1_nand2_0 moved to the output net of the reset hop
  register (rst_q), ``make tile-spare-check TILE_SPARE_DB=spare_connected.odb``::

    FAIL connections            spare_c3r1_nand2_0/A on _01275_
    SPARE CHECK FAIL, 1 checks

- The final database with ``SPARE_DISTANCE=13``::

    FAIL distance aoi21         worst 13.85 um (out_sum_q[108]$_DFF_P_), 5 beyond 13.0 um
    SPARE CHECK FAIL, 4 checks

- The tenth flop of chain 0 (in_sum_q[30]) taken out of its chain, with SI
  and SE on a new TIELO cell and the chain declaration shortened to match,
  ``make tile-check CHECK_DB=flop_unchained.odb SCAN_CHAIN_FILE=...``::

    PASS chain scan_in[0]: 332 flops traced to scan_out[0], 332 declared to scan_out[0]
    FAIL chains: 1 flops in no chain or in several: {in_sum_q\[30\]$_DFF_P_}
    FAIL scan_enable: SE not on scan_en: {in_sum_q\[30\]$_DFF_P_}
    floorplan check: 22 passed, 2 failed

Not checked
-----------

- ``make signoff`` was not run, so neither the top with spares nor
  top-spare-check nor the cell check on a pair of final databases was
  seen. The cell check's spare lines were read only on a run with the tile
  standing in for the top, which fails on the missing tiles.
- The sign-off checks lock, design, bench, coverage, mutants, size,
  frozen, macros, rebuilt, levels, goals, faults and record were not run.
  Of these, only record reads a figure that the spares change: the cell
  area rose by 1.5% from run r23's row (2,209.1 to 2,242.8 um2), inside
  its 2% band.
- No fix was made with the spares, so their use in a metal-only change is
  untested.
