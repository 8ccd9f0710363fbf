Metal-only ECO
==============

A late logic change to either level is made on that level's signed-off
database, with the spare cells that the flow places in it, so that the base
layers stay as they are and only the metal masks change. The RTL and the
flow scripts of the frozen release are not edited. The change is written as
a patch in eco/, which the ECO stage applies to a copy of the sources, so
that ``make`` can still rebuild the release database from its own RTL.

Running it
----------

.. code-block:: sh

   make tile-eco ECO_PATCH=eco/probe_tile.patch
   make top-eco ECO_PATCH=eco/probe_top.patch

The base is the level's final database in the same build folder
(build/teq_tile/final.odb or build/teq_top/final.odb, with its SPEF).
TILE_ECO_BASE and TOP_ECO_BASE may name the folder of another build, which
make then only reads. The top also takes the tile's GDS from the teq_tile
folder beside its base (TOP_ECO_TILE_GDS), and sign-off takes that folder as
``-D tile=FOLDER``. The stage writes build/eco_tile/ or build/eco_top/:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - src/
     - copy of rtl, designs, tb and tests with the patch applied
   * - 1_synth.v
     - the patched RTL, synthesized by the level's own synthesis script
   * - eco_region.v, eco_region.json
     - the changed logic, and where its inputs and outputs join the base
   * - eco_mapped.v, eco_edits.tcl
     - the changed logic on the spare kinds, and its edits to the database
   * - eco_routed.odb
     - the rewired and routed database
   * - final.odb, .def, .v, .spef, .sdc, .gds
     - the ECO's hand-off files
   * - reports/metal_eco.txt, reports/eco_final.txt
     - spares used, nets rerouted, run time, slack before and after

The top's router takes 14 threads, as in the top's own ECO stage, so only
one top ECO can run on the machine at a time.

How the stage works
-------------------

We find the change by register name. Every endpoint of the resynthesized
netlist (a flop's D pin, a clock gate's enable, a hardened tile's input, an
output port) is compared with the endpoint of the same name in the base
database's netlist:

- Each net gets a signature from 4,096 random patterns on the ports, flop
  outputs and tile outputs, which both netlists share by name. A quarter of
  the patterns have inputs at a one-probability of 1/8 and a quarter at 7/8,
  so that wide ANDs and ORs see both values. scan_en is held at 0.
- Endpoints whose signatures differ have changed. Endpoints whose signatures
  agree and whose cones have the same structure (buffers left out, cells
  compared by function) have not.
- Random patterns miss rare differences, such as a register read at one
  address. An endpoint whose signature agrees but whose structure differs is
  therefore proved with z3 when its cone holds a rare net (one value in fewer
  than 1 of 64 patterns). Arithmetic cones without a rare net are taken by
  their signatures, since z3 can spend minutes on each. An endpoint that z3
  leaves undecided within 10 s is taken as unchanged, listed in
  reports/eco_cones.txt, and left to sign-off's equivalence check.

From each changed endpoint the stage walks back through the new netlist
until it reaches a net with an equal in the base. A net is taken as equal
when its cone has the same structure, by its signature when its cone holds
no rare net, and otherwise only when z3 proves it, so that a constant is
never taken from a signature alone. Of several equal base nets, the one
behind the most buffers is taken, which keeps the port buffers and hold
buffers of the base in front of a new gate. A net whose complement is in
the base costs one inverter. New flops join the changed logic,
and their D pins become endpoints of their own. The changed logic is written
as a module of assignments (eco_region.v).

Yosys and ABC map that module onto a genlib of the free spares' masters and
the tie cells, and nothing else. A spare is free while each input is on a
tie net and its output drives nothing. Each mapped gate then gets the free
spare of its master nearest to the pins it joins, and gates that share a net
are drawn together over three passes. A new flop takes a spare flop and the
clock net of the nearest base flop with the same clock root (the clock port
or the same clock gate). The spare flop's scan pins stay tied, so a new flop
is on no scan chain.

