.. ---------------------------------------------------------------------------
.. bus_plan.rst  Dharwad-PIMC long buses: stations, layers, latency
.. ---------------------------------------------------------------------------

=====================
Dharwad-PIMC Bus Plan
=====================

1 Buses
=======

The spine runs north to south through the middle of pimc_top, between two
columns of four partitions. Every bus that serves all eight branches, or
that joins the north and south edges, runs the full height beside the
spine or over the partitions. Where a bus must keep a fixed latency it is
cut into flop stations, whose ranks are set by section 7 of the
specification. The long buses are listed below.

==================  ======  ===============================  ================================  ============================
Bus                 Bits    From                             To                                Flop ranks
==================  ======  ===============================  ================================  ============================
CFR-to-DPD          264     cfr_dpd_in, north edge           cfr_dpd_out, south edge           u_through_north, _middle,
                                                                                               _south
RX input, 8         33      rx_in, south edge, under the     rx_in of u_branchN                u_rx_southN, u_rx_rowN
                            branch's own column
RX output, 8        33      rx_out of u_branchN              rx_out, north edge                u_rx_rowN, u_rx_northN
Broadcast           129     u_spine.u_bcast_launch           bcast_in of all eight partitions  launch register,
                                                                                               u_bcast_row0 to 3
TX reference        264     txref_in, west edge              u_spine.u_tx_input                TX input register
Register port       79      reg_*, west edge (reg_clk)       u_reg_frontend                    front end registers
Configuration       41 +    spine registers                  cfg_* of all eight partitions     spine and branch registers
                    8 x 34
Scan chains         41      scan_in, west edge               scan_out, west edge               every scan flop
Clock trunks        24      clkroot_spine                    partition clk pins, strip groups  none (BUFx12f repeaters)
==================  ======  ===============================  ================================  ============================

For the scan chains and the clock trunks the second column counts chains
and trunks. Row station u_bcast_rowR and partition row R serve branches 2R
and 2R + 1.
The configuration bus carries cfg_req and cfg_ack for each branch, and
cfg_we, cfg_addr and cfg_wdata (41 bits) shared by all, with 32 bits of
cfg_rdata from each branch, so 34 bits belong to each branch.

2 Stations
==========

All places in this section and the next were read from the final database
of the top, run record_1 (build/top_flow/results/asap7/pimc_top/base/
6_final.odb), with the partition of the same run in each of the eight
slots, by tests/latency/bus_stations.tcl at commit d9ff6b6 (``make
bus-stations``, which reads TOP_FINAL).

A station is the set of flops of one rank. Its centre is the mean of its
cells' centres and its extent the box around them, in um from the die's
lower left corner. The partitions' outlines are given in the Dharwad-PIMC
Integration Notes, section 2.

2.1 CFR-to-DPD and broadcast
----------------------------

The stations of the two spine buses are listed below.

================  ===================  =====  ==============  ===========================
Bus               Station              Flops  Centre x, y     Extent x, y
================  ===================  =====  ==============  ===========================
CFR-to-DPD        u_through_north      264    259.6, 409.1    214.9 to 304.0, 308.1 to 428.5
CFR-to-DPD        u_through_middle     264    260.6, 21.5     214.8 to 304.1, 1.9 to 113.1
CFR-to-DPD        u_through_south      264    260.8, 19.2     213.8 to 303.6, 1.6 to 110.2
Broadcast         launch register      129    282.2, 388.3    221.1 to 305.4, 346.7 to 417.1
Broadcast         u_bcast_row0         129    283.6, 406.2    216.5 to 305.5, 393.7 to 418.8
Broadcast         u_bcast_row1         129    283.8, 304.8    215.7 to 306.0, 290.5 to 317.5
Broadcast         u_bcast_row2         129    283.8, 199.8    215.4 to 306.1, 186.8 to 216.8
Broadcast         u_bcast_row3         129    283.9, 105.1    216.4 to 306.2, 86.1 to 141.2
================  ===================  =====  ==============  ===========================

The placer put the middle rank of the through bus in the south half of the
spine, beside the south rank. The hop from u_through_north to
u_through_middle therefore spans about 390 um in one cycle, and the two
others are short. The broadcast launch register sits in the north half,
beside u_bcast_row0.

2.2 RX
------

