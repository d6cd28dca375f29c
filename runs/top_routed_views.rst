.. ---------------------------------------------------------------------------
.. top_routed_views.rst  Top on the routed partition's views, to GDS
.. ---------------------------------------------------------------------------

===============================================
Top level: routed partition views, synthesis on
===============================================

1. Setup
========

The top was built by ``make top-grt`` and then ``make top-final`` from an
empty work folder, on the timing views and LEF of the routed partition
(``PARTITION_VIEWS = routed``, run branch_route2). The RTL is that of commit
2a33be8. Synthesis to global routing ran on 8 threads (cores 7 to 14), and
detailed routing and finishing on 10 (cores 5 to 14). The views written later
from the partition's ECO database (runs/branch_eco.rst) are byte for byte
the same, so this run stands for the committed flow. Only the GDS merge
reads the ECO database's GDS, through ``PARTITION_GDS``.

2. Placement and clock tree
===========================

Placement, with ideal clocks and no repair of setup before the tree, ended
at -439.6 ps (TNS -34.5 ns), as in run top_tree_views. After the tree and
``top_cts_post.tcl``, the clock arrivals at SS were::

    free registers    8346   460.7 to  516.7, mean  482.5
    gated registers   4995   456.7 to  521.2, mean  483.0
    u_branch0        clk pin  311.1, its registers at  573.1
    u_branch1        clk pin  325.0, its registers at  587.0
    u_branch2        clk pin  242.7, its registers at  504.7
    u_branch3        clk pin  253.7, its registers at  515.7
    u_branch4        clk pin  239.0, its registers at  501.0
    u_branch5        clk pin  241.0, its registers at  503.0
    u_branch6        clk pin  229.7, its registers at  491.7
    u_branch7        clk pin  265.5, its registers at  527.5

The routed views put 262 ps inside the partition, against 267 ps in the
tree views. Six partitions now lie within 45 ps of the mean; u_branch0 and
u_branch1 are 90 and 104 ps late, for the trunk length given in
runs/top_tree_views.rst. Repair after the tree needed 1,821 hold buffers,
against 7,027 on the tree views::

    worst slack max -14.8
    worst slack min -12.7
    tns max -117.2

3. Global routing
=================

Global routing needed 29 extra iterations and ended with no overflow
in 40:30::

    M5             1296442        436475           33.67%             0 /  0 /  0
    M6             2689652        171971            6.39%             0 /  0 /  0
    M7             5214967        238834            4.58%             0 /  0 /  0
    Total         13542992       2165458           15.99%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1440814 um

4. Detailed routing
===================

The initial route took 1:07:12 on 10 threads and peaked at 37.6 GB. It left
38,297 violations, mostly end-of-line keep-out and spacing on M2 and M3,
against 65,869 at 90% in run top_tree_views::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    EOL                  0      0   1600      0    574      0    302
    Metal Spacing      141      0    809      0   2582      0    745
    Short                0      2   2793    158   1254     26    565
    eolKeepOut           0      0   8742      0   1899      0   1465

The repair iterations then ran as listed below, each over the whole die.

=========  ==========  ===========  ========
Iteration  Violations  Elapsed      Memory
=========  ==========  ===========  ========
initial    38,297      1:07:12      37.6 GB
1          6,853       about 1:24   38 GB
2          5,381       0:52:37      42.6 GB
=========  ==========  ===========  ========

The second iteration removed only a fifth of what was left, at about an hour
an iteration. The route was stopped at the start of the third, since it
would not have ended within the session, so no routed database was written.
What remained after the second iteration::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       66     95      0    838      0    209      0     71
    Short                0    231     16    299      3    161      2     30
    eolKeepOut           0   1074      0    319      0    535      0    126

5. Diagnosis and next run
=========================

The violations lie mostly on M2 and M3, the layers of the cells' pin
access, as end-of-line keep-out, spacing and shorts. Global routing had M2
at 29% and M3 at 37% of their capacity, and its congestion sat in the south
strip among the RX south stations, as in run top_tree_views. The next run
should leave more of M2 and M3 free in global routing, so that the detailed
router has room for pin access, and judge that change at global routing.
It should route the top with nothing else on the machine, since the detailed
route holds about 40 GB of its 47.

6. Open items
=============

- Detailed routing, fill, GDS and ``signoff run`` at the top.
- Flat timing, the top's scan shift on the final netlist and the top's
  measurements, which need the routed top.
- The partition's insertion delay leaves u_branch0 and u_branch1 90 and
  104 ps behind the top's registers. A later root for the top's own tree
  would even them out, and was not tried.
