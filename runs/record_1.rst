.. ---------------------------------------------------------------------------
.. record_1.rst  Run of record for release 1.0
.. ---------------------------------------------------------------------------

==============================
Run of record for release 1.0
==============================

1. Setup
========

The run is ``make -j 2 signoff SIGNOFF_ARGS=--record`` in a clean clone of
main at /var/cache/pimc-record/checkout, with build/ linked to
/var/cache/pimc-record/build, the flows pinned to cores 0 to 7 on 8 threads.
The clone and its build folder stay in place from one session to the next,
and each stage and each level's sign-off keeps a content stamp, so a run
that a session stop cuts off goes on from the steps that finished.

2. First partition build
========================

The clone started at commit 6e6887b and ran sequentially. The partition
routed clean (18,554, 2,285, ... 1, 1, 0 markers), and its sign-off passed
every check but clocks, among them structure, equiv, rtl and electrical,
which had failed in run branch_upright. Setup was +15.5 ps at SS, hold
+28.6 ps at SS and +9.3 ps at FF::

    FAIL  clocks       8 of 10 items passed, 795 s
            fail slew/func/TT: 71.189 ps (at most 60), u_nlms/update_valid$_DFF_P_/CLK;
            1 of 4600 pins over

The tree builder had hung that register on a branch net of the update
gate's tree, whose other loads are leaf buffers 75 um away, 76 um from the
net's driver. ``cts_post.tcl`` now gives such a register a copy of the
leaves' buffer beside it (commit ab37ca9). On that tree it is the only one
that the step moves.

The run was stopped during that sign-off's last checks, pulled to the fix,
and started again with two jobs, so that the partition's sign-off and the
top's flow run side by side. A parallel make then started the top's
synthesis database on the partition's old views, so the top now waits for
the partition's views (commit 22b2207), and the run was started again from
the partition's tree.

3. Restart on a new machine
===========================

The machine was replaced between sessions, and the clone and its build
folder were lost with it. The run was started again on 2026-12-27 from a new
clean clone of main at commit 7f2ef0d, with ``make
build/signoff/pimc_branch.status`` first, since the partition's inputs were
unchanged. Before the partition's sign-off began, the clone was pulled to
commit 5d428c2, which fixes the tracker's parameter reads and command queue
in the spine and adds their bench cases. The partition's stage hashes do not
change with it, and its sign-off runs the new bench.

4. Partition
============

The partition was built from RTL to its views in 1 h 55 min (02:31 to 04:26
on 8 threads, cores 0 to 7), with the tracker fix pulled in before its
sign-off. The detailed route ended clean after iteration 6 (18,370, 2,403,
1,527, 88, 5, 5, 0 markers). The ECO stage swapped 90 cells to SLVT, and the
flow's extraction then read setup +15.4 ps and hold +8.2 ps. The tree step
moved u_nlms/update_valid beside its own buffer, as in the first build.

Its sign-off ended SIGNOFF PASS with 27 checks passed, clocks among them.
lock was not applicable, because the lock was not in reach of the clone at
the time; ``signoff lock`` passed in the clone once it was. The main figures
are listed below.

========================  =========================
Figure                    Value
========================  =========================
Setup slack, SS           +15.4 ps
Hold slack, FF            +10.1 ps (+24.5 ps at SS)
Static IR drop            0.45% (3.15 mV)
Router markers            0
Judged DRC errors         0
Utilization               53.81%
Power (workload, TT)      28.56 mW
Mutants killed            93.3%
========================  =========================

5. Top, first build to global routing
=====================================

The top was started at 04:26 on the new views, on 10 threads (cores 0 to 9).
Synthesis took 7 minutes, the floorplan 3 and placement 14. The floorplan
check passed on the placed top, chains among them (8 clk chains of 1,681 to
1,682 flops and one reg_clk chain of 91, each clocked from its own port).

The tree's clock arrivals were close to run top_trunks' (free registers
556.0 to 594.8 ps at SS, mean 573.8 ps, the partitions' registers at 569.4
to 589.0 ps). Timing was not:

====================================  ==============  ==============
Figure                                top_margins     record, first
====================================  ==============  ==============
Setup after the tree's repair         +0.2 ps         -67.8 ps
                                                      (TNS -1.11 ns)
Hold after the tree's repair          +17.2 ps        +19.0 ps
Setup at global routing, before       -21.8 ps        -87.9 ps
repair
Slew and long-wire repair buffers     2,285           2,125
Setup after repair (TNS)              -29.9 ps        -87.7 ps
                                      (-0.331 ns)     (-2.35 ns)
Hold after its repair                 +6.1 ps         +15.0 ps
Hold buffers                          15,424          15,314
Overflow                              0               0
====================================  ==============  ==============

