.. ---------------------------------------------------------------------------
.. top_plan_pins.rst  Top with the ports of the pin plan, wider spine
.. ---------------------------------------------------------------------------

================================================
Top level: ports of the pin plan, a 90 um spine
================================================

1. Setup
========

Every run below starts from the synthesized top of run top_routed_views
(RTL of commit 2a33be8) and the timing views and LEF of the routed
partition (run branch_route2, the same as those of run branch_eco). The
flow ran on 10 threads (cores 5 to 14), with the partition's sign-off run
and later the CI trial on cores 0 to 4. The runs are named by their order
in this record: s7a to s7e.

2. Density and pin access (s7a)
===============================

Run top_routed_views had stopped in detailed routing at 5,381 violations,
mostly end-of-line keep-out and spacing on M2 and M3. Its databases were
read in 10 um bins (standard-cell area over bin area, taps left out):

- after placement, the densest bins beside u_history held 80%;
- after the tree's repair (1,821 hold buffers, sizing), the densest held
  97%, with about 2,600 pins in 100 um2.

The spine was therefore widened from 72 to 90 um (die 518.4 x 430.38 um),
the placement density lowered from 0.70 to 0.60, and every cell given one
site of padding on each side in global and detailed placement. Global
routing keeps 35% of M2 (25% before). The densest placed bin then held 67%.

Run s7a then reached global routing::

    worst slack max -239.1         (placement, ideal clocks)
    tns max -28243.8
    worst slack max -2.0           (after the tree and repair)
    worst slack min -27.3
    [INFO RSZ-0032] Inserted 3940 hold buffers.
    M2             1289947        385541           29.89%             0 /  0 /  0
    M3             1996598        755683           37.85%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:17:18

3. The ports had been moved (s7a)
=================================

Global routing of s7a crowded the south strip east of the spine, where
the RX south stations of all eight branches stood. Reading the databases
showed why: the ports were where top_pins.tcl put them in the floorplan,
but the flow's I/O placement (step 3_2_place_iop) had moved every one::

    2_floorplan:   rx_in[0]=(158.4,0.0)   rx_in[200]=(9.84,0.0)   cfr_dpd_out[0]=(217.344,0.0)
    3_2_place_iop: rx_in[0]=(225.696,0.0) rx_in[200]=(196.032,0.0) cfr_dpd_out[0]=(261.792,430.296)

The step runs place_pins whatever FOOTPRINT_TCL says, since the variable
is erased before it, and place_pins moves every port that is not fixed.
top_pins.tcl had placed the ports with ``-placed_status``; it now leaves
them FIRM, which place_pins keeps. This held for every earlier top run,
whose clock port also stood near the spine on the south edge (195.2, 0)
rather than at mid-height on the west edge.

``scripts/check_floorplan.tcl`` now holds the top's ports to their edges
(CFR-to-DPD over the spine, each branch's RX bits over its column, the rest
on the west edge, nothing on the east edge), and the top flow runs it after
placement (``make top-check``). On the placed database of s7a it failed with
1,239 misplaced ports; on the placed databases with the new pins it passes
(1,487 ports). Its channel item had counted the spine as a plain channel,
and now measures the gaps between partition rows (2.004 um) and reads the
column channel from the floorplan (8 um).

4. Clock tree with the port at mid-height on the west edge (s7b)
================================================================

With the ports in place, placement ended at -329.7 ps (TNS -21.4 ns). The
tree, rooted at the clk port 210 um of partitions away from the spine, came
out as::

    Clock arrival at SS, as built (ps):
      free registers    8346   480.4 to 1106.3, mean  669.6

Hold repair started at -435.8 ps, and the run was stopped. Trees were then
built in a scratch session on the same placed database, with the flow's
pre-tree hook, the tree builder and a detailed placement, and the clock
arrival at every register read at SS (percentiles over 13,515 clock pins):

=====================================  =====  =====  =====  =====
Trial                                  1%     50%    99%    max
=====================================  =====  =====  =====  =====
as the flow, before legalization       492    556    643    723
as the flow, legalized                 516    587    1150   1171
root buffer at the spine, legalized    565    693    1320   1350
strip groups, BUFx16f, legalized       624    659    691    702
root buffer and strip groups           522    553    586    588
=====================================  =====  =====  =====  =====

Legalization moved the tree's first levels by up to 104 um: the builder
had put them in the row gap over the west column (x 67 to 146 um, y
216 um), where there are no rows, and they went to the west strip or the
channel, alternately from one level to the next. The tree spanned the die
because 38 registers (TX input, north strip) and 4 others lie far out in
the strips. A group buffer of the tree builder's own list is skipped
(CTS-0105), hence BUFx16f.

top_cts_pre.tcl now hangs strip registers more than 20 um outside the
spine behind a group buffer at the spine's end of their strip, and puts a
root buffer at the spine's west edge at mid-height; top_cts_post.tcl hangs
each group buffer on the tree like a clock gate.

5. Tree at the spine, crossings repaired over the partitions (s7c)
==================================================================

The tree of s7c, after top_cts_post.tcl moved the gates, groups and
partition pins::

    free registers    8304   507.3 to  569.6, mean  529.9
    gated registers   5037   494.8 to  560.1, mean  535.6
    u_branch0        clk pin  291.4, its registers at  553.4
    u_branch1        clk pin  341.5, its registers at  603.5
    u_branch4        clk pin  247.4, its registers at  509.4
    u_branch7        clk pin  362.6, its registers at  624.6

