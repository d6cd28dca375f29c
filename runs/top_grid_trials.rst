.. ---------------------------------------------------------------------------
.. top_grid_trials.rst  Top grid, SRAM straps and global-route trials
.. ---------------------------------------------------------------------------

=====================================================================
Top level: supply grid, SRAM straps and layer assignment, by trials
=====================================================================

Three misses of run top_eco pointed at the top's supply grid and at the
layers of the held crossing nets: 1,595 M6.W.2 markers, 3.34% of drop at
the register-file SRAMs u_proj_lo and u_proj_hi, and 1,302 pins over the
slew limit, the worst on held nets that ran 200 um on M2 along the row
gaps. These trials judged the fixes on the databases of trial run
top_next (the old partition views), before a new top run. Neither trial
script is part of the flow; both are in flow/trials.

1. M6.W.2
=========

The grid stacks vias from the M5 straps straight to the M8 straps. Each
stack leaves an M6 pad as large as the crossing: 0.12 um wide and as tall
as the M8 strap is wide, 1.6 um. The deck's M6.W.2 allows 640 nm. On the
floorplan database of trial run top_next, counted from the via
definitions after pdngen:

============================  ================  ============  ==========
Grid                          M6 pads (VDD)     over 640 nm   tallest
============================  ================  ============  ==========
1.6 um M8 straps (run         6,670             6,512         1.574 um
top_eco)
stacks capped at 6 rows       6,670             0             0.454 um
(add_pdn_connect -max_rows)
stacks capped at 8 rows       7,112             0             0.614 um
0.6 um M8 straps at 4 um      17,816            0             0.534 um
============================  ================  ============  ==========

2. Supply drop (trial run top_pdn)
==================================

flow/trials/top_grid_estimate.tcl rips up the grid of the placed top of
trial run top_next (3_place.odb), builds it again from a candidate script,
gives every instance TT power at an input activity of 0.1 and solves VDD
from the bump pins with analyze_power_grid. M8 and M9 get 0.05 and 0.4 ohm
a square, since the kit's LEF gives them none. It is an own estimate for
comparing grids, not sign-off, and its power is higher than sign-off's:
the database as placed read 8.85% at its worst cell against sign-off's
3.34% on the routed top.

A grid built again on the placed database reads worse everywhere than the
same grid as the floorplan built it (19.43% against 8.85% at the worst
cell, near (246, 133) um in the spine). The cause was not found, so the
candidates below are compared only with the rebuilt stock grid (t0).

=====  ==========================================  =========  =========  ==========  ==========
Grid   Change                                      worst      0.1%       u_proj_lo   u_proj_hi
=====  ==========================================  =========  =========  ==========  ==========
t0     stock grid, rebuilt                         0.5640 V   0.5790 V   0.6689 V    0.6768 V
t1     stacks capped at 8 rows                     0.5489 V   0.5635 V   0.6617 V    0.6687 V
t3     SRAM M5 straps every 1.08 um, stacks to M8  0.5644 V   0.5794 V   0.6794 V    0.6872 V
t2     t1 and t3                                   0.5491 V   0.5637 V   0.6782 V    0.6859 V
t4     t3, and M8 straps 0.6 um at 4 um            0.5774 V   0.5880 V   0.6797 V    0.6872 V
=====  ==========================================  =========  =========  ==========  ==========

Capping the stacks takes cuts out of the only path from M8 to M5 and costs
15 mV at the 0.1% worst cells. Narrower M8 straps at a shorter pitch keep
each net's share of M8 (0.6 in 4 um against 1.6 in 10 um), give 2.5 times
as many stacks and gained 9 mV there. The SRAMs' own straps took the drop
at u_proj_lo from 31 to 21 mV. The flow now has grid t4
(flow/scripts/top_pdn.tcl). Its effect on sign-off's ir check waits for
the next routed top.

3. Global routing (trial runs top_grt_a to top_grt_e)
=====================================================

flow/trials/top_grt_trial.tcl reads the tree database of trial run
top_next, optionally deletes the row-gap obstructions, rebuilds the grid,
and routes globally with the flow's layer settings, with no repair after.
It reports setup at SS and the guide length of the 429 held crossing nets
by layer. All five runs ended with no overflow.

=====  ====  ==========  =========  ========  ==========  ========  ========  ========
Run    Grid  Row gaps    Resist.    WNS       TNS         M6 held   M2 held   M4 held
=====  ====  ==========  =========  ========  ==========  ========  ========  ========
a      t2    open        yes        -11.1 ps  -75.4 ps    65.0 mm   17.9 mm   7.2 mm
b      t2    open        no         -43.6 ps  -1,036 ps   65.0 mm   18.4 mm   6.8 mm
c      t2    blocked     yes        -10.0 ps  -69.2 ps    72.2 mm   11.3 mm   6.6 mm
d      t4    blocked     yes        -14.0 ps  -123.3 ps   66.8 mm   12.8 mm   10.8 mm
e      t4    open        yes        -14.5 ps  -125.1 ps   46.5 mm   22.0 mm   22.3 mm
=====  ====  ==========  =========  ========  ==========  ========  ========  ========

