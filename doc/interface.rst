.. ---------------------------------------------------------------------------
.. interface.rst  Dharwad-PIMC ports and registers
.. ---------------------------------------------------------------------------

================================
Dharwad-PIMC Ports and Registers
================================

1 Top-level ports
=================

The ports of pimc_top are listed below. Directions are seen from the block.
Input and output delays count from the mean clock arrival at the registers.

==================  ===  =====  =========  ================================================
Port                Dir  Width  Clock      Function
==================  ===  =====  =========  ================================================
clk                 in   1                 Main clock, 983.04 MHz
reg_clk             in   1                 Register port clock, 122.88 MHz
rst_n               in   1      async      clk domain reset, active low
reg_rst_n           in   1      async      reg_clk domain reset, active low
scan_en             in   1      static     Scan shift enable
test_mode           in   1      static     Test mode, bypasses the reset synchronizers
txref_in            in   264    clk        TX reference, 8 x 33 bits, input delay 510 ps
cfr_dpd_in          in   264    clk        CFR-to-DPD bus in, input delay 450 ps
cfr_dpd_out         out  264    clk        CFR-to-DPD bus out, output delay 450 ps
rx_in               in   264    clk        RX from the decimation chains, input delay 400 ps
rx_out              out  264    clk        Corrected RX to the packer, output delay 510 ps
reg_req             in   1      reg_clk    Register request, input delay 3.5 ns
reg_we              in   1      reg_clk    Write (1) or read (0)
reg_addr            in   12     reg_clk    Register address
reg_wdata           in   32     reg_clk    Write data
reg_ack             out  1      reg_clk    Acknowledge, output delay 3.5 ns
reg_rdata           out  32     reg_clk    Read data, valid while reg_ack is high
scan_in             in   41     shift      Scan chain inputs
scan_out            out  41     shift      Scan chain outputs
==================  ===  =====  =========  ================================================

On txref_in, rx_in and rx_out, branch or antenna n occupies bits 33n+32 to
33n, with its valid bit at 33n+32. cfr_dpd_in and cfr_dpd_out carry 264 bits
of the DFE's own format and have no valid bit. A word captured at cfr_dpd_in is
driven on cfr_dpd_out three cycles later, in every cycle and whatever the
resets do.

TX samples must come exactly 16 cycles apart, or at least 32 cycles after the
previous one. RX samples of one branch must also come 16 cycles apart, at a
fixed phase to the TX samples that the decimation chain sets. The TX and RX
streams pause together.

2 Partition ports
=================

The ports of pimc_branch are listed below. Every port is on clk. Every input is
registered at the pins and every output is driven by a register.

==================  ===  =====  ==================================================
Port                Dir  Width  Function
==================  ===  =====  ==================================================
clk                 in   1      Clock
rst_n               in   1      Synchronous reset from the top's tree, active low
scan_en             in   1      Scan shift enable
test_mode           in   1      Test mode
bcast_in            in   129    Four projected streams, bits 127:0, valid bit 128
rx_in               in   33     RX sample and valid bit 32
rx_out              out  33     Corrected RX sample and valid bit 32
cfg_req             in   1      Configuration request, one cycle
cfg_we              in   1      Write (1) or read (0)
cfg_addr            in   8      Register address
cfg_wdata           in   32     Write data
cfg_ack             out  1      Acknowledge, one cycle
cfg_rdata           out  32     Read data, valid with cfg_ack
scan_in             in   4      Scan chain inputs
scan_out            out  4      Scan chain outputs
==================  ===  =====  ==================================================

A cfg_req captured at edge k is answered by cfg_ack, with cfg_rdata for a
read, in the cycle after edge k + 1. cfg_rdata is zero for a write and
outside that cycle. A write is done at edge k + 1, and a read returns the
state after edge k. The spine issues one access at a time.

3 Register port
===============

The register port is a four-phase request and acknowledge port on reg_clk. The
host raises reg_req with reg_we, reg_addr and reg_wdata stable. The block
raises reg_ack with reg_rdata valid. The host then lowers reg_req, and the
block lowers reg_ack. The host must hold reg_we, reg_addr and reg_wdata until
reg_ack rises, and must not raise reg_req again before reg_ack has fallen.

Address bits 11:8 select the target: 0 for the spine and 1 to 8 for branches 0
to 7. Other targets read zero and ignore writes. Bits 7:0 select a 32-bit
register. An address that names no register reads zero and ignores writes. A
write-only register reads zero. Bits of a register that are not listed read
zero.

