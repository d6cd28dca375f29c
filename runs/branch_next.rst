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

It was still at 3 in its 46th iteration, about 3:20 after the route began
(each late iteration about 4.5 minutes, at 19 GB).
