Run 15: release 1.0's flow built from an empty folder
=====================================================

Release 1.0 (commit f5f5791) was signed off on stage databases that make
reused (run r14): it was never built from RTL in an empty folder. This run
did that on commit a236cdf, whose flow is release 1.0's with documents
added: a fresh clone, build/ linked to an empty folder, ``make signoff``
with the default settings, started at 15:13 on a machine that other runs
shared (the release 1.1 build of run r16 and its trials).

Stage times and figures
-----------------------

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - figures
   * - tile, RTL to GDS (4 threads)
     - 15:32, 19 min
     - 15,771 cells at synthesis, the same count as release 1.0's; final
       stage setup +109.9 ps at SS, hold +10.9 ps at FF, 18,411 cells
       without fill, 59.5%
   * - top synthesis
     - 15:34
     - 39,503 cells, 5,495.3 um2, 6,689 flops: another netlist from the
       same RTL (release 1.0 signed off 40,634; runs r11 and r14 gave 39,150,
       39,568 and 39,839 among others)
   * - top floorplan to scan (8 threads)
     - 15:37
     - die 202.284 x 513.000 um, centre channel 10.188 um
   * - clock tree
     - 15:43
     - setup +17.3 ps at SS, hold +10.5 ps at FF; tiles against the top's
       registers -4.1 ps (SS) and +17.2 ps (FF), neighbouring tiles 0.1 ps
   * - global route
     - 15:47
     - overflow 0, 370.5 mm; setup +11.7 ps at SS, hold +11.2 ps at FF;
       tiles against the top's registers -36.7 ps (SS) and -9.4 ps (FF)
   * - detailed route (14 threads)
     - killed at 16:29
     - 13,190 violations after the first pass; in the third pass the
       kernel killed the router (17 GB) for want of memory
   * - detailed route, resumed (``make top-gds TOP_ROUTE_THREADS=6``)
     - stopped by hand at 17:41
     - make found every stage up to global route unchanged and ran only the
       router, on 6 threads to leave memory for run r16; it was stopped
       after 34 minutes, in its first pass, to give run r16's ECO stage the
       memory

The tile's sign-off passed (SIGNOFF PASS teq_tile, 27 checks). Every check
of the top then failed for want of the top's final database. This run
therefore did not reach the top's ECO stage; release 1.0's ECO stage was
run on run r16's routed top instead (below).

The memory ran out because of a fault of the flow that this run and run
r16 shared: ``make signoff`` ran its checks side by side, and two of them,
top-check-final and top-scan-sim, depend on the top's final database, so
when the top's build had failed each of them ran the missing stages again.
Run r16's clone, whose ECO stage had failed at 16:08, was doing that at
16:29, with two ECO stages at once beside this run's router. The checks now
take the final databases as they are (make's -o, flow/signoff.mk), so a
check whose level failed to build fails and rebuilds nothing.

Release 1.0's ECO stage on a routed top from an empty folder
------------------------------------------------------------

Release 1.0's flow/top (commit a236cdf) was run on run r16's routed
database (build/teq_top/9_3_detail_route.odb of the release 1.1 build, the
same floorplan and trunk columns), with the same settings on 6 threads:

.. code-block:: text

   clk_mismatch_before -31.5 / -0.4 ps
   clk_trim_buffers -1
   clk_mismatch_after -6.9 / 13.9 ps
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   Error: eco.tcl, 329 2 nets outside the ECO lost their routed wire before detailed route: clk_delay_1_out clk_delay_2_out

It stopped after 3 minutes 23 seconds. The trim took one delay buffer out
of clk's chain, and the wire check counted the nets on either side of it,
which the trim had removed or reconnected, as nets outside the ECO that had
lost their wires. Any build whose trim removes a buffer stops there, so
release 1.0's flow cannot build the top from an empty folder whenever the
extracted clocks call for a removal, as they did here. The ECO stage of
release 1.1 counts every net of the delay chains, before and after the
trim, as the ECO's (run r16).

What was not run
----------------

- The rest of this build: the top's detailed route did not end, so its ECO
  stage, final stage and checks did not run on this run's own netlist.
