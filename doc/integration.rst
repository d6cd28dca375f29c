.. ---------------------------------------------------------------------------
.. integration.rst  Dharwad-PIMC integration notes
.. ---------------------------------------------------------------------------

==============================
Dharwad-PIMC Integration Notes
==============================

1 Block
=======

Dharwad-PIMC is delivered as one hard block, pimc_top, for the receive side
of an 8T8R radio-unit ASIC in ASAP7. It holds the spine with its three
SRAMs, the pipeline stations of the long buses, and eight instances of one
hardened partition, pimc_branch, each with its own delay SRAM. The chip
sees only the top. The partition's views are delivered as well, because the
top's GDS, netlist and parasitics refer to it.

The figures in these notes come from the final databases listed below.
The partition passed its sign-off and the top's is open, so the design is
not signed off. Every figure names its run, and the record of each run is
kept in runs/.

===========  ======================  ============================  ==============================
Level        Database                Sign-off                      Commit (RTL, flow)
===========  ======================  ============================  ==============================
pimc_top     run record_1            SIGNOFF OPEN, 27 checks       5d428c2, 41b77d0
                                     passed, 2 open
pimc_branch  run record_1            SIGNOFF PASS, 27 checks       5d428c2
                                     passed
===========  ======================  ============================  ==============================

The partition's delay SRAM stands upright (R0) in the north-east corner of
the partition's core, with its pins facing west (specification, section
8.1), and the channels beside the spine are 6 um wide. Every figure below is
from run record_1 unless a row names another run.

2 Outline and orientation
=========================

The top's outline and its main regions are listed below (run record_1).
The block is designed for one orientation, R0, because each edge faces a
given neighbour. A mirrored or rotated placement would put the buses on the
wrong sides of the chip.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Die                             514.404 x 430.380 um, origin at lower left
Core                            1.080 um inside the die on every side
Spine                           x 214.176 to 304.176 um, full height
North neighbour                 DFE CFR output and fronthaul packer
South neighbour                 Decimation chains and DPD input
West neighbour                  TX reference source and register host
East neighbour                  Observation receiver (abutted, no signals)
==============================  ==========================================

The partitions stand in four rows of two. Their places in the top are
listed below (run record_1). Each west instance is mirrored (MY), so that
the pins on the partition's west edge face the spine in both columns.

==========  ===========  ===================  ===================
Instance    Orientation  Lower left (um)      Upper right (um)
==========  ===========  ===================  ===================
u_branch0   MY           5.988, 320.304       208.164, 422.364
u_branch1   R0           310.164, 320.304     512.340, 422.364
u_branch2   MY           5.988, 216.240       208.164, 318.300
u_branch3   R0           310.164, 216.240     512.340, 318.300
u_branch4   MY           5.988, 112.224       208.164, 214.284
u_branch5   R0           310.164, 112.224     512.340, 214.284
u_branch6   MY           5.988, 8.160         208.164, 110.220
u_branch7   R0           310.164, 8.160       512.340, 110.220
==========  ===========  ===================  ===================

The partition itself is 202.176 x 102.06 um with its core 1.08 um inside.
The top places each copy on the M5 track of the partition's own supply
straps (flow/scripts/top_macro.tcl), so a rebuilt partition whose straps
move can shift its copies by up to one M5 track.

3 Pin map
=========

3.1 Top
-------

Every signal pin is a 0.024 um wide rectangle 0.5 um deep, on M5 on the
north and south edges and on M4 on the west edge, on the 0.048 um track
grid of its layer. The pin plan is written by flow/scripts/top_pins.tcl,
and the positions below were read from the final database of run
record_1. Within each group the bits are spread evenly, and bit 0, or the
lowest bit of a branch, lies at the west or south end.

The north edge (y = 430.380 um) carries the pins below. The south edge
(y = 0) carries rx_in and cfr_dpd_out at exactly the same x positions as
rx_out and cfr_dpd_in.

======================  =========  ==================  ======================
Group                   Bits       x from, to (um)     Pitch (um)
======================  =========  ==================  ======================
rx_out, branch 6        230:198    6.780, 55.788       1.53
rx_out, branch 4        164:132    57.324, 106.332     1.53
rx_out, branch 2        98:66      107.868, 156.876    1.53
rx_out, branch 0        32:0       158.412, 207.420    1.53
cfr_dpd_in              263:0      215.340, 302.988    0.33, over the spine
rx_out, branch 1        65:33      310.956, 359.964    1.53
rx_out, branch 3        131:99     361.500, 410.508    1.53
rx_out, branch 5        197:165    412.044, 461.052    1.53
rx_out, branch 7        263:231    462.588, 511.596    1.53
======================  =========  ==================  ======================