Register accesses cross into the clk domain through two-flop synchronizers on
the request and the acknowledge. Writes to registers that take effect at a
sample boundary are applied to the next sample after the write is done. The
behaviour across resets is given in the specification, section 6.5.

Each access is performed at one clk edge after reg_req has been taken and
before reg_ack rises. reg_rdata is zero for a write, and it holds the last
access's value after reg_ack falls, until the next acknowledge or
reg_rst_n. Most accesses take a few clk cycles between the two crossings.
Three wait for a resource, as listed below.

========================================  ===================================================
Access                                    Waits for
========================================  ===================================================
PROJ read                                 A cycle of the array's read port that the
                                          projector and a START's load leave free
PROJ write accepted while stopped         The end of a START's load, and after reset the
                                          unit-vector fill
COMMAND with FLIP and STOP                The tracker to stop, at the end of an update in
                                          progress (up to 158 cycles)
========================================  ===================================================

4 Spine registers
=================

The spine's registers (target 0) are listed below. Tracker values are Q8.24.

=======  ===============  ======  ============  ====================================================
Address  Name             Access  Reset         Function
=======  ===============  ======  ============  ====================================================
0x00     ID               RO      0x50494D43    Block identifier
0x01     STATUS           RO/W1C  0x10          Status, see below (tracker running)
0x02     COMMAND          WO      0             Commands, see below
0x03     COARSE_DELAY     RW      1             Staged coarse delay, bits 7:0
0x04     BETA             RW      0x00FD70A4    Forgetting factor (0.99)
0x05     INV_BETA         RW      0x010295FB    Its reciprocal (1/0.99)
0x06     P0               RW      0x01000000    Initial diagonal of P (1.0)
0x07     P_MAX            RW      0x40000000    Diagonal bound of P (64.0)
0x08     YY_MIN           RW      0x00004000    Update threshold on y^H y (2^-10)
0x09     DEN_MIN          RW      0x00100000    Lower bound of the gain denominator (2^-4),
                                                taken as at least 1 LSB
0x0A     TRACKER_CYCLES   RO      0             Length of the last update in cycles. A skipped
                                                update leaves it unchanged.
0x0B     SAMPLE_COUNT     RO      0             Samples accepted since reset, wrapping
0x0C     UPDATE_COUNT     RO      0             Updates that requested a flip, wrapping
0x10+k   INDEX            RW      see below     Staged index table entry k, k = 0 to 7
0x18+k   TERM_DELAY       RO      see below     Active term delay d_k, bits 7:0, clamp flag bit 8
0x20+4w  PROJ             RW      see below     Projection array word w, coefficient j,
+j                                              w = 0 to 15, j = 0 to 3, Q2.14 I and Q
=======  ===============  ======  ============  ====================================================

An INDEX entry holds a in bits 2:0, b in bits 6:4, c in bits 10:8 and the term
offset in bits 19:16. Entry k resets to a = k, b = (k + 1) mod 8,
c = (k + 2) mod 8 and offset 0, and the active table resets to the same
entries with d_k = 1.

STATUS has the bits below. W1C bits are sticky and cleared by writing 1.

=====  ===============  ======  ===============================================
Bit    Name             Access  Meaning
=====  ===============  ======  ===============================================
0      TX_MISMATCH      W1C     TX valid bits disagreed in a cycle
1      TX_OVERRUN       W1C     A TX sample came less than 16 cycles after the last
2      DELAY_CLAMPED    RO      The active table has a clamped term delay
3      ACTIVE_BANK      RO      Bank that the projector reads
4      TRACKER_RUNNING  RO      Tracker takes snapshots
5      FLIP_PENDING     RO      A flip waits for its sample
6      P_SCALED         W1C     P was halved by its bound
7      UPDATE_SKIPPED   W1C     An update was skipped (threshold or zero snapshot)
=====  ===============  ======  ===============================================

COMMAND has the bits below. Several may be set in one write, and they act in
the order listed.

=====  =========  =================================================================
Bit    Name       Action
=====  =========  =================================================================
2      STOP       Stop the tracker at the end of an update in progress
0      COMMIT     Apply the staged table and coarse delay to the next sample
3      FLIP       Request a flip, ignored while the tracker runs
1      START      Load W from the active bank and P from P0, and run
=====  =========  =================================================================

PROJ reads return the stored word in either bank. A write is accepted only to
the shadow bank while the tracker is stopped, and is ignored otherwise.

5 Branch registers
==================

Each branch's registers (targets 1 to 8) are listed below. They are forwarded
over the configuration bus with cfg_addr equal to reg_addr[7:0].