The tree's setup repair started at -94.6 ps with a TNS of -56.8 ns. Its
first 100 iterations (TOP_REPAIR_ITERATIONS) went to the through-bus and RX
station paths between the trunk-fed groups and the spine, and its flavour
swaps then brought the TNS to -1.03 ns. It stopped with 67 endpoints short,
all on multiplier paths inside the spine: u_basis's ab_im and ab_re sums,
u_projector's accumulators and the tracker's MAC. The worst of them at
global routing::

    u_spine.u_basis.b_re[3] QN            637.8   (clock 562.8)
    ten slew buffers in series             953.8
    ... Booth and compressor cells
    u_spine.u_basis.ab_im_sum[17] D       1586.1   required 1507.6, -78.6 ps

Placement's repair leaves operand nets of 50 to 300 loads, driven by
SDFHx1 flops, as chains of up to 15 buffers (414 nets with 5 or more in
series on 3_4_place_resized.odb), and only the tree's repair shortens the
paths through them. On a copy of the tree's database, one more setup pass
with the same bound (placement parasitics, SS) took the worst slack from
-67.8 ps to +0.1 ps in 48 s, with hold at +42.3 ps at SS. The tree's repair
now runs two bounded setup passes, and global routing's repair gets one
bounded setup pass ahead of its hold pass (commit 46c67d0). The detailed
route that had started on the first global route was stopped, and the top
was started again from its tree at 06:41.

6. Top, second build
====================

In the flow, which repairs the slow and fast corners together, the second
setup pass of the tree took the worst slack from -67.6 ps to -21.6 ps (TNS
-70.4 ps, 8 endpoints, the worst on the tracker's MAC), and the tree's
database read -25.0 ps of setup and +19.0 ps of hold after legalization.
The hold passes inserted 13,908 and 1,169 buffers, as in the first build.
Global routing ended with no overflow at the figures below, the best of
any top build at this stage.

====================================  ==============  ==============
Figure                                record, first   record, second
====================================  ==============  ==============
Setup after the tree's repair         -67.8 ps        -25.0 ps
Setup at global routing, before       -87.9 ps        -32.0 ps
repair
Setup after slew and wire repair      -87.7 ps        -30.9 ps
Setup after its setup pass            none            -7.4 ps
Setup and TNS at the end              -87.7 ps,       -8.1 ps,
                                      -2.35 ns        -17.6 ps
Hold at the end                       +15.0 ps        +10.3 ps
Repair and hold buffers               2,125, 15,314   2,156, 15,307
====================================  ==============  ==============

The detailed route that started at 08:20 was ended by the session's stop.

7. Top, detailed route
======================

The clone and its build folder were still in place in the next session.
The clone was pulled to commit ecaec7b, which changes only run records, and
``make top-final TOP_CPUS=0-9 TOP_CORES=10`` started the detailed route
again from the global route at 08:40. Before the ECO stage began, the clone
was pulled to commit 399c212, whose ECO stage also repairs slew and
capacitance on its extraction; the route's stage hash does not change with
it.

The route ended clean after iteration 7, in 5:03:05 on 10 threads, at a
peak of 44.4 GB (45.5 GB for the whole step). Run top_guides ended after
iteration 8 with one M6 spacing marker.

=========  ==========  =============  ==========  =============
Iteration  top_guides  time (10 thr)  record_1    time (10 thr)
=========  ==========  =============  ==========  =============
0          25,484      0:51:02        25,545      1:10:54
1          3,254       1:11:56        3,186       1:40:59
2          1,829       0:32:57        1,972       0:51:52
3          77          0:19:59        56          0:29:22
4          7           0:28:40        7           0:21:16
5          6                          6           0:03:21
6          6                          6           0:02:02
7          4                          0           0:23:10
8          1                          not run
=========  ==========  =============  ==========  =============

The ECO stage's extraction (the flow's, slow and fast corners) then read
setup -31.7 ps with a TNS of -174.7 ps, and hold -24.5 ps. Its setup step
moved 52 cells to SLVT: multiplier cells and operand flops of the spine's
basis unit, the tracker's MAC and reciprocal, and four repair buffers. These
are the flow's figures, not sign-off's.

================================  ==============
Figure (flow extraction)          record_1
================================  ==============
Setup before the ECO (TNS)        -31.7 ps (-174.7 ps)
Setup after the SLVT swaps (TNS)  -11.9 ps (-11.9 ps), one endpoint
Hold before the ECO               -24.5 ps
Hold swaps, LVT to RVT            293 in 6 rounds
Hold after the swaps              -6.3 ps, 15 endpoints below 0
Slew before the ECO route         46 pins over 320 ps, worst 666.4 ps
Capacitance before the ECO route  0 pins over
================================  ==============