The RX stations of each branch are listed below (centre x, y and, for the
row stations, the y extent). The south and north stations are fixed in the
edge strips at their own pins. Each row station holds an input half
(branch_rx_in) and an output half (rx_out), which the placer put apart.

======  ==============  ==============================  ==============================  ==============
Branch  u_rx_southN     u_rx_rowN, input half           u_rx_rowN, output half          u_rx_northN
======  ==============  ==============================  ==============================  ==============
0       183.2, 1.4      211.7, 351.3 (305.6 to 381.8)   212.9, 390.7 (374.5 to 426.6)   183.3, 428.7
1       335.6, 1.5      306.8, 340.5 (269.7 to 382.6)   306.9, 384.0 (375.8 to 409.6)   334.6, 428.9
2       132.7, 1.4      216.3, 272.0 (262.4 to 277.8)   211.1, 401.6 (372.3 to 426.6)   132.7, 428.7
3       386.1, 1.5      307.0, 263.5 (132.6 to 278.9)   307.1, 394.6 (287.6 to 426.6)   385.0, 428.8
4       82.1, 1.4       211.1, 32.3 (1.6 to 171.4)      211.4, 202.2 (167.1 to 413.4)   82.1, 428.7
5       436.6, 1.5      306.9, 40.7 (1.6 to 169.0)      306.7, 190.0 (166.3 to 340.2)   435.6, 428.8
6       31.6, 1.6       65.6, 9.9 (1.4 to 69.4)         211.7, 114.3 (64.3 to 182.8)    31.7, 428.7
7       487.1, 1.7      467.1, 5.0 (1.4 to 55.4)        306.0, 84.3 (61.0 to 169.8)     486.1, 428.9
======  ==============  ==============================  ==============================  ==============

Every station holds 33 flops. The row stations stand in the channels
(x 208.2 to 214.2 um west of the spine and 304.2 to 310.2 um east of it)
or just inside the spine's edge, except the input halves of branches 6
and 7, which the placer spread along the south strip under their
partitions.

2.3 Port buses
--------------

The TX reference and the register port have no station between the pins
and the registers that capture them. Those registers, and the ends of the
configuration bus, are listed below.

==================  ===============================  =====  ==============  ===========================
Bus                 Registers                        Flops  Centre x, y     Extent x, y
==================  ===============================  =====  ==============  ===========================
TX reference        TX input register, capture       264    217.6, 324.6    211.5 to 240.7, 213.3 to 420.9
Register port       front end, capture               51     213.2, 254.7    211.8 to 215.4, 242.2 to 263.2
Register port       front end, launch of reg_ack,    33     215.9, 238.9    212.4 to 218.6, 230.6 to 249.5
                    reg_rdata
Configuration       spine, launch to partitions      49     231.2, 273.9    211.2 to 306.4, 94.5 to 393.1
Configuration       spine, capture from partitions   132    235.0, 258.7    210.5 to 307.4, 76.1 to 388.3
==================  ===============================  =====  ==============  ===========================

The scan chains have no stations of their own. Chains 0 to 31 run from
their pins straight to the partitions' scan pins, and chains 32 to 40
through the top's own flops.

2.4 Clock trunks
----------------

Each trunk is a chain of BUFx12f that starts at the input net of the root
buffer clkroot_spine (216.8, 215.3), as section 8.3 of the specification
describes. The repeaters of each trunk are listed below.