Each branch's RX pins take a quarter of the x span of its own partition
column, and the quarter of row 0 lies next to the spine.

The west edge (x = 0) carries the pins below, from north to south.

======================  =========  ==================  ======================
Group                   Bits       y from, to (um)     Pitch (um)
======================  =========  ==================  ======================
txref_in                263:0      422.076, 263.964    0.60
reg_req                            263.388
reg_we                             262.764
reg_addr                11:0       262.188, 255.564    0.60
reg_wdata               31:0       254.940, 236.316    0.60
reg_ack                            235.740
reg_rdata               31:0       235.116, 216.492    0.60
clk                                215.196             mid-height
reg_clk                            212.988
rst_n                              210.636
reg_rst_n                          208.284
scan_en                            205.884
test_mode                          203.532
scan_in                 40:0       201.132, 106.332    2.37
scan_out                40:0       103.980, 9.180      2.37
======================  =========  ==================  ======================

The east edge has no pins. VDD and VSS are pins on M9 only (section 5.2).

3.2 Partition
-------------

All signal pins of pimc_branch are on its west edge (x = 0), on M4, 0.24 by
0.024 um. The groups are listed below from north to south, as read from the
partition's abstract of run record_1. The bcast pins stand on every
fourth M4 track and the others on every third (flow/scripts/branch_pins.tcl).
In the mirrored copies the same edge faces east, towards the spine.

======================  =========  ==================
Group                   Bits       y from, to (um)
======================  =========  ==================
bcast_in                128:0      101.052, 76.476
cfg_req, cfg_we                    75.276, 75.132
cfg_addr                7:0        74.988, 73.980
cfg_wdata               31:0       73.836, 69.372
cfg_ack                            69.228
cfg_rdata               31:0       69.084, 64.620
rx_in                   32:0       63.468, 58.860
rx_out                  32:0       58.716, 54.108
clk                                50.988
rst_n, scan_en,                    49.980, 49.836,
test_mode                          49.692
scan_in                 3:0        49.548, 49.116
scan_out                3:0        48.972, 48.540
======================  =========  ==================

4 Layers
========

The use of each metal layer is listed below, with the signal wire length
on it that the routing check of each level's sign-off measured on the final
database of run record_1. The top routes signals on M2 to M7 and the
partition on M2 to M5. M1 carries only the cell pins and the rails.

=====  ===============================================  ===========  ===========
Layer  Use                                              Top (mm)     Partition
                                                                     (mm)
=====  ===============================================  ===========  ===========
M1     Rails and cell pins                              0            0
M2     Signals, rails                                   159.3        105.5
M3     Signals                                          351.5        140.4
M4     Signals, west-edge pins, SRAM pins and straps    118.1        89.7
M5     Signals, supply straps, north and south pins,    158.2        7.1
       partition supply pins
M6     Top signals, held crossing nets over the west    215.9        not used
       column, via stack pads
M7     Top signals                                      153.1        not used
M8     Supply mesh                                      none         not used
M9     Supply mesh and the supply pins                  none         not used
=====  ===============================================  ===========  ===========

No layer is left free over the outline. The chip must route its own
signals around the block, and its supply meets the block only at the M9
pins. The partition's abstract blocks M1 to M5 over its whole core, and the
top uses M6 and M7 above the partitions for its long buses, which
Dharwad-PIMC Bus Plan lists.

5 Power
=======

5.1 Grid
--------

The block has one supply domain, VDD and VSS. The top's grid is built by
flow/scripts/top_pdn.tcl. Its layers are listed below, as read from the
special wires of the final database of run record_1.

=============  ========  ========  ====================================================
Layer          Width     Pitch     Placement
               (um)      (um)
=============  ========  ========  ====================================================
M1, M2         0.018     0.54      Rails along the top's own rows
M5             0.12      5.4       VDD and VSS pairs over the top's rows, cut around
                                   the partitions
M5             0.12      1.08      Over each spine SRAM, joined to its M4 supply pins
M8             0.6       4.0       A VDD and a VSS strap in each pitch, whole die
M9             1.6       10.0      A VDD and a VSS strap in each pitch, whole die
=============  ========  ========  ====================================================

