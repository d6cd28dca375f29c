.. ---------------------------------------------------------------------------
.. branch_pins.rst  Partition with the pin plan spread out
.. ---------------------------------------------------------------------------

===================================================
Partition: the pin plan spread out (branch_pins)
===================================================

1. Why
======

The bounded route of run branch_next (``make FLOW_BUILD=build/flow_next
branch-route``, 8 threads on cores 0 to 7, from its kept global-route
database) ended iteration 20 with the same 8 markers as its first route
had there: six M3 spacing markers against VDD and VSS and two M2 shorts,
all within x 1.7 to 9.8 um and y 89.1 to 92.9 um, at the bcast_in pins.

Reading the global-route database there (x 0 to 12 um, y 87 to 95 um):

- The 129 bcast_in pins stood on every second M4 track, 96 nm apart, so
  the group took 12.4 um of the 102 um edge.
- The window held 968 cells, 719 of them BUFx2: 579 hold buffers on port
  nets and 78 port input buffers. Walking from each input port through
  its hold buffers gave 480 in series behind the 129 bcast_in pins and
  777 behind all inputs.
- The first M5 strap pair of the grid runs at x 1.64 and 2.81 um, and its
  via stacks put a 90 nm M3 pad on every row rail (every 0.54 um). Every
  spacing marker touches one of those pads.

A hold path from bcast_in[8] at FF on the global routes shows why the
buffers are there. The input delay counts from the mean clock arrival at
the registers (174.8 ps), and the port's register, beside the pin, is
clocked at 213.8 ps by a leaf that takes 50.8 ps on its own. With the 8 ps
uncertainty, the 5.5 ps hold time and the 20 ps hold margin, the repair
put seven BUFx2 on the path (+25.2 ps slack).

2. Change
=========

flow/scripts/branch_pins.tcl now puts the bcast pins on every fourth M4
track (192 nm, 24.8 um of edge) and the other groups on every third
(144 nm). The north half of the edge still holds bcast, cfg and rx above
clk. The order of the groups and the clk pin at mid-height are unchanged.

The budget (no earliest arrival before the mean clock) and the leaf
behind the pin registers are not changed here; they are what put the
buffers at the pins.

3. Synthesis to global routing
==============================

``make FLOW_BUILD=build/flow_pins FLOW_CPUS=8-14 branch-route`` on 8
threads (cores 8 to 14), from the synthesis of run branch_next, whose
inputs had not changed.

- The tree step split one leaf (the active-register leaf, 127.7 um, 2 of
  9 sinks moved). The repair after the tree ended at +0.3 ps setup and
  +20.0 ps hold, with 7,344 hold buffers (6,151 in run branch_next).
- Global routing: no overflow; M2 at 41.6% and M3 at 35.8% of their
  derated capacity. Its repair took setup from -36.0 to +0.2 ps and
  inserted 216 hold buffers (hold +20.0 ps); after the last detailed
  placement the flow's report read -0.7 ps.
- Cells within 12 um of the pin edge, per 4 um of height, on the
  global-route databases: the worst band held 500 cells in run
  branch_next (y 88 to 92 um) and 421 here (y 92 to 96 um).

4. Detailed routing
===================

The route (ended at iteration 20 at the latest, DETAILED_ROUTE_END_ITERATION)
reached no marker in its sixth iteration, in 1:38 (21.7 GB), beside the
other partition route on cores 0 to 7 for its first hour:

=========  ======  =====  =====  ===  ===  ===  ===
Iteration  0       1      2      3    4    5    6
=========  ======  =====  =====  ===  ===  ===  ===
Markers    19,408  2,612  1,881  60   4    4    0
=========  ======  =====  =====  ===  ===  ===  ===

Run branch_next had 21,139, 3,832 and 669 markers at iterations 0, 1 and
4, and 8 at iteration 20.

The route-fix stage (``make branch-fix``) found no marker and copied the
database. The threshold-voltage ECO then moved 17 cells to SLVT: setup on
the extracted wires went from +6.3 to +15.4 ps, hold stayed at +9.0 ps,
and all 73,355 routed signal nets kept their wires. The finish, the merged
GDS and the three timing views (``make branch-views``, each corner in a
session of its own) followed.

5. Trial of the route-fix stage on run branch_next
==================================================

The same stage was run by hand (the stage's ORFS command, 8 threads on
cores 0 to 7) on the routed database of run branch_next, with its 8
markers. It took the wires off 405 nets: the markers' own and those of
every cell within 1 um. Detailed routing then worked over the whole die
again, as the markers per iteration show:

=========  ========  ========  ===  ===  ===  ===  ===  ===
Iteration  0         1         2    3    4    5    6    9
=========  ========  ========  ===  ===  ===  ===  ===  ===
Markers    1,628     905       849  511  432  392  378  154
Time       16:54     15:19     3:13 3:42 ..   2:04 2:13 ..
=========  ========  ========  ===  ===  ===  ===  ===  ===

with 7:26 of pin access before them; 68 minutes in all, and the wires of
593 nets that were not chosen changed too. It ended with 154 markers
against the 8 it began with. The stage now keeps the routed database when
its reroute ends with more markers than it began with. It stays in the
flow as a stand-by; the pin plan above is what removed the markers.

6. Sign-off
===========

``signoff run signoff/pimc_branch.toml -j 7 --record`` on the final
database (cores 8 to 14) passed every check but clocks, which failed only
because the pending row pimc_branch:clocks had nothing left under it (the
tree step's leaf split of commit 071d006 had closed it). With the row
removed, the run was repeated (section 7).

======================================  =============  =============
Figure                                  branch_eco     branch_pins
======================================  =============  =============
Setup slack at SS (ps)                  +15.2          +15.4
Hold slack at FF (ps)                   +10.4          +10.4
Clock-pin slew at TT                    68.2 ps, FAIL  PASS
Power at TT (mW)                        28.71          28.67
Cell area (um2)                         9,376          9,286
Wire length (um)                        340,267        330,930
Cells after synthesis                   68,419         67,567
======================================  =============  =============

Mutants passed with the five survivors that run branch_route2 listed
(three in the carry-save trees, bits 18 and 22 of u_regs.sample_count);
they are the same draw and stay open as weaknesses of the test.

Own checks on the final database:

- ``make scan-shift-branch``: 4 chains of 1,150 flops, ``SCAN PASS 4
  chains, 1406 cycles``, and both fault trials caught.
- ``make measure``: SLVT share 1.54%, partition utilization 53.82%, clock
  insertion 219.7 to 329.5 ps (109.8 ps of skew). Its top half failed, as
  there is no final top database in the build.

7. Complete sign-off run
========================

With the row removed from signoff/pending, ``signoff run
signoff/pimc_branch.toml -j 12 --record`` (cores 0 to 11) ran on the same
final database in 26 minutes and ended::

    SIGNOFF PASS pimc_branch: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Its figures are those of the table above and are in runs/signoff.csv:
setup +15.4 ps at SS, hold +10.4 ps at FF, 28.667 mW, 18,838 timed
endpoints, static drop 0.367% on VDD and 0.364% on VSS (2.57 mV at
u_nlms/place9440), no judged DRC marker.

.. image:: branch_pins.png
   :width: 600

The routed partition (final database, cells and signal wires).
