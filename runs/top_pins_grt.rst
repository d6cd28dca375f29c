.. ---------------------------------------------------------------------------
.. top_pins_grt.rst  Top to global routing on the views of run branch_pins
.. ---------------------------------------------------------------------------

=====================================================
Top: global routing on the partition of run branch_pins
=====================================================

``make top-grt TOP_CORES=8`` (cores 12 to 14 for its first 25 minutes,
then 8 to 14) rebuilt the top from its synthesis database onward on the
views of run branch_pins, whose pins now stand at three and four tracks
apart. The flow is that of commit c3be90f. The views give a partition
insertion of 236 ps (PARTITION_INSERTION). The run is not routed in
detail.

After the tree (4_1_cts.log)
============================

- Setup -25.7 ps and hold +22.0 ps after the repair. 14,886 hold buffers
  stand in the global-route database, counted by name (the resizer's own
  count line wraps and was not used).
- The trunk rounds ended with a worst miss of 56.0 ps. Every partition's
  registers now come after the free registers' mean of 554.6 ps:

  ==========  ========  ================
  Partition   clk pin   its registers
  ==========  ========  ================
  u_branch0   337.5     573.5
  u_branch1   349.1     585.1
  u_branch2   363.0     599.0
  u_branch3   372.7     608.7
  u_branch4   363.1     599.1
  u_branch5   370.8     606.8
  u_branch6   323.6     559.6
  u_branch7   371.4     607.4
  ==========  ========  ================

  In run top_grid (views of run branch_eco) only u_branch1 and u_branch7
  were late (47.7 and 67.3 ps).

Global routing (5_1_grt.log)
============================

- No overflow; M2 at 32.7% and M6 at 7.5% of their derated capacity.
- top_grt_post.tcl: setup -51.0 ps (TNS -2,504 ps) before its repair and
  -51.0 ps (TNS -2,465 ps) after; hold +8.2 ps. repair_design found 448
  slew violations and inserted 332 buffers in 323 nets. The pins over the
  limit after it were not counted in this run.

What it shows
=============

The partition trunks are the open item: all eight partitions are clocked
5 to 54 ps after the top's free registers. The paths behind the -51.0 ps
were not read in this session.

The trunk lines of the tree step show where the time goes. The partition
buffers (clkbuf_u_branchN) need their input at about 293 ps, so that the
partition's clk pin (+25 ps) and its own 236 ps of insertion meet the free
registers' mean of about 554 ps. The spine tree's nets beside the
partitions already arrive at 252 to 298 ps. A trunk from one of them,
30 to 128 um long at about 0.75 ps a um, reaches 302 to 337 ps in round 4.
The only earlier net, the root net clk_spine at 170.6 ps, lies 187 um from
u_branch7. At the same rate it too ends late. A trunk that is faster per um
(wider wires on an upper layer, or larger buffers further apart), or one
taken from nearer the root, is what the next top build needs. A delay at
the root of the free registers was tried before (run top_trial) and made
the tree worse. This database is the starting point for
the top's next detailed route once the trunks are mended.
