.. ---------------------------------------------------------------------------
.. branch_eco.rst  Threshold-voltage ECO on the routed partition
.. ---------------------------------------------------------------------------

==============================================
Partition: threshold-voltage ECO after routing
==============================================

1. Cause
========

Sign-off of run branch_route2 found setup at SS of -13.5 ps on 11 of 9,349
endpoints, all from the delay SRAM's read data to the tap squares. Each
rd_out net runs about 90 um from the macro's west edge to a cluster of 40
loads, so most of the delay is wire, and the flow's repair on global-route
parasitics had seen the paths as met. The worst path from that report::

    40   45.4406    0.0268    0.2398    0.5736 v u_delay/u_mem/rd_out[98] (fakeram_256x128)
     2    1.4245    0.0150    0.1655    0.7391 v u_delay_line/_18177_/Y (OR2x2_ASAP7_75t_L)
    ...
                                       -0.0135   slack (VIOLATED)

2. Fix
======

``flow/scripts/partition_eco.tcl`` runs as the stage ``branch-eco`` on
``5_route.odb``. It extracts the routed database, then lets repair_timing
change threshold voltage only (``-sequence vt_swap``) on paths within
15 ps of setup. An LVT and an SLVT cell have the same layout apart from
the implant, and the script checks each swap against the old master's size
and pin shapes, so no cell moves and no wire changes. Finishing and GDS
follow in the flow variant ``eco``.

Two earlier forms of the stage failed and were dropped:

- A full incremental ECO (repair_timing with buffering and sizing, a new
  clock buffer, detailed placement of the changed cells and incremental
  routing) sent detailed routing into a fresh route of every net, with
  1,380,419 violations at 70% of its first pass and 25.5 GB. It was stopped.
- Master swaps made in the database that the global router watches remove
  the wires of every net on a swapped cell. The first GDS of the stage had
  403 open nets, which sign-off's lvs found (``fail opens: 403 of 74253 nets
  open``). The script now only chooses the swaps in that session and makes
  them on a fresh copy of the database, and it fails if the count of routed
  nets changes (74,250 before and after).

3. Result
=========

Extracted timing at SS in the stage itself, on the same wires:

==================  =========  =========
Figure              Before     After
==================  =========  =========
Setup WNS (ps)      -13.5      +12.1
Setup TNS (ps)      -78.3      0.0
Hold WNS (ps)       9.4        9.4
Cells swapped       ..         160
==================  =========  =========

``signoff run signoff/pimc_branch.toml --record`` on the final database of
the variant (``-j 3``, cores 2 to 4, beside the top's detailed route) then
gave the figures below. It ended in SIGNOFF FAIL, for the reasons listed
after the table.

==================================  =============  =============
Figure                              branch_route2  branch_eco
==================================  =============  =============
Setup slack at SS (ps)              -13.5          +15.2
Hold slack at FF (ps)               +10.4          +10.4
Clock-pin slew at TT (ps)           68.2           68.2
Static IR drop                      0.30%          0.30%
Power at TT (mW)                    28.70          28.71
DRC violations                      0              0
==================================  =============  =============

- slack passed all 37 items, and failed only on the stale pending row
  pimc_branch:slack, which is now removed.
- clocks stayed open on the two clock pins of section 4.
- routing did not finish. Its router (tile 17) was stopped by the kernel's
  out-of-memory killer (``openroad exited with -9``) while the top's
  detailed route held 38 GB. A second try on one job was stopped the same
  way. Once the top's route had been stopped, ``signoff run --only routing
  -j 8`` passed on the same database (all items but the stale pending row,
  which is now removed), in 376 s.

Every other check passed: lock, design, size, structure, lvs, equiv, grid,
crossings, placement, coverage, electrical, parasitics, corners, macros,
bench, power, ir, exceptions, constrained, sdc, gatesim, drc, rtl and
mutants. ``make scan-shift-branch`` passed on the final database (4 chains
of 1,150 flops, Verilator), with both fault trials caught, and
``measure.tcl`` gave an SLVT share of 0.83% and a utilization of 54.27%.

The timing views written from the new database (``make branch-views``) are
byte for byte those of run branch_route2, since the swapped cells lie on
register-to-register paths inside the partition. The top's run on those
views (runs/top_routed_views.rst) therefore stands for this database.

4. Complete sign-off run
========================

``signoff run signoff/pimc_branch.toml -j 4 --record`` was run again on the
same database, alone apart from the top's placement on other cores (cores 0
to 4). It ended in SIGNOFF OPEN, with clocks the only open check::

    SIGNOFF OPEN pimc_branch (not signed off): 26 passed; open: clocks;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The recorded figures are those of the table above: setup slack +15.2 ps at
SS, hold slack +10.4 ps at FF, 28.708 mW, 18,838 timed endpoints. Routing
passed within the run this time.

5. Open
=======

The BUFx8 that drives the two far flops was tried in the SLVT flavour in an
STA session at TT on the extracted parasitics (same footprint, no new
wires): the slew fell only from 68.2 to 65.6 ps, since most of it comes from
the 130 um wire.

The clock-pin slew at TT on the two far flops behind the u_regs active gate
(68.2 ps against 60) needs a buffer and new wires, which this stage cannot
give. It stays in signoff/pending.