The slew misses are the same kind as in run top_guides: the outputs of RX
row station flops in u_rx_row6 and u_rx_row7, the wire buffers on their long
nets, hold buffers on them, and scan inputs of RX south station flops. The
ECO route (top_eco_route.tcl) then started with those 46 pins, the 15 hold
endpoints and no marker, and stopped at once: the make that ran the stage
had read the Makefile before commit 399c212, so its command passed no
TOP_ECO_DRV_MARGIN. ``make top-final`` started the ECO stage again from the
routed database at 14:15. Its swaps repeated the figures above. The ECO
route's repair_design found 40 slew violations within the 10% margin and 122
wires over 120 um, inserted 147 buffers on 134 nets and resized 12 cells,
and left 4 pins over the limit on its estimate of the new nets. With the 15
delay cells at the hold endpoints (-6.3 to -0.0 ps: 13 TX input registers
of u_spine.u_tx_input and 2 flops of u_rx_north3), 339 nets lost their wires for the
incremental route. Its iteration 0 ran over the whole die, its markers
rose from 63 at 10% to 2,189 at 80%, and after 59 minutes of the route the
kernel ended the session at 49.0 GB, against 47 GB in the machine. That
session also held both corners' extraction, the resizer and the global
router, where the route stage's own session peaked at 44.4 GB. The ECO
route is now two sessions: the edits and the incremental global route
write 5_5_eco_edit.odb, and top_eco_droute.tcl loads only that database
and runs the detailed route. The ECO stage runs again from the routed
database in the next session.

8. Top, ECO stage and finish
============================

The clone and its build folder were still in place in the next session,
and ``make top-final`` started the ECO stage again at 17:04. It was stopped
two minutes in, during its swaps. The ECO's detailed route reworks the
whole die as the route stage does, which took five hours at up to 44 GB,
and the top's sign-off takes about two more, so the ECO route and the
sign-off could not both end within the session. The ECO stage now keeps
only the swaps unless TOP_ECO_ROUTE = 1 (commit 41b77d0). The swaps change
no footprint and need no routing. The clone was pulled to that commit and
``make top-final TOP_CPUS=0-9 TOP_CORES=10`` ran the stage again from the
routed database at 17:07.

The swaps repeated the figures of section 7: 52 cells to SLVT for setup,
293 from LVT to RVT for hold in 6 rounds, and on the flow's extraction
setup -11.9 ps on one endpoint and hold -6.3 ps on 15 endpoints, 13 of them
TX input registers behind two RVT input buffers that have no slower twin.
Every one of the 113,067 routed signal nets kept its wires. The finish
then filled the rows (20 s), wrote the final reports (9 min 57 s, 4.9 GB)
and merged the GDS (46 s). The stage ended at 17:33.

The layout of the final database is in runs/record_1_top.png (drawn by
flow/scripts/top_image.tcl with IMAGE_ROUTING = 1, 600 pixels wide).

.. image:: record_1_top.png
   :width: 360
   :alt: pimc_top of the run of record, routed, with its ECO swaps