Via stacks join M5 to M8 wherever they cross, over the top's rows, over the
spine SRAMs and on the partitions' M5 supply pins, and M8 to M9. The
partition has its own grid (run record_1): rails on M1 and M2, and 29 VDD
and 29 VSS straps on M5, 0.12 um wide, one of each every 6.912 um, which
are its supply pins. Its delay SRAM's M4 supply pins join the M5 straps
through V4 vias.

5.2 Connection
--------------

The supply enters through bumps on M9, placed by flow/scripts/top_bumps.tcl.
Each bump is a 16 um pad that becomes a pin on every M9 strap of its own
net under it. The bump array of run record_1 is listed below.

=====  =====  ===========================================  ===============
Net    Bumps  Nominal centres (um)                         Pins on M9
=====  =====  ===========================================  ===============
VDD    143    x = 20 + 40i, y = 20 + 40j (13 by 11)        286
VSS    120    x = 40 + 40i, y = 40 + 40j (12 by 10)        240
=====  =====  ===========================================  ===============

Each centre is moved along x to lie midway between two straps of its net.
The chip must supply every bump. The IR figures below assume an ideal
supply at three feed points on each strap under each bump.

5.3 Supply and IR drop
----------------------

The static drop of each level is listed below, at a 0.70 V supply, with
sign-off's own analysis. The top's analysis takes each partition's power as
its load, and the drops of the two levels add. The specification's 3% per
rail is shared out as 2.0% for the top and 1.0% for the partition.

=================  ============  ==========  ================  ================  ======
Level              Run           Power       VDD drop          VSS drop          Limit
=================  ============  ==========  ================  ================  ======
pimc_branch        record_1      28.56 mW    3.15 mV, 0.45%    2.86 mV, 0.41%    1.0%
pimc_top           record_1      310.3 mW    11.4 mV, 1.63%    8.60 mV, 1.23%    2.0%
Both levels                                  2.08%             1.64%             3.0%
=================  ============  ==========  ================  ================  ======

These figures are estimates. The activity comes from a testbench run
without cell delays, so glitch power is left out, and the SRAMs' power is
the specification's full-activity estimate (4 mW for each 256x128, 7 mW
for the 256x256 and 1.5 mW for each 64x64). The feed points in the top's
sign-off configuration are three on each strap under each of the 143 VDD
and 120 VSS bumps, and ``make signoff`` checks them against the bumps of the
layout (scripts/power_sources.py) before the top's sign-off.

6 Clocks
========

The block has two clocks, asynchronous to each other. Both enter on the
west edge, and every register uses the rising edge. Their entry points and
the insertion delays at SS are listed below (``make measure`` on the final
databases of run record_1, with 5% OCV).

=========  ===========  ============  =============================  ===========
Clock      Pin          Period        Insertion at SS                Skew
=========  ===========  ============  =============================  ===========
clk        y 215.196    1017.25 ps    422.2 to 572.2 ps, top         150.0 ps
                                      registers
clk        y 215.196                  up to 597.3 ps, with the       175.1 ps
                                      partitions' own trees
reg_clk    y 212.988    8138 ps       189.9 to 219.2 ps              29.2 ps
=========  ===========  ============  =============================  ===========

The clk wire runs along the gap between partition rows 1 and 2 to a root
buffer at the spine's west edge. Trunks of BUFx12f repeaters that start
at that buffer's input feed each partition's clk pin and each 50 um group
of strip registers, built so that their registers come near the mean
arrival of the top's own registers (specification, section 8.3). Inside
the partition the clock takes 234.6 to 342.4 ps at SS (run record_1,
``make measure``).
The partition's timing views carry it as clock tree path arcs, listed
below (run record_1).

======  ==================  ==================
Corner  Earliest (ps)       Latest (ps)
======  ==================  ==================
SS      218.9               295.8
TT      165.7               226.6
FF      135.3               187.0
======  ==================  ==================

The port budgets of section 9 count from the block's own clock arrival, so
the chip's clock must reach its launching and capturing registers about as
late as the block's registers, or the chip's timing must take the
insertion delay above into account.

In shift mode the tester drives clk and reg_clk from one source at 100 MHz.
Every clock gate passes the clock while scan_en is high.

7 Resets
========

rst_n resets the clk domain and reg_rst_n the reg_clk domain. Both are
active low, asserted asynchronously and released through a two-flop
synchronizer of their own domain, so either may come from any source. Both
clocks must run while a reset is asserted, because every functional flop
takes a synchronous reset from the synchronizer's tree. The sequence is
given in the specification, sections 6.3 to 6.5, and its figures for the
integrator are listed below.

