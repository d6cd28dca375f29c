.. ---------------------------------------------------------------------------
.. spec.rst  Dharwad-PIMC specification
.. ---------------------------------------------------------------------------

==============================================
Dharwad-PIMC Passive-Intermodulation Canceller
==============================================

1 Design
========

Dharwad-PIMC removes the passive intermodulation (PIM) that cross-products of
the eight transmit signals of an 8T8R FDD radio unit leave in its eight receive
channels. It runs on one clock, clk, at 983.04 MHz. Every channel carries one
complex sample every 16 cycles (61.44 Msps).

A shared spine writes the TX reference into a history SRAM, forms eight
third-order cross-antenna basis terms from a programmable index table, and
projects them onto four principal directions. A PAST-type subspace tracker
refreshes those directions from one snapshot in every sixteen samples. The four
projected streams are broadcast to eight receive-branch partitions. Each branch
delays the streams by its own reflection delay in a 256x128 SRAM, filters them
into an estimate of the PIM with a complex filter of TAPS taps per stream,
subtracts the estimate from its RX sample and adapts the filter by normalized
LMS.

The design has two levels, listed in the table below.

============  ===========  =========================  =======================
Level         Module       Instances                  Sign-off configuration
============  ===========  =========================  =======================
Top           pimc_top     1                          signoff/pimc_top.toml
Partition     pimc_branch  u_branch0 to u_branch7     signoff/pimc_branch.toml
============  ===========  =========================  =======================

The RTL is frozen at commit 659d97f. A later change needs a reason from a
report, a review finding or a failing test.

The spine (pimc_spine, instance u_spine) and the pipeline stations are
top-level logic. The partition is hardened once and placed eight times. The
ports and registers are specified in the interface document.

2 Number formats and arithmetic
===============================

2.1 Formats
-----------

A complex sample is a 32-bit word with the real part (I) in bits 31:16 and the
imaginary part (Q) in bits 15:0, each a two's-complement Q1.15 number. A stream
word adds a valid bit as bit 32. On a 264-bit bus, branch or antenna n
occupies bits 33n+32 to 33n.

The formats used inside the design are listed below. Qm.f is a signed number
with m integer bits (sign included) and f fractional bits.

=======================================  ==========  ============================
Quantity                                 Format      Width per part
=======================================  ==========  ============================
TX, RX, basis terms, projected streams   Q1.15       16
Projection array coefficients W16        Q2.14       16 (1.0 is 16384)
Tracker quantities (x, W, P, y, h, g,    Q8.24       32
e, beta, 1/beta, p0, p_max, thresholds)
Branch coefficients w                    Q4.20       24
Branch tap energy and delta              integer     40 (unsigned, LSB squared)
Branch step size mu                      Q0.16       16 (unsigned)
=======================================  ==========  ============================

2.2 Operators
-------------

Every operation below is defined on integers, exactly, so the reference model
and the RTL agree bit for bit.

- rnd(v, k) for k > 0 is floor((v + 2^(k-1)) / 2^k), rounding half up. For
  k = 0 it is v, and for k < 0 it is v * 2^(-k).
- sat_n(v) limits v to [-2^(n-1), 2^(n-1) - 1].
- A complex product a*b has real part ar*br - ai*bi and imaginary part
  ar*bi + ai*br. A product with a conjugate, conj(a)*b, has real part
  ar*br + ai*bi and imaginary part ar*bi - ai*br.
- Sums of products are formed exactly, with no intermediate rounding, and each
  part is rounded and saturated once at the end.

2.3 Reciprocal
--------------

The tracker and every branch use one reciprocal, recip(X), for an unsigned
integer X with 1 <= X < 2^40. It returns a 16-bit mantissa R and an exponent s
such that 1/X is close to R * 2^-(s+16).

1. s = floor(log2 X).
2. M = floor(X * 2^(15-s)), so 2^15 <= M < 2^16 (a left shift for s < 15).
3. i = bits 14:9 of M. The seed is R0 = T[i] = min(65535, floor(2^31 / (32768 + 512i + 256))).
4. Two Newton-Raphson steps, for n = 0 and 1: F = 2^32 - M*R(n), then
   R(n+1) = min(65535, floor(R(n) * F / 2^31)).
5. R = R2.

F is always positive. The relative error of R * 2^-(s+16) is below 2^-15.

3 Spine
=======

3.1 TX input and history
------------------------

