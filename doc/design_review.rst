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
list is in the testbench's own README).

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
                                                              threshold, normalized snapshot, positive        by silence), model self-test
                                                              reciprocal input, and P halved as a whole
                                                              when a diagonal exceeds its bound.
DR-03  A zero tap vector with delta 0 makes the     Serious   DELTA is clamped to at least 1 on write.        Bench run tracker (DELTA written as 0
       branch compute 1/0.                                                                                    with zero TX)
DR-04  Unwritten SRAM words read after reset enter  Serious   Every SRAM writer counts the samples written    Bench run reset_clk (mid-traffic reset
       W and the coefficients, and the four-state             since reset, and a read of an unwritten word    with large delays), four-state reset
       run shows rx_out unknown for ever.                     returns zero.                                   simulation (not built yet)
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
DR-11  The station count of 2,500 cells leaves out  Moderate  Stations budgeted at 4,800 cells.               First synthesis, cell count per unit
       repeaters, and the spine total was wrong.                                                              (specification, section 10)
DR-12  The partition closes at 54% only without     Moderate  First estimate of 130 x 65 um, re-derived from  Floorplan check after the first
       taps, ring and scan.                                   the first synthesis.                            synthesis
DR-13  132 RX pins per edge over an 8 um channel    Moderate  rx_in and rx_out pins spread over each side's   Floorplan check of the placed top, run
       exceed its M5 track count.                             partition column, stations in the strips.       top_plan_pins (the flow had moved them)
DR-14  One scan port pair forces a 30,000-flop      Moderate  One scan_in and scan_out pair per chain,        Scan shift simulation (not built yet)
       chain across two clock domains.                        chains within one domain and level.
=====  ===========================================  ========  ==============================================  =========================================

3 Second review
===============

The second review found the cases below. Each held for the plan, and each fix
is in the specification.

=====  ===========================================  ========  ==============================================  =========================================
ID     Failing case                                 Severity  Fix                                             Covered by
=====  ===========================================  ========  ==============================================  =========================================
DR-15  Clamping only P's diagonal under rank-one    Serious   P is halved as a whole when a diagonal exceeds  Bench run tracker (rank-one input),
       input leaves P indefinite (y^H P y < 0), so            its bound, which keeps it positive definite.    model self-test (positive definite
       the gain and W saturate.                                                                               under rank-one input)
DR-16  A late RX sample updates from a record       Serious   The RX sample that takes a record copies it     Bench run phases (RX phases 8 to 15,
       already reloaded with the next tap vector.             into a second record held until its update      late in the slot)
                                                              ends.
DR-17  The top's IR-drop analysis has no load for   Serious   The top's analysis takes each partition's own   Top sign-off run (not built yet)
       the eight partitions, so the drop reads 4              power as the load at its supply pins.
       times too low.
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