=============  =================  ======  ==========  =====================================================
Address        Name               Access  Reset       Function
=============  =================  ======  ==========  =====================================================
0x00           ID                 RO      0x425200nn  Identifier, nn is TAPS in bits 7:0
0x01           CONTROL            RW      1           ENABLE bit 0, FREEZE bit 1, from the next sample
0x02           COMMAND            WO      0           CLEAR bit 0: zero the coefficients at the next sample
0x03           REFLECTION_DELAY   RW      1           Reflection delay D, bits 8:0, from the next sample
0x04           MU                 RW      0x1000      Step size, Q0.16, from the next sample
0x05           DELTA              RW      0x10000     Regularization, LSB squared, from the next sample
0x06           STATUS             W1C     0           DELAY_CLAMPED bit 0, DELTA_CLAMPED bit 1
0x07           SAMPLE_COUNT       RO      0           Broadcast samples since reset, wrapping
0x08           UPDATE_COUNT       RO      0           Coefficient updates done, wrapping
0x40+2i+p      COEF               RO      0           Coefficient i = j*TAPS + t, real (p = 0) or
                                                      imaginary (p = 1), sign-extended from 24 bits
=============  =================  ======  ==========  =====================================================

Bits 8:0 of a REFLECTION_DELAY write are clamped to 1 to 256 - TAPS (0x200
gives 1), and a write to DELTA is clamped to at least 1. The clamped value is
stored and read back, and the matching STATUS bit is set. MU keeps bits 15:0.

6 Requests that meet
====================

The outcome of every case in which two requests meet on one address or
resource is listed below, by the unit that decides it. Where the order is
free, a checker must accept either outcome. Edges j and k are those of the
specification, section 6.3, and E0, B0, R0 and X those of its section 5.1.

6.1 Register port and resets
----------------------------

The cases of the register port and of the resets are listed below.

=============================================  =========================================================
Case                                           Outcome
=============================================  =========================================================
Register write and traffic                     The new value applies from the next sample after the write
                                               is done. The sample in flight uses the old value. A sample
                                               boundary between reg_req and reg_ack may fall before or
                                               after the write, and the order is free.
Request held across a reset                    Specification, section 6.5.
rst_n while an access is acknowledged          reg_ack can still rise within three reg_clk edges after
                                               clk edge j + 2, and it falls within four, even while
                                               reg_req is still high. The access counts as done, and the
                                               reset clears what it wrote. The front end takes no new
                                               request until it has seen reg_req low.
rst_n and reg_rst_n together                   The request is dropped as for reg_rst_n alone, and every
                                               register of both domains is reset.
Branch access and rst_n                        The spine and the branches enter and leave reset on the
                                               same clk edges, so no access meets a reset of one side
                                               alone. An access not yet acknowledged to the front end is
                                               performed again after the reset, as a held request.
TX or RX sample during a reset                 Not accepted, and no STATUS flag is set. The first sample
                                               accepted is one captured at edge k + 5.
=============================================  =========================================================

6.2 Spine registers
-------------------

The cases of the spine's registers and TX input are listed below.

=============================================  =========================================================
Case                                           Outcome
=============================================  =========================================================
W1C write to STATUS and the same flag set by   The flag stays set.
the hardware in one cycle
Write to a staged table entry before COMMIT    Only the staging copy changes. The active table changes
                                               at the commit, all entries on one sample.
COMMIT and sample in one cycle, none pending   The table applies to the next sample after the commit.
Staging write and the sample that applies a    A staging write done at or before that sample's E0 is
pending COMMIT                                 applied with it. A later one stays staged until the next
                                               COMMIT.
COMMIT while a commit is pending               A COMMIT done at or before E0 of the sample that applies
                                               the pending one merges with it, and one done at edge
                                               E0 + 1 or later is applied again to the following sample.
Read of STATUS, TERM_DELAY, SAMPLE_COUNT,      The value before or after the change. The order is free.
UPDATE_COUNT or TRACKER_CYCLES while the
hardware changes it
Write of BETA, INV_BETA, YY_MIN, DEN_MIN or    Each step of the update reads the register when it runs
P_MAX during an update                         (specification, section 5.4), so the update may use the
                                               old value in its earlier steps and the new one in its
                                               later steps. A write while no update runs applies to the
                                               next update.
Write of P0 and a START                        P is set from P0 as it stands when the START's load of W
                                               ends, which may be after the START's acknowledge.
=============================================  =========================================================

6.3 Tracker and projection array
--------------------------------

The cases of the tracker commands and of the two ports of the projection
array are listed below.