==========================================  ==========================================
Item                                        Value
==========================================  ==========================================
Minimum length of each reset                4 reg_clk periods (32.6 ns, 32 clk
                                            periods), alone or together
First functional clk edge after rst_n       Edge k + 5, with edge k the first clk
                                            edge that samples rst_n high
First functional reg_clk edge after         Edge k + 3 of reg_clk
reg_rst_n
Outputs during a clk reset                  rx_out valid low from edge j + 2, with
                                            edge j the first clk edge after rst_n
                                            falls, until the first sample after the
                                            reset
Outputs during a reg_clk reset              reg_ack low from the second reg_clk edge
                                            after reg_rst_n falls
Through bus                                 Not reset. cfr_dpd_out repeats
                                            cfr_dpd_in three cycles later throughout
Order of the two resets                     Free
==========================================  ==========================================

The rest of the RX and register outputs carry stale data while their valid
or acknowledge is low. A register request held across reg_rst_n is dropped,
and the host must lower reg_req before it is taken again (interface
document, section 6.1). In test mode (test_mode high) both synchronizers
pass their reset pin straight to the reset tree.

8 Test mode and scan
====================

The block has two modes, listed below. No capture mode is defined or timed,
and no test patterns are delivered.

=========  =======  =========  =====================================================
Mode       scan_en  test_mode  Clocks
=========  =======  =========  =====================================================
func       0        0          clk 983.04 MHz, reg_clk 122.88 MHz
shift      1        1          clk and reg_clk at 100 MHz from one tester source
=========  =======  =========  =====================================================

Scan is full scan with SDFH flops, stitched after placement. The four flops
of the two reset synchronizers are the only flops outside the chains. The
41 chains of the top are listed below, as the scan shift simulation of the
final netlists of run record_1 traced them (``make scan-shift-top``,
1,938 shift cycles, all chains passed). Each flop drives its successor from
QN, so a chain with an odd number of flops returns the complement of the
bits shifted in.

===========  ==========================  =======  =============
Chains       Flops                       Clock    Output
===========  ==========================  =======  =============
4b + c       1,150 each, chain c of      clk      as shifted in
             u_branchb (c = 0 to 3)
32 to 38     1,681 each                  clk      complemented
39           1,682                       clk      as shifted in
40           91                          reg_clk  complemented
===========  ==========================  =======  =============

The scan ports of chain 40 are timed against reg_clk and the others against
clk. In functional mode the scan ports carry no data and keep only 100 ps
of the cycle outside the block.

9 Port timing
=============

The constraints of functional mode (constraints/pimc_top.func.sdc) set the
budgets below. Each delay counts from the clock arrival at the clock pin of
the block's register nearest the mean arrival of all its registers, which
the constraints find in the layout at every corner. The maximum delay is
the part of the cycle used outside the block. The minimum of 0 places every
change of an input, and the hold requirement of every output's receiver, no
earlier than that clock arrival.

========================================  =======  ===========  =========  ==========
Ports                                     Clock    Direction    Max (ps)   Min (ps)
========================================  =======  ===========  =========  ==========
cfr_dpd_in                                clk      input        450        0
cfr_dpd_out                               clk      output       450        0
txref_in                                  clk      input        510        0
rx_in                                     clk      input        400        0
rx_out                                    clk      output       510        0
scan_in[39:0]                             clk      input        100        0
scan_out[39:0]                            clk      output       100        0
reg_req, reg_we, reg_addr, reg_wdata,     reg_clk  input        3500       0
scan_in[40]
reg_ack, reg_rdata, scan_out[40]          reg_clk  output       3500       0
========================================  =======  ===========  =========  ==========

Every input, the clocks and resets included, is driven in the constraints
by a BUFx4_ASAP7_75t_R, and every output drives 4.0 fF. The clock
uncertainty is 30 ps for setup and 8 ps for hold, and cells and nets carry
5% OCV (10% on the SRAMs). rst_n and reg_rst_n are asynchronous. Their
paths to the synchronizers are bounded at 1017 ps and have no hold check.
The paths between clk and reg_clk are bounded at 1017 ps, because each
crossing is a two-flop synchronizer or a word held for the handshake.

In shift mode (constraints/pimc_top.shift.sdc) both clocks have a 10 ns
period, and every data input and output, the resets included, keeps
3000 ps of the cycle outside the block, against reg_clk for the register
port and chain 40 and against clk for the rest.