txref_in is registered at the pins, and the eight valid bits must agree.
Samples must come exactly 16 cycles apart, or at least 32 cycles after the
previous one, and the TX and RX streams pause together. A cycle in which some
but not all valid bits are set is dropped and sets TX_MISMATCH. A mismatched
cycle is not a sample and never sets TX_OVERRUN. A sample that arrives less
than 16 cycles after the previous accepted one is dropped and sets
TX_OVERRUN. TX_MISMATCH and TX_OVERRUN are set, and SAMPLE_COUNT counts, at
edge E0 + 1 of the cycle captured at E0 (section 5.1).

The spine numbers accepted samples from 0 after each reset (the sample index
n). Sample n is written into word n mod 256 of u_history, all eight antennas in
one 256-bit word with antenna a in bits 32a+31 to 32a. Every SRAM writer counts
the samples written since reset, saturating at 256. A read of a sample older
than the first one written since reset returns zero, so SRAM contents that
predate the reset are never used.

3.2 Index table and coarse delay
--------------------------------

The index table has eight entries. Entry k holds three antenna numbers a, b and
c (0 to 7) and a term offset o of 0 to 15 samples. The table and the coarse
delay C are written into a staging copy and applied together to the first
sample whose E0 follows a COMMIT command. The staging copy is applied as it
stands after that E0, so a staging write between the COMMIT and the sample is
applied with it. The interface document, section 6.2, gives the cases in which
a COMMIT meets a sample or another COMMIT. At the commit each term delay is
formed as d_k = min(255, max(1, C + o_k)). TERM_DELAY reports d_k and a flag
that is set when the sum was clamped, and STATUS.DELAY_CLAMPED is set when any
entry was. Because d_k is at least 1 a read never meets the word being written,
and because it is at most 255 it never wraps.

3.3 Basis former
----------------

For sample n and term k let x_a, x_b and x_c be antennas a, b and c of TX
sample n - d_k, or zero when d_k > n. The term is

  u = sat16(rnd(x_a * x_b, 15)) per part,

  t_k(n) = sat16(rnd(u * conj(x_c), 15)) per part.

3.4 Projector and projection array
----------------------------------

The projection array is one 128-bit wide, 16-word memory built from u_proj_lo
(bits 63:0) and u_proj_hi (bits 127:64). Word k of a bank holds the four
coefficients W16[k][0..3] of term k, coefficient j in bits 32j+31 to 32j. Words
0 to 7 form bank 0 and words 8 to 15 bank 1. The bank that the projector reads
is the active bank, the other is the shadow bank.

For each sample the projector forms four streams from the active bank,

  p_j(n) = sat16(rnd(sum over k of conj(W16[k][j]) * t_k(n), 14)), j = 0 to 3.

A flip request makes the shadow bank active. A pending flip is applied to the
projection of the next sample whose index is a multiple of 16 (section 5.1),
so one projection never mixes two sets and every flip lands on a snapshot
boundary. The tracker raises a flip request when it has written a complete
set, and the host can raise one with the FLIP command while the tracker is
stopped.

After every clk reset the array controller writes the unit vectors into all 16
words before any projection or START can read them, bank 0 first. Word k of
either bank then holds W16[k][j] = 16384 for j = k < 4 and zero otherwise. Bank
0 is active after reset.

3.5 Tracker
-----------

The tracker takes a snapshot x from every sample whose index is a multiple of
16, while it is running. The snapshot holds the eight terms t_k(n). Because
every term delay is at least 1, the snapshot of sample 0 is always zero, so
the first update after a reset comes from sample 16 and UPDATE_SKIPPED is set
by sample 0. The snapshot is
normalized by the largest q in 0 to 15 for which every part times 2^q still
fits 16 bits, and moved to Q8.24, so x_k = t_k * 2^(q+9) per part. A snapshot
whose parts are all zero is skipped.

All tracker arithmetic is in Q8.24. The rounding r(v) = sat32(rnd(v, 24)) is
applied to every exact sum of products. P is Hermitian and only its ten upper
entries P[i][j], i <= j, are stored. A lower entry is read as conj(P[j][i]),
and the imaginary part of a diagonal entry is always zero. One update runs the
steps below in order.

1. y_j = r(sum over k of conj(W[k][j]) * x_k), j = 0 to 3.
2. yy = r(sum over j of (yr_j^2 + yi_j^2)). If yy < YY_MIN the update is
   skipped, W and P are left as they are, no flip is requested and
   UPDATE_SKIPPED is set.
3. h_i = r(sum over j of P[i][j] * y_j).
4. den = sat32(BETA + r(sum over j of (yr_j*hr_j + yi_j*hi_j))), then
   den = max(den, DEN_MIN, 1).
