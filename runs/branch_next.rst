.. ---------------------------------------------------------------------------
.. branch_next.rst  Partition built again from the current RTL
.. ---------------------------------------------------------------------------

====================================================
Partition: rebuilt from the current RTL (branch_next)
====================================================

1. Why
======

The partition of run branch_eco was built from RTL 08d0cbd. Since then the
NLMS assertion is armed only once reset has reached the unit (commit
0ccb97e), and a second synthesis from the same sources gave a netlist that
is not the same file, so the database of run branch_eco no longer matches
the sources. Run branch_eco had also left one check open: two clock pins
of the active-register bank at 68.2 ps of slew at TT against 60.

The run is ``make FLOW_BUILD=build/flow_next branch-views`` on 8 threads
(cores 0 to 7): synthesis, floorplan and placement from commit 0ccb97e
(with the clock-gate move of commit 9207529 taken out again), then the
tree, routing, the threshold-voltage ECO, the finish and the views from
commit 071d006.

2. Synthesis to global routing
==============================

- Synthesis gave 67,568 cells (9,759 um2, the delay SRAM included).
- The first global route of the rebuild (with the 20% reduction that M2
  and M3 had) ended with one overflowing M2 edge at (3.42, 90.06) um, by
  the west pin edge, where the bcast_in and sram_write_data nets enter
  (GRT-0116; the router asked for 16%). M2 now keeps 84% of its tracks
  (flow/scripts/grt_pre.tcl), M3 stays at 80%.
- The tree step now splits a clock leaf whose sinks span more than 80 um
  (width plus height) at the widest gap between its sinks, with a copy of
  the leaf's buffer at the far group, driven from the same parent net
  (flow/scripts/cts_post.tcl). In this run it split four leaves: the
  active-register leaf (97.0 um, 1 of 9 sinks moved), two NLMS leaves
  (106.0 and 105.5 um) and one register-file leaf (92.1 um). A second
  round found none. The repair after the tree ended at 0.0 ps setup and
  +20.0 ps hold (6,151 hold buffers).
- Global routing ended with no overflow (M2 at 40.8% of its derated
  capacity). Its repair took setup from -47.2 to -6.8 ps (one endpoint
  left, the SE pin of u_nlms/u_update_gate) and inserted 168 hold
  buffers, ending hold at +20.0 ps.

3. Detailed routing
===================

The detailed route did not converge as in run branch_route2, which reached
0 violations in its 16th iteration. Violations by iteration:

=========  ======  ======  =====  =====  =====  =====  ====  ====  ====  ==========
Iteration  0       1       4      8      12     16     20    24    31    35 to 45
=========  ======  ======  =====  =====  =====  =====  ====  ====  ====  ==========
Markers    21,139  3,832   669    322    81     18     8     7     6     3
=========  ======  ======  =====  =====  =====  =====  ====  ====  ====  ==========

It was still at 3 in its 53rd iteration, a stubborn-tile iteration that
had run for over half an hour, about 4:10 after the route began (19 GB).
At that rate the route's 64 iterations would have outlasted the working
session, and a stopped route saves nothing, so it was stopped there.

4. What follows
===============

- The partition's detailed route now ends after iteration 20
  (DETAILED_ROUTE_END_ITERATION in flow/pimc_branch/config.mk), where
  this run stood at 8 markers, and the markers left are to be mended on the
  routed database as a scripted stage. The route stage now has a hash of
  its own settings, so the bound does not rerun global routing. The
  global-route database of this run was kept: its stage hash was written
  again under the new definition and marked done, since its inputs (the
  tree database, grt_pre.tcl and the configuration up to the detailed-route
  section) had not changed.
- A second route from that database with the bound was started after this
  record was written.
- Sign-off of the rebuilt partition, its views, and so the top's rebuild on
  them, wait for that route. Until then run branch_eco stays the
  partition's signed-off result, with its clock-slew row open.

5. The bounded route
====================

The bounded route from the kept global-route database (8 threads, cores 0
to 7) ended iteration 20 with the same 8 markers as the first route had
there, and its database was written. The route-fix stage, run by hand on
it, turned them into 154 markers, and the pin plan was changed instead:
runs/branch_pins.rst holds both, and the partition built with the new pin
plan (run branch_pins) is the one signed off.