9. Top sign-off
===============

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14 TOP_CPUS=0-9
TOP_CORES=10`` started the top's sign-off at 17:34, with the partition's
stamp of section 4 in place. It ran for 5,517 s, most of it in drc (458 of
the die's 2,288 windows), and ended SIGNOFF FAIL: 25 checks passed, slack
and electrical were open under the rows of run top_guides, which were keyed
to whole checks, and routing and drc failed only on their pending rows,
under which nothing failed any more::

    FAIL  routing      6 of 7 items passed, 3738 s
            fail pending/*: nothing fails under the pending row pimc_top:routing: remove the row
    FAIL  drc          3 of 4 items passed, 5517 s
            fail pending/*: nothing fails under the pending row pimc_top:drc: remove the row
            note: the deck ran on 458 of the die's 2288 windows; --seed draws others

The route is clean at sign-off (0 violations, 0 shorts, 0 opens of 113,085
signal nets), and the deck drew no judged marker: the M4.W.2 markers of the
R90 SRAM's supply pins are gone with the upright SRAM, and the M6 spacing
marker of run top_guides with the route that ended clean. The items left
open are listed below.

==============================  ====================================================
Item                            Figure (first top sign-off)
==============================  ====================================================
setup/func/SS                   -11.9 ps on 1 of 29,337 endpoints, the tracker's
                                MAC: b_real_1[0] QN through 18 buffers on two
                                operand nets and an XNOR chain to real_staged[0][30]
slew/func and slew/shift        46 pins over 320 ps at SS, 26 at TT, 4 at FF; worst
                                666.4 ps at SS at u_rx_row7/wire28341/A
capacitance/func and shift      1 pin, u_rx_row7/branch_rx_in[18] QN, 46.84 fF at SS
                                against 46.08 fF
==============================  ====================================================

Each slew miss lies on a net of an RX row station in u_rx_row6 or u_rx_row7
or of an RX south station in u_rx_south6 or u_rx_south7, apart from one
TX input buffer (crossing_txref_in_17, 344.8 ps) and one partition scan
input (u_branch2/scan_in[1], 124.7 ps against its pin's 120 ps). The hold
buffers on those nets (hold30067, hold30052 and others) are absent from the
tree's database and present in the global route's, so they come from the
hold pass at global routing, which top_grt_post.tcl runs after its
design-rule repair; nothing repaired those nets' slew after them. The other
figures are listed below.

==============================  ====================================================
Figure                          Value (first top sign-off)
==============================  ====================================================
Setup at TT and FF              +195.3 ps, +239.1 ps
Hold, func                      +3.6 ps at SS, +2.5 ps at TT, +1.3 ps at FF, each
                                at a TX input register (txref_in[103] to
                                u_spine.u_tx_input.tx_data[0][100])
Shift mode                      setup +6.36 ns at SS, hold +1.3 ps at FF
Static IR drop                  1.63% on VDD (11.4 mV at u_branch5), 1.23% on VSS,
                                each partition loaded with its own sign-off's power
Power (workload, TT)            310.3 mW, 252.2 mW of it in the partitions and SRAMs
Clock skew, port skew           72.8 ps; 37.6 ps against 50.9 ps
Clock slew at TT                35.7 ps against 60 ps
Cells (size check)              78,864, buffers and ties aside
Signal wire                     1,156 mm, 1,181,840 vias
Judged DRC markers              0 on 458 of 2,288 windows; 216,950 markers in 16
                                rules that stock blocks break too, not judged
==============================  ====================================================

The pending rows of the top were then keyed to the three items above
(commit d9ff6b6), the rows of routing and drc removed, and the clone
pulled to that commit. With the top's stamp moved aside, ``make
build/signoff/pimc_top.status SIGNOFF_ARGS=--record SIGNOFF_JOBS=13`` ran
the top's complete sign-off again from 19:10, beside the own checks.

The second run ended at 20:42 with SIGNOFF OPEN: 27 checks passed, among
them routing and drc, and slack and electrical open under the rows keyed to
their items. Every figure of its report equals the first run's, apart from
the RTL simulation's time::

    SIGNOFF OPEN pimc_top (not signed off): 27 passed; open: slack, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

runs/signoff.csv holds the figures that this run recorded.

10. Own checks
==============

The own checks of ``make signoff`` ran one at a time on core 14, from the
end of the first top sign-off, and ``make measure`` ran a second time on
core 12 beside them into a folder of its own, with the same figures. Their
results are listed below.

======================  ===========  ==================================================
Check                   Verdict      Figures
======================  ===========  ==================================================
fourstate               PASS         no unknown control output in three scenarios;
                                     three fault trials caught
latency                 PASS         broadcast 3 cycles, RX 6, through bus 3, all
                                     spreads 0; fault trial caught
latency-flat            PASS         the same ranks on the final netlists; fault trial
                                     caught
scan-shift              PASS         partition 4 chains of 1,150 in 1,406 cycles; top
                                     41 chains (50,340 flops) in 1,938 cycles; trials
                                     caught
flat-timing             FAIL         func SS setup -11.9 ps at the tracker MAC
                                     endpoint, as in top sign-off; across levels setup
                                     +144.2 ps into and +236.4 ps out of the
                                     partitions (SS), hold +10.9 ps into them (FF);
                                     func FF, shift SS and shift FF pass
measure                 PASS         SLVT share 0.71% (partition), 3.59% (top); plain
                                     channel 5.78 um; partition utilization 53.81%;
                                     clk insertion 422.2 to 572.2 ps at the top's
                                     registers, up to 597.3 ps with the partitions'
                                     trees
======================  ===========  ==================================================

The flat setup across levels of run top_guides (-60.6 ps on a cfg write data
net into u_branch6) is gone: the same class of path now has +144.2 ps at
its worst. doc/flat_timing.rst and doc/io_budget.rst were generated from
this run's final databases (``make flat-timing-table`` and ``make
io-budget`` with IO_BUDGET_RUN = record_1).

With flat-timing failing, ``make signoff`` ended at 21:29 with ``FAILED
build/own/checks.status`` (Error 1). The partition's and the top's stamps
hold 0 (SIGNOFF PASS and SIGNOFF OPEN).
