.. ---------------------------------------------------------------------------
.. top_route.rst  Detailed routing, fill and GDS of the top
.. ---------------------------------------------------------------------------

=========================================
Top level: detailed routing, fill and GDS
=========================================

1. Setup
========

The global-routed database of run top_crossings (no overflow) was routed
with ``make top-route TOP_CORES=8 TOP_CPUS=0-7``, alone on the machine,
then finished with ``make top-final``. The route is now bounded by
``DETAILED_ROUTE_END_ITERATION = 4`` (iterations 0 to 4), and the antenna
repair after the route is skipped (``SKIP_ANTENNA_REPAIR_POST_DRT = 1``),
since each repair would run the router again. flow/top.mk now hashes the
config's "Detailed routing" section into the route stage, and its "Clock
tree" section into the tree stage, which the section pattern had missed.

2. Detailed routing
===================

=========  ==========  ============  ====================
Iteration  Violations  Elapsed       Rip-up
=========  ==========  ============  ====================
0          26,419      1:05:02       whole die
1          3,391       1:15:24       whole die
2          1,939       0:37:08       whole die
3          68          0:18:10       around markers
4          9           0:07:54       around markers
=========  ==========  ============  ====================

Total 3:23:43, peak 39.8 GB. Run top_routed_views, on the 72 um spine, had
6,853 after iteration 1. What iteration 4 left::

    Viol/Layer          M3     M4     M6
    Metal Spacing        3      2      1
    Short                0      1      0
    eolKeepOut           2      0      0

Every one of the 9 markers lies between a signal wire and VDD or VSS:
three gated-clock nets of the tracker's weight registers against the M4
rails (one of them a short), three M3 nets beside VSS and one broadcast net,
bcast_row[276], against VDD on M6. check_antennas found no violation on
the routed wires. Wire length 1,177,294 um, 1,033,999 vias.

3. Finishing
============

``make top-final`` wrote 6_final.odb, the extracted 6_final.spef and the
merged GDS (246 MB, with the partition's GDS) in about 20 minutes. The
flow's own drop analysis, fed from the top straps, gave 83.6 mV worst on
VDD and 80.6 mV on VSS; sign-off's ir check, fed from the bumps, has not
run on this database.

Reading the SPEF back gave STA-1652 (pin not found) on the internal nodes
of at least 340 nets (the message limit stopped the count): 566 nets share their name with an instance, the clock
trunk nets of top_cts_post.tcl (clktrunk_*, clkgroup_*) and the held
crossing nets of top_crossing.tcl (crossing_<port>), so that ``net:node``
reads as an instance pin. Those nets' parasitics are incomplete in any tool
that reads the SPEF, so no timing figure of the routed top is quoted here.

The picture (runs/top_route.png) is the flow's own routing picture of the
final database, scaled down.

4. Not run
==========

The session's time ran out after the finish, so none of these ran on the
routed top: ``signoff run`` in any mode, flat timing, the scan shift on the
final netlist and the top's measurements.

5. Next
=======

- Give the nets names apart from their instances (a rename on the routed
  database in a scripted stage, and in the two scripts for later runs),
  then extract again.
- Reroute the signal nets of the 9 markers in a scripted ECO stage
  (destroy their wires, incremental global and detailed routing). A first
  try stopped on the name lookup: the database keeps bus names escaped
  (``bcast_row\[276\]``), as the report prints them.
- Then ``signoff run`` at the top, flat timing, scan shift and measures.
