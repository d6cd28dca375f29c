.. ---------------------------------------------------------------------------
.. top_crossings.rst  West-edge crossings and strip clock groups of the top
.. ---------------------------------------------------------------------------

==================================================
Top level: west-edge crossings, strip clock groups
==================================================

1. Setup
========

Run top_plan_pins had stopped in the tree's repair (ODB-0373 on a held
crossing net). This run changes three things in the top's scripts and takes
the top from synthesis through the tree and global routing again.

The partition was first rebuilt from a clean checkout (``make
branch-views``, 8 threads on cores 0 to 7). Its ECO stage gave the figures
of run branch_eco again (setup -13.5 ps before and +12.1 ps after, 160 cells
swapped, 74,250 routed nets kept), so its views are those of that run. The
trials in sections 2 and 3 ran on the stand-in partition (``PARTITION_VIEWS
= standin``, 6 threads on cores 8 to 13). The run in section 4 used the
routed partition's views, 8 threads on cores 0 to 7.

2. Crossings
============

The west-edge ports cross 210 um of partitions, which have no rows. Repair
put repeaters over the partitions, and legalization moved them up to 104 um
(s7c), while nets held dont_touch to ordinary sinks broke the resizer when
it rebuffered a sink (s7e).

Each west-edge port now gets a pair of BUFx12f (top_crossing.tcl): the
port's own buffer in the west strip at the pin, and a second buffer in the
west channel at the same height. Only the 210 um net between them is
dont_touch, so that it runs straight on M6 and repair works on either side
of it. The pairs are made before global placement (top_ports.tcl, which
takes over the flow's port buffering), so the logic behind the ports is
pulled to the spine, and the scan ports get theirs after stitching
(top_release.tcl). repair_design stops with RSZ-3006 on a net with a
dont_touch load, so the two buffers are not dont_touch and repair may size
them::

    top_ports: 346 west-edge ports crossed
    top_release: 83 scan ports crossed
    top_release: 1072 station cells and 858 crossing buffers movable

On the placed stand-in top, with placement parasitics (which take the
platform's average wire and give the M6 wire about 170 ps), the crossings
had slack to spare::

    txref_in[263] -> u_spine.u_tx_input.tx_valid[7]      193.2   slack (MET)
    u_reg_frontend.reg_rdata[5] -> scan_out[40]          4231.3  slack (MET)
    scan_out[39] (worst clk scan output)                 309.0   slack (MET)

3. Strip clock groups (stand-in trials)
=======================================

Run top_plan_pins had hung every strip register more than 20 um outside the
spine behind one group buffer per strip side, at the spine's end, whose
subtree along 200 um of strip took two levels of about 115 ps. The groups
now span at most 50 um of strip each (16 groups of 25 to 42 clock pins),
with the group buffer at the group's centre, and each group buffer gets a
repeated trunk from the tree after it is built, like the partitions.

=====================================================  ======================
Trial                                                  Result
=====================================================  ======================
Group buffers at their centres, sinks of the tree      free registers' mean
                                                       633 ps (530 before)
Each group net a clock of its own during the build     free registers 520 to
                                                       550 ps, subtrees 53
                                                       to 56 ps
Trunks chosen by a fixed 0.45 ps/um, rebuilt once      misses to 75 ps, not
                                                       converging
Rebuilds from the delay the trunk showed, best kept    groups within 28 ps,
                                                       partitions to 57 ps
=====================================================  ======================

In the first trial the group buffers, as sinks at the strips' far ends,
spread the tree over the die again. As clocks of their own during the build
(top_cts_pre.tcl), the groups' subtrees are built in the strip rows and the
main tree stays in the spine; top_cts_post.tcl measures each subtree on its
own clock, removes those clocks and builds the trunks. A trunk's delay per
um varied from 0.26 to 0.67 ps/um with its last segment and its load, so a
trunk that misses the free registers' mean by more than 10 ps is built
again, up to three times, from the delay that it showed, and each trunk
ends as its best build. Clock gates and SRAM clock pins now move after the
trunks, on the arrivals with the trunks in place.

4. Run with the partition's views
=================================

Placement (ideal clocks, placement parasitics) ended at -422.1 ps (TNS
-42.3 ns), on the macro input chains that the tree's stage replaces, and
the placed top passed its floorplan check (1,487 ports on their edges, nine
chains). The tree::

    Clock arrival at SS, as built (ps):
      free registers    7823   512.8 to  551.6, mean  530.3
    Clock arrival at SS, gates and macros moved (ps):
      free registers    7823   532.1 to  608.3, mean  554.6
      gated registers   5518   516.3 to  623.4, mean  569.7
      u_branch0        clk pin  289.7, its registers at  551.7
      u_branch1        clk pin  353.2, its registers at  615.2
      u_branch4        clk pin  361.5, its registers at  623.5
      u_branch7        clk pin  377.4, its registers at  639.4

The 16 strip groups ended within -30.5 and +20.0 ps of the free registers'
mean, and five partitions within 26 ps. Branches 1, 4 and 7 ended 67 to
76 ps late: their trunks hang on tree nets that the later trunks load, and
three rebuilds did not settle them.

Repair after the tree (setup bounded at 100 iterations, then two hold
passes with 6,806 and 418 hold buffers)::

    worst slack max -126.8
    worst slack min -2.3
    tns max -2163.9

==========================  ===========  ===========  ===========
Figure                      s7c          s7d          this run
==========================  ===========  ===========  ===========
Setup after the tree (ps)   -377.7       -646.3       -126.8
Hold after the tree (ps)    -115.2       -122.8       -2.3
Hold buffers                6,428        6,751        7,224
==========================  ===========  ===========  ===========

The worst setup paths, read on the tree's database in a separate session
(placement parasitics, SS)::

    u_reset_tree.top_rst_n -> u_rx_row7/branch_rx_in[32]     -154.8
    u_spine.u_tracker.u_mac ... imag_staged[0][24]            -77.2
    u_spine.u_basis ... b_re[2]                               -58.8

The first is the synchronous reset of the row stations, a fanout tree
across the die from one flop; the others are the tracker's multiplier
stages, at -14.8 ps after the tree in run top_routed_views. No crossing
path is among the worst.

5. Global routing
=================

Global routing (``make top-grt``, 8 threads) ended without overflow in
8:18, after 3 extra iterations::

    M2             1289970        404198           31.33%             0 /  0 /  0
    M3             1996598        728814           36.50%             0 /  0 /  0
    M6             2875491        165784            5.77%             0 /  0 /  0
    Total         14573387       2063802           14.16%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1372952 um

The flow does not repair at this stage. Read in a separate session with
the global routes' parasitics (read_guides, estimate_parasitics
-global_routing, SS views only)::

    worst slack max -3.0
    tns max -3.0
    worst slack min -24.0          (at SS, scan SI and history write data)

With the layers that the router chose, the reset fanout to the row
stations meets setup, and the worst path is a tracker multiplier stage
(-3.0 ps). The worst crossing path has 113.4 ps of slack (txref_in to
tx_data[0][91]). Hold at FF is left to sign-off. The picture shows the
placement density after the tree.

.. image:: top_crossings_cts.png
   :width: 450
   :alt: pimc_top after the tree (run top_crossings), placement density

6. Detailed routing
===================

Detailed routing (``make top-route``, 8 threads on cores 0 to 7) ended its
first pass at about two thirds of the violations of run top_routed_views::

    [INFO DRT-0199]   Number of violations = 26102.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    Recheck             16      0   4379      0   2737      0    931      0    226
    Short                0      1   1766     70    649     22    303     60    324
    eolKeepOut           0      0   6996      0    813      0    633      0    159
    [INFO DRT-0267] cpu time = 08:39:03, elapsed time = 01:07:55, memory = 37503.62 (MB), peak = 39781.84 (MB)

=================================  =================  ============
Figure                             top_routed_views   this run
=================================  =================  ============
Violations after the first pass    38,297             26,102
Time of the first pass             1:07:12            1:07:55
Peak memory                        37.6 GB            39.8 GB
=================================  =================  ============

The router was killed by the kernel's out-of-memory handler early in its
first repair iteration, at 40.4 GB, while the CI trial of this commit ran
on cores 8 to 13 beside it::

    Out of memory: Killed process 26315 (openroad.bin) total-vm:41030616kB, anon-rss:40426580kB

So no routed database was written. The top's detailed route needs the
machine to itself: about 40 GB at 8 threads, against 47 GB in all.

7. Scan shift on the global-routed database
===========================================

``tests/scan/run.sh pimc_top`` on the global-routed top (5_1_grt.odb) and
the partition's final database failed before simulation::

    %Error-ASSIGNIN: .../pimc_top_verilator.v:337775:8: Assigning to input/const variable: 'scan_in'
    BUFx12f_ASAP7_75t_L crossing_scan_in_35_instance (.A(crossing_scan_in_35),
        .Y(scan_in[35]));

For a port without a buffer of its own (the top's scan inputs 32 to 40,
which reach their first flop directly), top_crossing.tcl had moved the port
to a new net and left its old net, which bears the port's name, to be
driven by the channel buffer. The database was connected as intended, but
the written netlist drove the port's name from inside. The port now keeps
its net and the cell pins move to a new one.

With the fix the top was placed again (placement -422.1 ps, TNS -42.3 ns,
as before) and the same test passed on the placed database::

    chain 39   1668 flops  inversion 0  255 bits out as shifted in
    chain 40     91 flops  inversion 1  1832 bits out as shifted in
    SCAN PASS 41 chains, 1924 cycles
    verilator build 532 s, simulation 22 s

8. Open
=======

- Setup after the tree (-126.8 ps with placement parasitics, -3.0 ps with
  the global routes'), on a tracker multiplier stage.
- Branches 1, 4 and 7 clocked 67 to 76 ps after the top's free registers.
- Detailed routing, alone on the machine, and everything after it.
