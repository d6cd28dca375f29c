.. ---------------------------------------------------------------------------
.. design_review.rst  Review findings and their coverage
.. ---------------------------------------------------------------------------

==========================
Dharwad-PIMC Design Review
==========================

1 Scope
=======

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
faults that they could show, each with a failing case. A second review of the
plan followed the same rules. This document keeps the result. Each row gives
the failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Testbench runs are named by their plusargs (the test
list is in the testbench's own README), the project's own checks by their
make target, and layout and sign-off runs by their run name.

2 First review
==============

The findings of the first review are listed below.

=====  ===========================================  ========  ==============================================  =========================================
ID     Failing case                                 Severity  Fix                                             Covered by
=====  ===========================================  ========  ==============================================  =========================================
DR-01  W and P reset to zero leave y, g and W at    Serious   W resets to the first four unit vectors and P   Bench run workload (no host writes,
       zero for ever, and host-written directions             to P0 times the identity. START loads W from    cancellation converges) and run seed
       reach only the shadow bank and are then                the active bank and P from P0.                  (host-seeded W survives as the start)
       overwritten.
DR-02  P grows without bound through rounding,      Serious   Hermitian update of ten entries with a real     Bench run tracker (rank-one, silent and
       rank-one input, power steps and silence.               diagonal, update skipped below a y^H y          stepped input, P_SCALED, W unchanged
                                                              threshold, normalized snapshot, positive        by silence), make model-test
                                                              reciprocal input, and P halved as a whole
                                                              when a diagonal exceeds its bound.
DR-03  A zero tap vector with delta 0 makes the     Serious   DELTA is clamped to at least 1 on write.        Bench run tracker (DELTA written as 0
       branch compute 1/0.                                                                                    with zero TX)
DR-04  Unwritten SRAM words read after reset enter  Serious   Every SRAM writer counts the samples written    Bench run delays (rst_n with large
       W and the coefficients, and the four-state             since reset, and a read of an unwritten word    delays, then stale memories), make
       run shows rx_out unknown for ever.                     returns zero.                                   fourstate (its trial without the
                                                                                                              delay line's sample count fails)
DR-05  Tap registers are refilled before the        Serious   An update record is latched at each estimate,   Bench runs workload and phases (all 16
       error of the previous sample is known, so              and the RX sample that takes it copies it       RX phases)
       the gradient mixes two samples.                        into a second record.
DR-06  Clock-gated banks miss their synchronous     Serious   The clock gate's enable is the bank enable      Bench run reset_clk (read-back of every
       reset and stay unknown or stale.                       OR the leaf reset.                              register after a mid-traffic reset)
DR-07  With a reset tree of depth D, outputs carry  Serious   Equal depth to every leaf, output valids gated  Bench runs reset_clk and reset_both
       valids for D+1 cycles, stations released               by a synchronized reset, through bus without    (minimum length, every cycle of a slot)
       early pass samples into branches still in              reset, exact counts in the specification.
       reset, and clearing the through bus cuts
       the DPD path.
DR-08  A write sampled just before reg_rst_n is     Serious   Reset states crossed both ways, reg_ack low     Bench runs reset_reg and reset_both
       never acknowledged, and a request held                 while either domain is in reset, requests       (each cycle of a transfer, access in the
       across a reset is taken twice.                         taken only after being seen low, minimum        first cycle after each reset)
                                                              lengths cover a handshake.
DR-09  Delays that wrap read the word being         Serious   Staged index table and coarse delay applied at  Bench run delays (0, 1, maximum and
       written or the wrong sample, and entries               COMMIT, sums clamped to 1 to 255, reflection    maximum plus 1 at the TAPS in force)
       rewritten one by one mix two tables.                   delay clamped to 1 to 256 - TAPS, clamps
                                                              visible on read-back.
DR-10  A flip after the sample boundary mixes two   Moderate  The bank select changes only when a             Bench run seed (flips landing at each
       coefficient sets in one projection.                    projection starts, at a sample whose index is   index 0 to 15 modulo 16) and assertions
                                                              a multiple of 16.                               in the projection array
DR-11  The station count of 2,500 cells leaves out  Moderate  Stations budgeted at 4,800 cells.               Cells by unit of the top synthesis of
       repeaters, and the spine total was wrong.                                                              run top_guides (stations 5,065, in
                                                                                                              the specification's size section),
                                                                                                              sign-off size check
DR-12  The partition closes at 54% only without     Moderate  First estimate of 130 x 65 um, re-derived from  make floorplan-check (cells, taps and
       taps, ring and scan.                                   the first synthesis.                            SRAM over the core), make measure on
                                                                                                              the routed partition (53.81% in run
                                                                                                              record_1)
DR-13  132 RX pins per edge over an 8 um channel    Moderate  rx_in and rx_out pins spread over each side's   make top-check on the placed top (1,487
       exceed its M5 track count.                             partition column, stations in the strips.       ports on their edges in run
                                                                                                              top_pins_grt, whose placement run
                                                                                                              top_guides routed)
DR-14  One scan port pair forces a 30,000-flop      Moderate  One scan_in and scan_out pair per chain,        make scan-shift (each chain traced to
       chain across two clock domains.                        chains within one domain and level.             its one clock, 4 partition chains and
                                                                                                              41 top chains in run record_1)
=====  ===========================================  ========  ==============================================  =========================================

3 Second review
===============

The second review found the cases below. Each held for the plan, and each fix
is in the specification.

=====  ===========================================  ========  ==============================================  =========================================
ID     Failing case                                 Severity  Fix                                             Covered by
=====  ===========================================  ========  ==============================================  =========================================
DR-15  Clamping only P's diagonal under rank-one    Serious   P is halved as a whole when a diagonal exceeds  Bench run tracker (rank-one input),
       input leaves P indefinite (y^H P y < 0), so            its bound, which keeps it positive definite.    make model-test (positive definite
       the gain and W saturate.                                                                               under rank-one input)
DR-16  A late RX sample updates from a record       Serious   The RX sample that takes a record copies it     Bench run phases (RX phases 8 to 15,
       already reloaded with the next tap vector.             into a second record held until its update      late in the slot)
                                                              ends.
DR-17  The top's IR-drop analysis has no load for   Serious   The top's analysis takes each partition's own   Top sign-off ir check of run record_1,
       the eight partitions, so the drop reads 4              power as the load at its supply pins.           each partition loaded with the 28.56 mW
       times too low.                                                                                         of its own sign-off in that run, 1.63%
                                                                                                              on VDD against 2%
DR-18  A request held across rst_n is never         Serious   The front end holds its internal request low    Bench run reset_transfer (rst_n in each
       acknowledged, and the port hangs.                      during clk reset and raises it again after.     cycle of a write, performed exactly once)
DR-19  Starting the tracker after reset loads W     Serious   Both banks are written with the unit vectors    Bench run seed (START without seeding)
       from a bank that was never written.                    after every clk reset.
DR-20  Asynchronous reset assertion changes rx_out  Moderate  Output valids and reg_ack are gated before      Bench runs reset_clk and reset_reg
       valids and reg_ack next to the receiver's              their output registers by a synchronized
       clock edge.                                            reset.
=====  ===========================================  ========  ==============================================  =========================================

4 Testbench findings
====================

The testbench found the case below in the RTL. The specification was right,
and the fix is in the RTL.

=====  ===========================================  ========  ==============================================  =========================================
ID     Failing case                                 Severity  Fix                                             Covered by
=====  ===========================================  ========  ==============================================  =========================================
DR-21  START and then STOP written during one       Moderate  The command queue keeps a STOP that came after  Bench run limits (START then STOP in two
       tracker update leave the tracker running,              a pending START when the START is taken, so     writes inside one update, STATUS and
       so it updates again (STATUS 0xB8 where the             the load ends with the tracker stopped.         UPDATE_COUNT read back)
       specification gives 0x88).
=====  ===========================================  ========  ==============================================  =========================================

5 Review of the upright delay SRAM
==================================

The partition's floorplan was changed to stand the delay SRAM upright in the
north-east corner of the core, with its pins facing west. That change was
reviewed under the same rules as the plan: the reviewer had only the
requirements and the changed plan, and worked cases through it. The review
found no fault that had to be fixed before a build. Its findings are listed
below, with the cases that passed after them.

=====  ===========================================  ========  ==============================================  =========================================
ID     Failing case                                 Severity  Fix                                             Covered by
=====  ===========================================  ========  ==============================================  =========================================
DR-22  With 2 um between partition rows, rows 0     Moderate  None needed in the layout: the top's            make top-check on the placed top, and
       to 3 start 16 to 24 nm off the top's M4                floorplan script snaps each partition's origin  the top's detailed route (no pin without
       tracks, so an on-track M4 wire can miss a              to the M4 pitch in y (rows at 8.160, 112.224,   an access point)
       partition pin.                                         216.240 and 320.304 um). Section 8.2 says so.