=====================  =========  ==============  ===========================
Trunk                  Repeaters  Centre x, y     Extent x, y
=====================  =========  ==============  ===========================
clktrunk_u_branch0     5          216.5, 280.0    215.1 to 217.4, 216.0 to 344.5
clktrunk_u_branch1     4          224.1, 300.6    216.2 to 245.8, 214.9 to 371.5
clktrunk_u_branch2     7          216.9, 239.9    215.6 to 218.3, 216.0 to 264.3
clktrunk_u_branch3     5          237.5, 252.0    216.2 to 279.1, 213.6 to 267.6
clktrunk_u_branch4     7          216.5, 191.0    215.1 to 217.2, 166.1 to 216.5
clktrunk_u_branch5     5          236.8, 178.6    216.2 to 278.9, 163.1 to 216.5
clktrunk_u_branch6     5          216.7, 150.6    216.1 to 217.2, 86.4 to 213.6
clktrunk_u_branch7     4          223.8, 130.8    216.2 to 245.7, 59.1 to 217.9
clktrunk_north_west_0  16         213.8, 335.0    184.7 to 217.2, 216.3 to 429.3
clktrunk_north_west_1  16         204.6, 348.6    138.9 to 217.2, 214.4 to 429.3
clktrunk_north_west_2  15         191.7, 358.5    93.6 to 217.4, 216.5 to 429.3
clktrunk_north_west_3  14         177.9, 364.8    53.7 to 217.3, 215.5 to 429.3
clktrunk_north_east_0  15         238.0, 355.6    216.2 to 327.4, 215.5 to 428.5
clktrunk_north_east_1  14         252.6, 363.6    216.1 to 371.8, 215.7 to 429.0
clktrunk_north_east_2  13         268.7, 369.3    216.2 to 415.5, 214.9 to 429.0
clktrunk_north_east_3  12         283.5, 373.4    216.2 to 453.0, 216.0 to 429.3
clktrunk_south_west_0  16         213.9, 96.0     185.2 to 218.3, 1.4 to 216.0
clktrunk_south_west_1  16         204.6, 82.0     138.9 to 217.2, 1.6 to 215.5
clktrunk_south_west_2  15         191.5, 72.1     93.1 to 217.2, 1.6 to 214.1
clktrunk_south_west_3  14         178.5, 66.2     55.0 to 217.2, 1.1 to 217.3
clktrunk_south_east_0  15         237.9, 74.8     216.2 to 326.9, 1.4 to 215.7
clktrunk_south_east_1  14         252.6, 67.3     216.2 to 371.6, 1.9 to 214.4
clktrunk_south_east_2  13         268.9, 61.7     216.2 to 416.0, 2.2 to 217.1
clktrunk_south_east_3  12         283.5, 57.2     215.1 to 452.9, 1.1 to 216.0
=====================  =========  ==============  ===========================

3 Layers and feedthroughs
=========================

The routed length of each bus on each layer is listed below, in um, from
the same run of bus_stations.tcl. A bus's nets are followed from its pins
and from the outputs of each station through buffers, inverters and hold
buffers to the next rank. Branches that lead only to a scan input or a
scan_out pin are left out of the functional buses. No bus uses M1, and
no net of any bus is unrouted.

==================  =====  ======  ======  ======  ======  ======  ======
Bus                 Nets   M2      M3      M4      M5      M6      M7
==================  =====  ======  ======  ======  ======  ======  ======
CFR-to-DPD          4593   3210    50240   1559    43700   2002    20002
RX input 0          424    1027    4194    692     5976    228     2537
RX input 1          432    931     4786    465     5620    246     2234
RX input 2          405    1383    2304    863     4697    1503    2238
RX input 3          407    1574    3458    509     4678    1173    1078
RX input 4          454    1848    3605    202     1648    2706    567
RX input 5          456    1054    4037    182     1373    3497    423
RX input 6          558    562     1856    220     260     6136    343
RX input 7          564    583     1832    403     185     5565    408
RX output 0         268    767     1228    199     205     321     444
RX output 1         251    668     1140    197     266     272     481
RX output 2         304    865     1377    367     240     1755    3594
RX output 3         298    761     1020    411     700     1641    3433
RX output 4         343    200     3069    226     1946    4417    3452
RX output 5         357    197     3620    153     2016    4326    2912
RX output 6         455    274     3531    228     3263    6231    5312
RX output 7         461    269     2706    224     4083    6000    5347
Broadcast           3363   12477   12693   28245   19738   14238   11420
TX reference        831    940     2044    1275    2826    54801   464
Register port       271    327     729     162     16      16418   412
Configuration       920    1241    17230   8234    7722    9381    18300
Scan, chains 0-31   305    172     1558    1233    1917    15526   6356
Scan, chains 32-40  98     127     1549    92      535     4147    721
Clock trunks        273    24      65      68      48      2984    4165
==================  =====  ======  ======  ======  ======  ======  ======

The partitions route only on M1 to M5, so a top wire over a partition is a
feedthrough on M6 or M7. The feedthroughs are listed below, in um of wire
over each partition's core. Wire in the 1.08 um band between a partition's
outline and its core, and the pin access stubs, are not counted.