5. (R, s) = recip(den), and rho = min(2^31 - 1, R * 2^(32-s)), which is 1/den
   in Q8.24.
6. g_i = r(h_i * rho) per part.
7. For i <= j, T = r(P[i][j] * 2^24 - g_i * conj(h_j)) and
   P'[i][j] = r(T * INV_BETA) per part. The imaginary part of a diagonal entry
   is set to zero.
8. If any P'[i][i] > P_MAX, all ten entries are halved (an arithmetic shift
   right by one of each part) and P_SCALED is set. Scaling P by one common
   factor keeps it positive definite, which clamping the diagonal alone would
   not.
9. e_k = r(x_k * 2^24 - sum over j of W[k][j] * y_j), k = 0 to 7.
10. W'[k][j] = r(W[k][j] * 2^24 + e_k * conj(g_j)).
11. The shadow bank is written with W16[k][j] = sat16(rnd(W'[k][j], 10)) per
    part, and a flip is requested.

The new directions are therefore used from the projection of sample s + 16 on,
where s is the snapshot's sample. An update must end within 240 cycles of the
snapshot being complete, which leaves a margin below the 256-cycle bound of the
requirements. TRACKER_CYCLES holds the length in cycles of the last update
that requested a flip, from the cycle after the snapshot is complete to the
cycle of the flip request.

Reset sets W to the first four unit vectors (W[k][k] = 2^24 for k < 4, zero
elsewhere), P to P0 times the identity, and the tracker to running. START
loads W[k][j] = W16[k][j] * 2^10 from the active bank, sets P to P0 times the
identity and sets the tracker running. STOP stops it. START, STOP and FLIP take
effect at the end of an update in progress. The host seeds the directions by
STOP, writing the shadow bank, FLIP, a sample to carry out the flip, and START.
After STOP the host must wait until STATUS shows TRACKER_RUNNING and
FLIP_PENDING clear before it writes the shadow bank, because a flip still
pending from the last update would otherwise make that bank active.

4 Partition
===========

4.1 Broadcast input and delay memory
------------------------------------

Each branch registers bcast_in at its pins. Stream j occupies bits 32j+31 to
32j and the valid bit is bit 128. The branch numbers the broadcast samples from
0 after reset (the branch sample index m, equal to the spine's n). Sample m is
written into word m mod 256 of u_delay.

4.2 Estimator
-------------

Let D be the active reflection delay, 1 <= D <= 256 - TAPS. The tap vector of
sample m is u[j][t] = p_j(m - D - t) for j = 0 to 3 and t = 0 to TAPS - 1, or
zero when D + t > m. The estimate is

  est(m) = sat16(rnd(sum over j and t of w[j][t] * u[j][t], 20)) per part.

The tap energy is E(m) = DELTA + sum over j and t of (ur^2 + ui^2), and
(R, s) = recip(E(m)). The step gain is g(m) = floor(MU * R / 2^16).

4.3 RX path and update record
-----------------------------

When estimate m completes, its update record, made of est(m), u, g(m) and s,
is latched. An RX sample is combined with the record that stands when it
reaches the branch. The corrected output is

  o = sat16(rx - est) per part, when ENABLE is set, and o = rx otherwise.

Until the first record after a reset is latched, an RX sample takes a zero
record, so o = rx, and its update has zero taps and is counted.

The RX sample that takes a record copies it into a second record, which holds
it until that sample's coefficient update has ended. The next record can
therefore be latched while the update still runs, whatever the RX phase.

4.4 NLMS update
---------------

When ENABLE is set and FREEZE is clear, the RX sample updates every
coefficient from the record that it took, with the error e = o.

- e' = floor(g * e / 2^8) per part. Each part fits 24 bits.
- v[j][t] = e' * conj(u[j][t]).
- w[j][t] = sat24(w[j][t] + rnd(v[j][t], s - 12)) per part, the sum formed
  exactly.

The estimator and the update each have LANES complex multiply lanes, with
LANES = 2 for TAPS up to 4 and LANES = 4 for TAPS 5 and 6, so each visits the
4 * TAPS coefficients in 4 * TAPS / LANES steps. Coefficient index q = 4t + j
is handled in step floor(q / LANES) by lane q mod LANES. The update writes one
step per cycle, and the estimator reads the steps in the same order at the same
rate, so an estimate always sees either all or none of one update. Which
estimate first sees an update follows from the timing in section 5. Two lanes
do the work of a sample in at most 8 of its 16 cycles, which halves the
multipliers that one lane per stream would need.
CLEAR zeroes every coefficient when the next broadcast sample is registered.

5 Timing
========

5.1 Reference edges
-------------------

Timing is counted in rising edges of clk at the top-level pins. The edges named
below fix every ordering that the results depend on. The figures hold at every
TAPS from 3 to 6.

========  =================================================================
Edge      Event
========  =================================================================
E0(n)     TX sample n is captured in the TX input register
B0(n)     Broadcast sample n is captured in the branch input register, at
          E0(n) + 24
A(n)      Update record n is latched, at B0(n) + 18
P0        An RX sample is captured in the south station
R0        The same sample is captured in the branch input register, at P0 + 2
R1        The branch output register is loaded with o, at R0 + 1
X         The first coefficient write of that sample's update, at R0 + 6
========  =================================================================

The rules below follow from these edges.

- An RX sample captured at R0 takes the latest record m with A(m) <= R0.
- Estimate m reads step i of the coefficients after edge B0(m) + 2 + i. An
  update with first write edge X writes step i at X + i, so estimate m
  includes the update exactly when X <= B0(m) + 2.
- Register values that take effect at a sample boundary are applied at E0 in
  the spine and at B0 in the branch, to the first sample whose edge follows
  the write.
- A flip pending before the E0 of a sample whose index is a multiple of 16
  goes with that sample.
- ENABLE and FREEZE as they stand after edge R0 govern an RX sample.
- CLEAR at B0 and a coefficient write at the same edge leave that tap at zero.

5.2 Spine schedule
------------------

The spine's slot schedule is given in the table below, in cycles after E0(n).
The history SRAM is busy in 9 of 16 cycles and the projection array's read
port in 8 of 16.

==========  ==================================================================
Cycle       Action
==========  ==================================================================
0           Write sample n into u_history
1 to 8      Read the history word of term k = cycle - 1
3 to 13     Basis former pipeline, one term per cycle
6 to 13     Projection array read of term k in cycle 6 + k
8 to 20     Projector pipeline, one term per cycle
22          Broadcast launch register
23          Row station
24          Branch input register (B0)
==========  ==================================================================

Every multiplier of the basis former and the projector ends its cycle in
carry-save form, and the carry-propagate sum follows in the next stage. The
projector keeps its accumulator in carry-save form and resolves it over two
cycles, low half first, before the saturation into the stream register. The
array word of term k is read a cycle ahead of the term and registered as it
leaves the array.

5.3 Branch schedule
-------------------

The branch's slot schedule is given in the table below, in cycles after B0(m).
The delay SRAM is busy in 1 + TAPS of 16 cycles.

==========  ==================================================================
Cycle       Action
==========  ==================================================================
0           Write sample m into u_delay
1 to TAPS   Read tap t = cycle - 1 of the four streams
2+t         Tap data ready, squares formed at the memory port
2+i         Coefficient step i read by the estimator
to 17       Estimator, energy and reciprocal pipelines
18          Update record latched (A(m))
==========  ==================================================================

Every multiply in the branch takes two stages, radix-4 Booth rows reduced to
two carry-save words in the first and their addition in the next, which the
16-cycle slot leaves room for. The record therefore holds the gain as the two
words of MU R, and they are added when an RX sample copies the record into the
second record at R1.

The update pipeline is given in the table below, in cycles after R1.

==========  ==================================================================
Cycle       Action
==========  ==================================================================
0           g e as carry-save words
1           e'
1+i         Record taps of step i selected
2+i         Products of step i with the rounding constant, carry-save
3+i         Sum, shift and limit to the step of step i, coefficients of step
            i read
4+i         Coefficient add and saturation, written at edge R1 + 5 + i
==========  ==================================================================

Its last read of the second record is done well before the next RX sample can
need it.

5.4 Tracker schedule
--------------------

The tracker uses one pipelined complex multiply-accumulate unit with a 72-bit
carry-save accumulator, the reciprocal, and a small register file for x, W, P,
y, h, g and e. A sequencer issues one operation per cycle, and each result is
written 7 cycles after its issue. Step i is the cycle that ends at edge
E0(s) + 15 + i, where s is the snapshot's sample. The flip request sets
FLIP_PENDING, and TRACKER_CYCLES and UPDATE_COUNT change, at edge
E0(s) + 15 + TRACKER_CYCLES. BETA and DEN_MIN are both read in step 66, in
which the den sum is written, and the values read then serve the whole
denominator step. INV_BETA is read once, in step 99, for all ten P' entries,
and YY_MIN in step 62. P_MAX is compared as each new diagonal entry is
written, 7 cycles after its issue. The issue steps are listed below.

=========  ===========================================================
Steps      Operation
=========  ===========================================================
1-32       y_j, eight products each (steps 1-8 also store x normalized)
33-35      idle, waiting for y_3
36-51      h_i, four products each
52-55      yy, written at 62, where a skip ends the update
56-59      den sum, written at 66; BETA added in 66-67, bounds at 68,
           reciprocal in 69-76, rho at 77
60-75      e_0 to e_3
77-80      g_i = r(h_i rho)
81-84      e_4
85-94      T, the ten upper entries of P
95-98      W' row 0
99-108     P' = r(T INV_BETA), ten entries
109-148    e_5, W' row 1, e_6, W' row 2, e_7, W' rows 3 to 7
117        P halved if flagged
107-157    shadow word k, 9 cycles after W'[k][3]
158        flip request
=========  ===========================================================

An update therefore takes 158 cycles, within the 240 of section 3.5. The
halving is kept as a flag on each P entry and applied when the entry is read,
so the values seen by every step are exactly those of section 3.5.

6 Clocks, resets and modes
==========================

6.1 Clocks and modes
--------------------

The clocks are listed below. They are asynchronous to each other.

=========  =========  ==========  ==================================
Clock      Port       Period      Drives
=========  =========  ==========  ==================================
clk        clk        1017.25 ps  every register but the port's front end
reg_clk    reg_clk    8138 ps     register port front end
=========  =========  ==========  ==================================

In func mode scan_en and test_mode are 0. In shift mode both are 1, and the
tester drives clk and reg_clk at 10 ns. Setup uncertainty is 30 ps and hold
uncertainty 8 ps in both modes. Timing is signed off at SS (0.63 V, 100 C) for
setup and at SS and FF for hold, with 5% OCV on cells and nets and 10% on the
SRAMs, whose only timing views are typical. Figures that rest on those views
are estimates.

6.2 Reset structure
-------------------

rst_n resets the clk domain and reg_rst_n the reg_clk domain. Each is asserted
asynchronously into a two-flop reset synchronizer of its own domain, whose
output asserts at once and releases on the second rising edge. In the clk
domain the synchronizer output passes through a pipelined tree of depth 3 to
every leaf, the spine, the stations and the branches alike, so all clk logic
enters and leaves reset on the same edges. The branch's rst_n port receives the
second tree stage and registers it as its own third stage, and so does each
strip station, so that no single leaf spans the die. Functional flops use
synchronous reset. The reg_clk domain registers its synchronizer output once.
test_mode bypasses the synchronizers.

Every register bank with an enable is clock-gated through pimc_clock_gate. The
gate's enable is the bank's enable OR its leaf reset, so a gated bank still
takes its synchronous reset.

The through bus has no reset and passes a word in every cycle whatever the
resets do, because a canceller reset must not interrupt the transmit path to
the DPD.

6.3 Reset timing
----------------

Let edge k be the first rising clk edge at which rst_n is sampled high. The
synchronizer output rises after edge k + 1, the tree stages after edges k + 2,
k + 3 and k + 4, and edge k + 5 is the first functional edge. A TX or RX sample
captured at edge k + 5 is the first one accepted.

Let edge j be the first rising clk edge after rst_n falls. Edge j + 2 is the
last functional edge, and every clk register takes its reset at edge j + 3.

The rx_out valid bits and reg_ack are gated before their output registers by a
plain two-flop synchronizer of their domain's reset, so an output changes only
on its own clock, also on entry to reset. An rx_out valid can still be driven
high by the output register loaded at edges j and j + 1, and is low from edge
j + 2 until the first sample after reset reaches the pins.

The reg_clk domain behaves alike on reg_clk: with edge k the first reg_clk edge
that samples reg_rst_n high, edge k + 3 is its first functional edge.

6.4 Minimum reset lengths
-------------------------

Each reset must stay asserted for at least 4 reg_clk periods (32.6 ns, 32 clk
periods). This covers the synchronizers, the tree, the clk logic's reset edge
and the two-flop crossing of each domain's reset state into the other, so that
the other side of the register port always sees the reset.

6.5 Register port across resets
-------------------------------

Each domain's reset state is synchronized into the other. reg_ack stays low
while either domain is in reset. The rules below settle every case in which a
reset meets a transfer.

- While the clk domain is in reset, the reg_clk front end holds its internal
  request low. When it sees the clk reset end, it raises the internal request
  again if reg_req is still high and has not been acknowledged. A request held
  across rst_n is therefore performed exactly once, after the clk domain is out
  of reset.
- The clk side accepts an internal request only after it has seen it low since
  its own reset.
- A request that the clk side has already accepted is performed even if
  reg_rst_n follows, and its acknowledge is discarded.
- After reg_rst_n the front end takes a request only after it has sampled
  reg_req low at reg_clk edge k + 2 or later (section 6.3). A request held
  across reg_rst_n is therefore dropped, and a host must reset its own port
  together with reg_rst_n.
- The registers live in the clk domain. reg_rst_n alone resets only the front
  end, and every register keeps its value.

7 Latency plan
==============

The three long buses have fixed flop ranks, and every branch gets the same
ranks, so equal latency holds by construction. The ranks are listed below.

==========  =====================================================  ======  ============
Bus         Ranks, in order                                        Cycles  Bound
==========  =====================================================  ======  ============
RX          south station, row station, branch input, branch       6       at most 7,
            output, row station, north station                             equal
Broadcast   launch register, row station, branch input, SRAM       3       at most 4,
            write edge                                                     equal
CFR-to-DPD  north rank, middle rank, south rank, all in the spine  3       exactly 3
==========  =====================================================  ======  ============

A cycle count is the number of rising edges from the edge that captures a word
at the input pins to the edge at which the receiver captures it at the output
pins, the capture edges not counted. An RX sample captured at P0 is therefore
on rx_out from edge P0 + 5 and captured by the packer at P0 + 6.

8 Floorplan and clocking
========================

8.1 Partition
-------------

The partition outline follows from the first synthesis (section 10). Its
cells take 9,077 um2 and the delay SRAM's outline 1,404 um2. Scan flops add about
330 um2 and taps about 1%. At 54% utilization the core needs about
20,000 um2, which at 2:1 gives the outline below.

The 54% applies to the routed partition, which measured 54.4% in the run
branch_route (runs/branch_route.rst). The pipelined netlist of that run filled
49.4% of the core at the floorplan, and the clock tree, hold buffers and
repair added the rest. The floorplan and placed databases are therefore held
to 49.5% and the routed one to 54%, each within 2 points.

=================================  =======================
Item                               Value
=================================  =======================
Die                                202.176 x 102.06 um
Core                               200.016 x 99.9 um (370 rows)
Delay SRAM                         R0, in the north-east corner, pins facing west
Signal pins                        west edge, M4, order bcast, cfg, rx, scan
clk pin                            west edge, mid-height
Supply                             M1 and M2 rails, M5 straps at 6.912 um, pins on M5
Routing                            M2 to M5
=================================  =======================

The delay SRAM (16.72 x 84 um) stands upright in the north-east corner of
the core, on the outer side of the partition in both columns of the top.
Its pin edge faces west into the logic and the partition's own pins. The
write data, address and enables occupy the upper half of that edge, facing
the bcast pins at the north of the west edge, and the read data the lower
half, towards the estimator. Its top edge is set so that every pin centre
lies on an M4 track, and the router reaches each pin by a plain M4 wire.
The kit's abstract is used unchanged. The SRAM's M4 supply straps run
east to west, across the core's M5 straps, which connect to them by V4
vias wherever they cross.

The SRAM's keep-out is 2 um on each side. The rows south of it (18.7 um by
13.9 um) and the core west of its keep-out (181.3 um wide) hold the logic.
The flow derives the SRAM's origin from the database's M4 track grid: it is
placed at (184.356, 16.944) um, and the floorplan check holds every SRAM pin
on an M4 track.

8.2 Top
-------

The die is about square. The spine runs north to south through the middle
and the partitions sit in four rows of two, each west instance mirrored (MY)
and each east instance in R0. Row 0 is the north row, and branch 2r is west
and 2r+1 east in row r. The regions are listed below.

===================================  =======================
Region                               Width x height (um)
===================================  =======================
Partition                            202.176 x 102.06
Spine                                90 x full height
Channel, spine to partition column   6 wide
Gap between partition rows           2
West strip (port buffers)            6 wide
East strip                           2 wide
North and south strips               8 high
Die                                  514.404 x 430.38
===================================  =======================

The pipelined top takes about 14,900 um2 of standard cells after placement
repair and 15,800 um2 after the tree's repair. A 72 um spine held them at
about 50% on average beside u_history and the two projection macros, over
the 430 um height that the partitions set, but the tree's repair filled
10 um bins beside u_history to 97%, and the detailed route did not converge
on pin access there. The spine is therefore 90 um, about 45% on average,
with a placement density of 0.60 and one site of padding on each side of
every cell. At 56 um the placer pushed a fifth of the cells out into the
strips. The RX edge
stations are fixed in the north and south strips at their own pins. During
global placement only the spine and, in each channel, the middle half of
each partition row stay open, so that spine logic stays in the spine and the
row stations can sit beside their partitions' pins. Beside the south
partition row, where the spine holds few cells, the middle 66 um of the spine
is closed as well, so that those cells stand beside the partitions they
serve. The die above is rounded up to whole sites, with a 2 um east strip that
keeps the east column inside the core, and each partition's origin is snapped
to the top's M4 track pitch in y, so that its pins lie on the top's tracks.

A plain channel is the strip between a partition and the spine's cells. It
is measured on the final database as the distance from the partition's edge
to the cells of u_spine beside it, taken as the first percentile of those
cells so that a few cells drawn into the channel do not set it, and must be
at most 10 um. The channels of 6 um leave the spine's cells 4 um of margin.

The west-edge ports reach the spine across the west partition column,
210 um without rows. Each of them has a buffer in the west strip at its pin
and a second one in the west channel at the same height. The net between
the two is a straight wire over the partitions, which repair leaves as
it is, so that no repeater is put where it cannot stand. Its route guides
are set after global routing to every layer around its two pins and to M6
and M7 along its line, three gcells tall, so that it crosses on the upper
layers between the rows of via stack pads. Global routing alone took a
quarter of them round the partitions on M2 to M4.

After global routing the top is repaired again on the global routes'
parasitics. Slew is repaired with 30% in hand and no repaired net keeps a
wire longer than 120 um, since the detailed route took some long nets on M2
and M3 and their extracted slews ran up to 42% above the estimate. Hold is
repaired to the same 25 ps margin as after the tree. The north RX stations,
whose clock comes through the strip trunks while the row stations that feed
them hang on the spine's tree, carry 45 ps more hold uncertainty in the
flow's constraints, since the extracted route read those paths up to 42 ps
worse than global routing did. Every partition input has a 120 ps slew limit
in the partition's timing views, which the top's repair and sign-off hold.

Top pins are placed as listed below. The east edge abuts the observation
receiver and has no pins.

=======  ==========================================================================
Edge     Ports
=======  ==========================================================================
North    cfr_dpd_in over the spine, rx_out over each branch's own partition
South    cfr_dpd_out over the spine, rx_in over each branch's own partition
West     txref_in, reg_*, clk at mid-height, reg_clk, rst_n, reg_rst_n, scan_en,
         test_mode, scan_in, scan_out
=======  ==========================================================================

8.3 Power and clock
-------------------

Partitions use M1 to M5 and the top M1 to M7, with signals routed from M2 up,
since M1 carries only cell pins and rails. M8 and M9 carry only power. The top
grid is an M8 and M9 mesh fed from bumps on M9, with via stacks down to the
partitions' M5 pins and to M5 straps over the top's own rows. The static
IR-drop budget is 2.0% for the top and 1.0% for the partition. The top's
analysis takes each partition's own power as its load.

The clk pin is at the middle of the west edge. Its wire runs along the gap
between partition rows 1 and 2 to a root buffer at the spine's west edge,
and the tree builder makes the top's register tree below that buffer.
Registers in the north and south strips more than 20 um outside the spine
are grouped by 50 um of strip, each group behind a BUFx16f at its centre
whose subtree is built on a clock of its own. Each partition's clk pin gets
a BUFx12f beside the pin. Each group buffer and each partition buffer is
fed by a trunk of its own, a chain of BUFx12f that starts at the root
buffer's input net, ahead of the register tree, and runs first along the
spine or channel and then along the strip. Its repeaters stand evenly, at
least as many as make its segments nearest 60 um, and more where the
registers behind the trunk (a partition's at the insertion delay that its
timing view gives) would otherwise come before the mean arrival of the
top's free registers. A trunk that misses that mean by more than 10 ps is
built again with its repeater count moved by the miss, at most six times,
and keeps its best build. Each clock gate and SRAM clock pin moves to the
tree net that puts its registers at that mean too; where three or more
such pins take one net, each group of up to ten hangs behind a BUFx12 of
its own. Every clock gate at the top is an ICGx4. The SRAM clock pins hang
on the register tree.

9 Scan
======

Scan is full scan with SDFH flops, stitched after placement. A chain never
crosses a clock domain or a level. Each partition has four chains on
scan_in[3:0] and scan_out[3:0]. At the top, chain 4b + c is chain c of
branch b, chains 32 to 39 are the top's clk chains and chain 40 is the reg_clk
chain, on scan_in[40:0] and scan_out[40:0]. Reset-synchronizer flops are the
only non-scan flops. The partition's flops give four chains of about 1,150
flops, and the top's about 13,400 scan flops give eight clk chains of about
1,670 flops and one reg_clk chain of the front end's 91 flops. The exact
lengths follow from the stitched netlist and are recorded with each layout
run.

10 Size
=======

10.1 Cell counts
----------------

The first plan estimated 23,000 cells per partition and 20,000 for the top's
own logic (all of it outside the partitions), 204,000 for the whole design.
Synthesized, the partition came out about three times larger and the top's
own logic about four times, and the plan is corrected to the synthesized
size, as listed below. No function is cut and nothing is added to reach a
size. TAPS is 3, the lowest value that the requirements allow and the one
nearest the first estimate.

==================  ==========  ===========  ============  ==========  ========
Level               First plan  Synthesized  Buffers and   Corrected   Sign-off
                                             ties aside    plan        cells
==================  ==========  ===========  ============  ==========  ========
pimc_branch         23,000      67,567       62,083        68,000      136,000
pimc_top own logic  20,000      84,844       78,864        80,000      160,000
Whole design        204,000     625,380      575,528       624,000
==================  ==========  ===========  ============  ==========  ========

The counts of both levels are those of the syntheses that run record_1 was
built from, read by the size check of its complete sign-off at each level. The corrected plan rounds up the
partition's full count and the top's count without buffers and ties. The
cells setting of each level's sign-off is twice its corrected plan.

The outlines of section 8 follow from these counts at 54% partition
utilization. Each level has a goal on its die area, listed below.

===========  ===================  ==============  ===============
Level        Outline (um)         Die area (um2)  Goal (um2)
===========  ===================  ==============  ===============
pimc_branch  202.176 x 102.06     20,634          at most 20,700
pimc_top     514.404 x 430.38     221,389         at most 224,000
===========  ===================  ==============  ===============

10.2 Cells by unit
------------------

The partition is synthesized with its units kept as modules, and its cells
by unit are listed below against the first plan, which was made at TAPS = 4.
A unit's count leaves out its clock gates, which are counted on their own
line. Scan flops are swapped in after synthesis and add no cells here.

=================  ==============================  ==========  ===========
Unit               Planned as                      First plan  Synthesized
=================  ==============================  ==========  ===========
pimc_delay_line    broadcast input, tap reader     1,200       11,071
pimc_estimator     estimator                       7,000       17,245
pimc_nlms          NLMS                            11,500      26,441
pimc_reciprocal    in NLMS                                     8,271
pimc_coefficients  in NLMS                                     1,871
pimc_branch_regs   configuration                   1,000       2,172
pimc_rx_path       RX path                         300         467
Clock gates        clock gates, reset, scan        2,000       22
pimc_branch        in clock gates, reset, scan                 7
Total                                              23,000      67,567
=================  ==============================  ==========  ===========

The top is synthesized flat apart from its stations. Its cells by unit,
listed below, come from a second synthesis of the same input with each unit
kept as a module (run top_guides, section 9.2). That synthesis counts 87,851
cells, 3,210 more than the flat netlist, where logic can be shared across
the unit boundaries.

=================  ==============================  ==========  ===========
Unit               Planned as                      First plan  Synthesized
=================  ==============================  ==========  ===========
pimc_tx_input      TX input                        500         812
pimc_history       history                         400         584
pimc_basis         basis former                    4,500       13,912
pimc_projector     projector                       4,500       20,619
pimc_proj_array    in projector                                569
pimc_tracker       tracker                         6,000       41,973
pimc_spine_regs    register block                  1,500       4,030
pimc_reg_frontend  in register block                           241
pimc_reset_tree    not planned                                 33
Stations           stations                        4,800       5,065
pimc_top           not planned                                 13
Total                                              22,200      87,851
=================  ==============================  ==========  ===========

The stations are the broadcast launch register (261 cells), the four
broadcast row stations (261 each), the eight RX south, row and north
stations (69, 136 and 67 each) and the three through-bus ranks (528 each).
The planned units of the top add up to 22,200, against the 20,000 of the
first estimate.

The difference lies in the multiplying units, which the plan costed at about
440 cells per multiplier: the estimator, the NLMS update with its reciprocal
and the tap squares in pimc_delay_line hold 93% of the partition's cells, and
the tracker, projector and basis former 87% of the top's, while the control,
register and station units come out within three times their plan.