=============================================  =========================================================
Case                                           Outcome
=============================================  =========================================================
Tracker flip request and projection            The flip goes with the sample given in the specification,
                                               section 5.1. A pending flip is taken at edge E0 + 7 of
                                               the sample that applies it, where ACTIVE_BANK changes and
                                               FLIP_PENDING clears.
FLIP command while the tracker runs            Ignored, unless STOP is set in the same write.
FLIP written with STOP while an update runs    The access waits until the tracker has stopped at the end
                                               of the update, then requests the flip.
FLIP while FLIP_PENDING is set                 A FLIP performed before edge E0 + 7 of the sample that
                                               applies the pending flip merges with it. One performed at
                                               that edge or later leaves a second flip pending.
STOP and START while an update or a START's    Both wait for its end and then act in the order written.
load runs                                      STOP then START leaves the tracker running with the W that
                                               the START loads. START then STOP loads W and P and stops.
                                               A command that reaches the tracker in the cycle that takes
                                               the waiting ones acts after them, and a START there merges
                                               with the load that begins.
STOP while no update runs                      The tracker stops at the next edge. A snapshot whose terms
                                               are still arriving is dropped.
START and a snapshot                           The load reads its first word in the first read-port cycle
                                               that ends at edge S + 2 or later and that the projector
                                               leaves free, where S is the edge at which the START takes
                                               effect. It ends at edge S + 11 to S + 19, as the
                                               projector's reads leave the port free, and no snapshot is
                                               taken while it runs. During the load TRACKER_RUNNING keeps
                                               the value it had when the START took effect, and PROJ
                                               writes follow that value. A FLIP waits for the end of the
                                               load and then follows TRACKER_RUNNING as the load leaves
                                               it. TRACKER_RUNNING is set when the load ends. A snapshot
                                               whose terms arrive before then gives no update.
FLIP and START in one write                    START loads W from the bank that is active when its load
                                               begins, which is the bank before the flip.
A flip applied during a START's load           The load keeps the bank of its first word.
PROJ write while running or to the active      Ignored.
bank
PROJ write and other users of the write port   A write accepted while the tracker is stopped waits for
                                               the end of a START's load, and after reset for the
                                               unit-vector fill.
PROJ write to the shadow bank while            The word is written into the bank that the pending flip
FLIP_PENDING is set                            makes active.
PROJ read and projector read                   The projector has priority, then a START's load, then the
                                               register read, which also waits for the unit-vector fill
                                               after reset. The order is free and the data is the stored
                                               word.
PROJ read and a tracker write of the same      The read returns the word as it was before the write, in
word in one cycle                              the macro's simulation model. A read of the shadow bank
                                               during an update therefore returns the old or the new
                                               word, and the order is free.
=============================================  =========================================================

6.4 Branch
----------

The cases inside a branch and at its configuration port are listed below.

=============================================  =========================================================
Case                                           Outcome
=============================================  =========================================================
cfg access while the branch processes a        The branch answers in the fixed time of section 2 and
sample                                         never waits. CONTROL, REFLECTION_DELAY, MU, DELTA and
                                               CLEAR written at edge k + 1 apply from the first sample
                                               whose B0 is later than k + 1.
Read of CONTROL, REFLECTION_DELAY, MU or       Returns the value as stored (section 5) at once, also
DELTA after a write                            before the next sample makes it active.
Read of SAMPLE_COUNT at a sample boundary      Returns the count after edge k, which includes a sample
                                               registered at edge k.
Estimate completion and RX sample              The RX sample captured at R0 takes record m if
                                               A(m) <= R0 (specification, section 5.1).
Coefficient update and estimate                An estimate includes an update if the update's first write
                                               is no later than B0 + 2, else none of it.
SRAM write and read, history or delay          Never in one cycle. The schedules keep them apart, and a
                                               delay of at least 1 keeps the written word from being read.
Two CLEAR writes before one sample             One clear.
CLEAR and update in progress                   CLEAR zeroes every coefficient at B0, including a tap
                                               written at the same edge. Later writes of the update add
                                               their step to zero.
Register read of COEF at the B0 of a CLEAR     Returns zero.
Register read of COEF or UPDATE_COUNT during   Returns the value before or after the write of that tap,
an update                                      and the count before or after the update, which is counted
                                               at its first write (X). The order is free.
RX samples of one branch less than 16 cycles   Not flagged. Each output is corrected with the record that
apart, with ENABLE set and FREEZE clear        stands at its R0, and the coefficients written by the
                                               overlapping updates are not defined until a CLEAR.
=============================================  =========================================================