- Resistance-aware layer assignment (runs a and b) cut the TNS from
  -1,036 ps to -75 ps. The flow now sets ENABLE_RESISTANCE_AWARE, and
  the incremental route after the repair at global routing passes it on.
- The row-gap blockage had sent held nets round the north strip on the old
  grid, at -388.3 ps (trial run top_next). On the new grid with
  resistance-aware assignment the slack stayed at -14.0 ps with the gaps
  blocked, against -14.5 ps open (runs d and e), and the held nets kept
  66.8 mm on M6 against 46.5 mm. Some still go round the north edge (next
  item). The blockage is back in flow/scripts/top_ports.tcl.
- Held nets with more than 60 um of guides below M6: 125 of 429 in run a,
  86 in run c, 143 in run d and 224 in run e. In run d the longest
  (txref_in[187] to [213], up to 324 um) climb the west strip on M3, run
  along the die's north edge at y = 422 to 425 um on M2 and M4, outside
  the blocked gaps, and come down on M5 beside the spine. The grid of run d
  blocks more of M6 than that of run c (pads over 30% of the height against
  12%), which trades against its lower drop. Those nets stay open.

4. Late trunks (trial run top_trial)
====================================

In trial run top_next the trunks of u_branch1 and u_branch7 stayed 72.4
and 83.0 ps after the free registers' mean through all rounds: 186 um of
trunk from the spine's root net took about 150 ps at SS (0.75 to 0.8 ps a
um, where 0.45 was modelled), and the free registers' tree below that net
is only about 76 ps longer than the partition's own insertion.

Run top_trial built the top again from synthesis to the tree on the old
partition views (``make top-cts`` in a work folder of its own, 8 threads,
cores 8 to 14) with the new grid and two changes to the tree step: the
trunk model at 0.75 ps a um, and, where a trunk's best build stayed late,
clock buffers at the root of the free registers' tree to delay it by that
much, with the trunks built again against it.

- With 0.75 ps a um the first round's worst trunk miss was 66.7 ps
  (93.1 ps with 0.45 in trial run top_next); after three rounds of
  rebuilding the latest trunk still stood 66.7 ps late.
- Four BUFx12 at the root delayed the free registers by 88.8 ps. After
  the rebuild the eight partitions' registers stood 3 to 26 ps before the
  free registers' mean, u_branch7 among them. But the free registers then
  spread from 621.5 to 750.1 ps (520.7 to 561.0 before), the gated
  registers' mean rose to 726.0 ps against 652.5 ps for the free ones,
  and strip-group registers (u_rx_row3) stood at 793.8 ps. Trunks and
  gates now hung on the registers' own tree nets. Hold repair after the
  tree was still at -62.7 ps (TNS -10.0 ns) after 13,140 iterations, where
  trial run top_next had ended at +19.9 ps, and the run was stopped there.

The root delay is therefore not in the flow. The model of 0.75 ps a um is.
The late trunks of u_branch1 and u_branch7 stay open.

5. The committed flow to global routing (run top_grid)
======================================================

``make top-grt TOP_CORES=8 TOP_CPUS=8-14`` then built the top from the
floorplan to global routing with everything above that is in the flow (the
new grid, the row-gap blockage, resistance-aware assignment, the trunk
model of 0.75 ps a um), on the partition views of run branch_eco, since
the rebuilt partition has none yet. Its synthesis was that of trial run
top_next, whose inputs had not changed.

- After the tree: setup -6.1 ps (TNS -8.9 ps), hold +23.4 ps, with 14,687
  hold buffers (6,506 in trial run top_next). The trunks of u_branch1 and
  u_branch7 still ended 47.7 and 67.3 ps late, u_branch7's registers at
  624.4 ps against the free registers' 558.7 ps.
- Global routing: no overflow (M6 at 7.6%, M2 at 33.3% of their derated
  capacity). Before the repair on global-route parasitics, setup -24.0 ps
  (TNS -334.5 ps) and 1,224 pins over the slew limit; after it, setup
  -24.0 ps (TNS -326.0 ps), hold -16.0 ps and 208 pins over the limit
  (251 in trial run top_next). 113 of the 208 are inputs of held-net
  crossing buffers (up to 708 ps), which the repair may not touch, and 71
  are outputs in the broadcast row stations (up to 344 ps).

This database is on the old views. The top has to be built again once the
partition has new views.