Repair then ended at setup -377.7 ps and hold -115.2 ps (6,428 hold
buffers). The worst paths::

    Startpoint: txref_in[232] (input port clocked by clk)
    Endpoint: u_spine.u_tx_input.tx_data[1][97]$_DFF_P_
                            1996.1   data arrival time
                            -362.8   slack (VIOLATED)
    Startpoint: txref_in[205] (input port clocked by clk)      (hold)
    Endpoint: u_spine.u_tx_input.tx_data[1][71]$_DFF_P_
                            -250.4   slack (VIOLATED)

The west-edge nets cross 210 um of partitions. Repair put repeaters on them
over the partitions, and legalization threw those into the channel or the
west strip, so that txref_in reached its register about 950 ps after the
port. top_crossing.tcl now puts each west-edge port buffer at its pin in
the west strip and holds the crossing nets of up to 8 sinks unrepeated
(dont_touch): 411 buffers moved, 427 nets held. The run was stopped in
global routing.

6. Crossings held (s7d)
=======================

With top_crossing.tcl, placement ended at -581.5 ps (TNS -31.1 ns) and the
tree as in s7c (free registers 504.7 to 573.7 ps). Repair ended at setup
-646.3 ps and hold -122.8 ps (6,751 hold buffers in two passes). The worst
paths, read on the tree's database in a scratch session::

    Startpoint: u_branch1 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[7] (output port clocked by clk)
         1  115.2  143.8  518.6 1002.2 v u_branch1/scan_out[3] (pimc_branch)
         1    4.3  142.6 1214.0 2216.2 v output1531/Y (BUFx6f_ASAP7_75t_SL)
                                -669.1   slack (VIOLATED)
    Startpoint: txref_in[205] (input port clocked by clk)      (hold, FF)
         2  115.3  550.3 ^ clkbuf_1_1_0_clkgroup_north_west/Y (BUFx8_ASAP7_75t_L)
         8  115.5  665.9 ^ clkbuf_2_2__f_clkgroup_north_west/Y (BUFx12_ASAP7_75t_L)
        64.0  729.9 ^ u_spine.u_tx_input.tx_data[1][71]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -266.5   slack (VIOLATED)

- The held scan_out net runs from u_branch1 in the east column to the west
  edge, about 480 um, and placement parasitics give it 1.2 ns. Held
  crossings fit the nets that start or end at the west strip's port
  buffers; a net that crosses the whole die needs stations of its own.
- The north-west group's subtree put 115 ps on each of two levels along
  the strip, and its registers were clocked 200 ps after the spine's.

Global placement had also put the RX south stations of the west branches
east of the spine: top_stations.tcl counted the supply ports among a
cell's ports, and the first pin of VDD and VSS is a bump anywhere on the
die (u_rx_south6 at x 195 to 488 um, its pins at 10 to 56 um). Global
routing of s7d crowded the south strip east of the spine (7,465 congested
edges after 5 iterations, against 1,484 in s7a), and the run was stopped at
its 23rd extra iteration. Supply, clock and high-fanout nets no longer set
a station's target, and the stations now stand over their pins (u_rx_south6
at x 6.1 to 55.5 um).

7. Stations over their pins (s7e)
=================================

With the station fix, every RX station stands over its own branch's pins
after its placement by top_stations.tcl (u_rx_south6 at x 6.1 to 55.5 um,
u_rx_south7 at 465.9 to 515.3 um). The strips then hold registers more
than 20 um outside the spine (527 clock pins), behind four group
buffers::

    top_cts_pre: clkgroup_north_west drives 138 clock pins from 212.2 426.4
    top_cts_pre: clkgroup_south_west drives 124 clock pins from 212.2 4.0
    top_cts_pre: clkgroup_south_east drives 142 clock pins from 308.2 4.0
    top_cts_pre: clkgroup_north_east drives 123 clock pins from 308.2 426.4
    top_cts_pre: clkroot_spine drives 7903 pins of clk from 218.2 215.2

Setup repair after the tree stalled at -599.0 ps on scan_out[7], and then
stopped the stage::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net net783
    Error: cts.tcl, 90 ODB-0373

The resizer tried to connect a pin to a held crossing net. The run ended
there, so this session has no tree, global route or detailed route of the
top with the ports of the pin plan.

What the runs show, for the next one:

- the west-edge crossings need a plan of their own: held nets break the
  resizer (ODB-0373), repeaters over the partitions are legalized away, and
  a net across the whole die (a partition's scan_out to the west edge,
  about 480 um) needs stations or rows to stand on. Rows in the gaps
  between partition rows (2 um, now without rows under the macro halo)
  would give the crossings and the plan's clock trunk a place for
  repeaters;
- the strip groups' subtrees along 200 um of strip were slow (115 ps a
  level in s7d): they want a buffer distance of their own.

8. Open
=======

- The tree's repair, global and detailed routing, GDS and sign-off of the
  top with the ports of the pin plan.
- u_branch1 and u_branch7 stand 74 and 95 ps behind the top's registers in
  s7c: their trunks start from an early tree net up to 248 um away.