The edits move pins between nets in odb: a spare input leaves its tie net,
a spare output gets a new net, and a changed endpoint leaves its old net for
the new one. Spares and tie nets are dont_touch, which odb honours when
connecting, so the mark is lifted for the edit and set again after it. No
cell is added, moved, resized or removed, and the fill stays.

Every net whose terminals changed loses its wire and is routed again:
incremental global routing, then the detailed router in rounds of its own
process (flow/top/eco_route.tcl), which keep the wires of every other net and
take up the nets around any violation left by the previous round. The stage
stops on a net left unrouted or a violation after three rounds. The final
step writes the hand-off files ahead of extraction, extracts, and times the
result at SS and FF with the level's functional constraints.

Limits of the stage
-------------------

- The patch adds no port, and a register that it removes stays in the
  layout. A flop may keep its name only if its output is unchanged.
- A new flop may be clocked by a clock port or by an existing clock gate,
  not by a new one.
- The changed logic must fit the free spares of each master. The stage
  stops and names the master when it does not.
- The new flops are outside the scan chains, which sign-off's equivalence
  check does not see (it compares functional mode).

Sign-off
--------

Each level has its own configuration, signoff/teq_tile_eco.toml and
signoff/teq_top_eco.toml, with the level's limits and modes. Its
``files.synth`` is the ECO's own 1_synth.v, so that the equivalence check
compares the final netlist with the patched RTL. Its ``[frozen]`` table
starts from the base database (``-D base=FOLDER`` for another build) and
keeps the base layers, the pins, the pin order and the outline:

.. code-block:: sh

   signoff run signoff/teq_tile_eco.toml --out build/signoff/teq_tile_eco \
     --only frozen,equiv,routing,antenna,drc,lvs,parasitics,slack,electrical

Bench case on the netlist
-------------------------

The equivalence check shows that the final netlist matches the patched RTL.
The change's own bench case then shows at gate level that it does what it
should. Bench changes are kept as patches too (eco/probe_tile_tb.patch,
eco/probe_top_tb.patch), which ``make tile-eco-bench`` and
``make top-eco-bench`` apply to a copy of rtl, designs, model, tb and tests
in build/eco_tile/bench/ or build/eco_top/bench/. The case then runs on the
ECO's final.v in Verilator, with cell models built from the SS Liberty files:

.. code-block:: sh

   make tile-eco-bench ECO_BENCH_PATCH=eco/probe_tile_tb.patch
   make top-eco-bench ECO_BENCH_PATCH=eco/probe_top_tb.patch TOP_ECO_BASE=FOLDER

The tile runs write_after_swap through scripts/netlist_bench, and the top
runs output_saturated through scripts/netlist_bench_top, which takes the
tile's final netlist from the build beside the base top
(TOP_ECO_BENCH_TILE). The same case must fail on the base, whose final.v
can be given as TILE_ECO_BENCH_NETLIST or TOP_ECO_BENCH_NETLIST, with a work
folder of its own (TILE_ECO_BENCH_WORK, TOP_ECO_BENCH_WORK).

Probe changes
-------------

Two changes exercise the stage at each level. They are not part of the
release RTL.

.. list-table::
   :header-rows: 1

   * - patch
     - level
     - change
   * - eco/probe_tile.patch
     - tile
     - A tap write (in_tap_valid high) in the cycle after a swap strobe
       (in_swap high) is neither written to the tile's shadow bank nor passed
       on. The flop swap_delay_q holds in_swap for one cycle and is cleared
       by in_rst.
   * - eco/probe_top.patch
     - top
     - EVENTS bit 8 (OUTPUT_SATURATED, W1C, reset 0, no interrupt) is set in
       every cycle in which the chain end saturates any lane of a valid
       group, and cleared by a write of 1 or by the core reset.

The saturation flag is a clk flop in the chain end that the AXI registers
read directly, since the two clocks are synchronous. The clear comes from
axi_clk and is therefore high for two clk cycles. It acts in the first of
them only (saturated_clear_q), so that a saturation in the second cycle
stays set, as an event that arrives with its W1C write does in the other
EVENTS bits.