DR-23  The plan gives no origin for the SRAM, and   Note      The flow derives it from the database's M4      make floorplan-check (every SRAM pin on
       placed flush in the corner its pins are                track grid: (184.356, 16.944) um.               an M4 track)
       12 nm off the M4 tracks.
DR-24  "M5 straps at 6.912 um" could be read as     Note      Each net has one strap every 6.912 um, so each  Partition sign-off ir check, run
       one pair per pitch, which would let a net              net crosses the SRAM two or three times.        branch_upright
       cross the SRAM once and drop 5 mV.
DR-25  The SRAM's supply connects only if the       Note      The SRAM's macro grid connects its M4 straps    check_grid.tcl in the floorplan stage
       core's M5 straps run over it and are                   to the core's M5 straps where they cross.       (every supply shape reached), sign-off
       joined to its M4 straps.                                                                               lvs and ir checks, run branch_upright
DR-26  The plan's 1,376 um2 for the SRAM is the     Note      Section 8.1 gives the outline's 1,404 um2 and   Section 8.1
       Liberty area, and the core west of it is               181.3 um of core west of the keep-out.
       181.3 um wide after the keep-out, not 184.
DR-27  Section 8.1 routes the partition on M2 to    Note      Section 8.3 now says both: M1 to M5 are used,   Partition sign-off routing check, run
       M5, section 8.3 on M1 to M5.                           and signals are routed from M2 up.              branch_upright