Inside the top every partition port is registered on both sides, and each
side takes 45% of the period (457.7 ps in functional mode, 4.5 ns in shift
mode). The I/O budgets of the partition are written by ``make io-budget``.

10 Macros and models
====================

The block holds the eleven SRAM instances below, placed as in run
record_1. All come from the ASAP7 kit's example memories, which have a LEF
abstract and a Liberty view at the typical corner only, and no layout.

==========================  ==================  ===========  ============================
Instance                    Macro               Size (um)    Orientation and lower left
==========================  ==================  ===========  ============================
u_spine.u_history.u_mem     fakeram7_256x256    33.25 x 84   R0, 242.551, 173.232 um
u_spine.u_proj_lo.u_mem     fakeregfile_64x64   8.36 x 28    R0, 242.551, 261.216 um
u_spine.u_proj_hi.u_mem     fakeregfile_64x64   8.36 x 28    R0, 242.551, 293.232 um
u_branchb/u_delay/u_mem     fakeram_256x128     16.72 x 84   R0, 184.356, 16.944 um in
                                                             the partition, in the
                                                             north-east corner of its
                                                             core
==========================  ==================  ===========  ============================

The flow and sign-off use the typical Liberty view at SS and at FF, with
10% OCV instead of 5%, so every timing figure of a path that starts or
ends at an SRAM pin is an estimate, at both levels. The port arcs of the
Liberty views of the partition and of the top end at registers and pass
through no SRAM, but the closure of the paths inside that those views stand
for rests on the same estimate. Power and IR drop are estimates for the
reason given in section 5.3. The merged GDS holds no layout for
the SRAMs, so DRC and LVS stop at their LEF pins. The netlists and the
SPEF are complete, apart from the SRAMs' insides. The RTL simulation models
of the SRAMs are in macros/. Where one of the two-port register files is
read and written at the same address in one cycle, the model returns the
old word. The kit does not characterize that case.

11 Known misses
===============

The items still open are listed below, each with its figure and the run
that measured it. They stand in signoff/pending, and none is waived.

===================  ============================================================  ===========
Item                 Figure                                                        Run
===================  ============================================================  ===========
Setup at SS, top     -11.9 ps on 1 of 29,337 endpoints, inside the tracker's MAC   record_1
                     in the spine. Hold is met at every corner (+1.3 ps at FF)
Slew, top            46 pins over the 320 ps limit at SS, 26 at TT and 4 at FF,    record_1
                     on RX row and RX south station nets of branches 6 and 7
Capacitance, top     One RX row station flop output in u_rx_row7 at 46.84 fF       record_1
                     against 46.08 fF
Flat timing          The same setup miss at SS. Across levels setup is +144.2 ps   record_1
                     at SS and hold +10.9 ps at FF
===================  ============================================================  ===========

The DRC deck ran on 458 of the top's 2,288 windows and on 47 of the
partition's 231, as sign-off draws them, and found no judged marker in
either. The windows it did not draw are not checked. The flat timing across
levels is reported in Dharwad-PIMC Flat Timing.

12 Rebuilding the views
=======================

Every view is built from a clean checkout with the installed tools, by the
targets listed below. ``make signoff`` takes hours and runs outside
continuous integration.

==================  ====================================================================
Command             Result
==================  ====================================================================
``make signoff``    Both levels from the RTL to GDS, the ``signoff`` command at each
                    level (partition first), and the project's own checks (four-state
                    reset, latency, scan shift, flat timing, measurements). It fails if
                    any of them fails.
``make handoff``    The hand-off views in build/handoff/, from the final databases
``make io-budget``  The partition's I/O budgets, written to doc/io_budget.rst
==================  ====================================================================

``make handoff`` writes the views below.

===========================  ==========================================================
View                         Content
===========================  ==========================================================
GDS                          The merged top with the partition's layout, and the
                             partition alone
LEF                          The top's abstract and the partition's abstract
Liberty                      The top and the partition, each at SS, TT and FF
Netlist                      The final netlists of both levels
SPEF                         Both levels, each at SS, TT and FF
SDC                          The top in func and shift mode, with propagated clocks
===========================  ==========================================================

The bus plan (Dharwad-PIMC Bus Plan) gives each long bus's stations,
layers, feedthroughs and latency, and Dharwad-PIMC Flat Timing gives the
timing across both levels with extracted parasitics.
