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

5. Top
======

The top was started at 04:26 on the new views, on 10 threads (cores 0 to 9).
Its figures, its sign-off and the own checks are recorded here and in
runs/signoff.csv when they exist.