DR-28  67 SRAM pins end 0.024 um from the end of a  Note      None: the geometry is the kit's own abstract,   Partition sign-off drc check, run
       supply strap, against an M4 end-to-end rule            used unchanged.                                 branch_upright
       of 0.04 um.
DR-29  The SRAM model's read delay does not grow    Note      None in the floorplan. The read path is timed   Partition sign-off slack check at SS,
       with its load, and nothing keeps the bcast             with the model's 10% derate at sign-off, and    run branch_upright; make flat-timing
       input registers at the west edge.                      flat timing covers the path from the pins.
=====  ===========================================  ========  ==============================================  =========================================

The cases that passed were these: every SRAM pin reachable by a plain M4
wire through the 2 um keep-out, the SRAM on the outer side of all eight
instances with one pin plan, the write path from the bcast registers (185 to
220 um, slack about 590 ps) and the read path to the estimator (slack about
300 ps) in one cycle each, the broadcast's three ranks, 63 ps of hold at the
SRAM's inputs, at least 218 VDD and 220 VSS crossings of the SRAM's straps,
the partition's own drop of about 0.27%, the south pocket of 18.7 by 13.9 um
joined to the main area, utilization unchanged from the R90 footprint, the
SRAM's clock pin nearer the clk pin than the farthest sink, and the pin
count on the west edge. The review did not cover the power-grid, clock-tree
and placement scripts, wire RC and cell delays (it assumed its own), or the
top's share of the drop.