==================  ================================================================
Bus                 Feedthrough (M6, M7)
==================  ================================================================
RX input 1          u_branch7: 10.5, 65.2
RX input 3          u_branch7: 204.2, 135.9
RX input 4          u_branch6: 62.6, 17.3
RX input 5          u_branch7: 265.7, 95.6
RX input 6          u_branch6: 90.3, 6.2
RX input 7          u_branch7: 566.4, 59.3
RX output 0         u_branch0: 121.3, 50.2
RX output 1         u_branch1: 68.5, 68.7
RX output 2         u_branch0: 146.4, 118.8
RX output 3         u_branch1: 252.2, 80.4
RX output 4         u_branch0: 578.0, 279.1
RX output 5         u_branch1: 1149.4, 353.4
RX output 6         u_branch0: 446.2, 62.8
RX output 7         u_branch1: 689.6, 266.8
TX reference        u_branch0: 33032.1, 304.6. u_branch2: 17809.0, 69.2
Register port       u_branch2: 15631.3, 375.3
Configuration       u_branch0: 0, 63.7
Scan, chains 0-31   u_branch4: 5804.1, 47.4. u_branch6: 6606.2, 63.4
Scan, chains 32-40  u_branch0: 103.3, 0. u_branch4: 1800.1, 0. u_branch6: 1800.1, 0
Clock trunks        u_branch0: 9.0, 0
==================  ================================================================

The CFR-to-DPD bus, the broadcast and RX inputs 0 and 2 have no
feedthrough. The west-edge ports (TX reference, register port and scan)
cross the west column on M6, as section 8.2 of the specification plans for
them. Every RX output reaches its north pin partly over the row-0
partition of its own column, and those of rows 2 and 3 cross it mostly on
M6. The other RX inputs cross the row-3 partition of their own column,
which for branches 6 and 7 is their own.

4 Latency
=========

A latency is counted as section 7 of the specification counts it, from
the edge that captures a word at the near end to the edge that captures it
at the far end. The testbench described in Latency measurement, section 1,
measured every figure below on the RTL (``make latency``, Icarus Verilog 13)
and on the final netlists of run record_1, with the partition of the same
run in all eight instances (``make latency-flat``, Verilator 5.046, zero
delay). Both runs were made as checks of run record_1, and each passed
and caught its fault trial.

The per-branch figures are listed below. Each holds for every sample of
the run (22 broadcast and 18 RX samples per branch), and each cell gives
the RTL figure and then the netlist figure.

======  ===============  ===============  =================  =================
Branch  RX input         RX output        RX, pin to pin     Broadcast
======  ===============  ===============  =================  =================
0       2, 2             3, 3             6, 6               3, 3
1       2, 2             3, 3             6, 6               3, 3
2       2, 2             3, 3             6, 6               3, 3
3       2, 2             3, 3             6, 6               3, 3
4       2, 2             3, 3             6, 6               3, 3
5       2, 2             3, 3             6, 6               3, 3
6       2, 2             3, 3             6, 6               3, 3
7       2, 2             3, 3             6, 6               3, 3
Bound                                     at most 7, equal   at most 4, equal
======  ===============  ===============  =================  =================

RX input runs from the capture at the rx_in pins to the capture in the
branch input register, and RX output from the load of the branch output
register to the capture at the rx_out pins. The branch itself takes the
remaining cycle. Broadcast runs from the launch register to the delay
SRAM's write edge.

The buses that do not depend on the branch are listed below.

==================  ==============  ==============  =========================================
Bus                 RTL             Netlist         Bound or note
==================  ==============  ==============  =========================================
CFR-to-DPD          3               3               exactly 3, every cycle of the run
TX reference        1               1               pins to the history SRAM's write edge
Tracker update      172             172             at most 256, from the capture of snapshot
                                                    sample 16 to the write of its last shadow
                                                    word
TRACKER_CYCLES      158             158             1 to 240 (specification, section 3.5)
Register port       not measured    not measured    request and acknowledge cross two
                                                    synchronizers, so the count depends on
                                                    the phase of the clocks
Configuration       not measured    not measured    handshake per branch, no fixed count
Scan chains         not measured    not measured    shift length per chain, checked by the
                                                    scan shift simulation
Clock trunks        none            none            insertion delay, checked by timing
==================  ==============  ==============  =========================================

5 Limits of these figures
=========================

- The netlist run is zero-delay, so it checks the flop ranks and not their
  timing. Whether each hop fits its cycle is shown by the flat timing
  across both levels.
- The stations and lengths are those of run record_1.
- Lengths are drawn wire only. Vias and the partitions' own wiring are not
  counted.
