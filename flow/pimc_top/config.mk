# ---------------------------------------------------------------------------
# config.mk  ORFS settings of the top level pimc_top
# ---------------------------------------------------------------------------

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS := $(TOP_ROOT)/flow/scripts

export PLATFORM        = asap7
export DESIGN_NAME     = pimc_top
export DESIGN_NICKNAME = pimc_top

# ---------------------------------------------------------------------------
# Common
# ---------------------------------------------------------------------------

export TOP_SDC        ?= $(TOP_ROOT)/constraints/pimc_top.func.sdc
export SDC_FILE        = $(TOP_SDC)

# RVT is loaded only for the port driver model and is dont_use
export ASAP7_USE_VT    = LVT SLVT RVT
export CORNER          = WC
export CORNERS         = slow fast

# Partition size and views come from flow/top.mk
ifeq ($(PARTITION_LEF),)
$(error PARTITION_LEF is unset, run the top through flow/top.mk)
endif
export PARTITION_WIDTH PARTITION_HEIGHT

# Hooks that read the constraints again do it from the repository
export PIMC_ROOT       = $(TOP_ROOT)
export PIMC_FLOW_SDC   = $(TOP_SDC)

TOP_SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
TOP_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS = $(TOP_SRAM_LEFS) $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(TOP_SRAM_LIBS) $(PARTITION_SLOW_LIB)

# SRAMs have a typical view only, used at both corners
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS) $(PARTITION_FAST_LIB)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The partition is read as its Liberty cell, so its own RTL stays out.
# The clock gate wrapper is the ICG cell itself.
export VERILOG_FILES = $(filter-out %/pimc_branch.sv %/pimc_clock_gate.sv, \
                         $(sort $(wildcard $(TOP_ROOT)/rtl/*.sv $(TOP_ROOT)/macros/*.sv))) \
                       $(TOP_ROOT)/flow/rtl/pimc_clock_gate_asap7.v

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = pimc_branch
export SYNTH_CANONICALIZE_TCL = $(TOP_SCRIPTS)/top_synth.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 1017

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Spine width from the cells beside the history and projection macros
# (doc/spec.rst 8.2). At 72 um the cells after the tree's repair filled
# 10 um bins to 97% beside u_history, and the detailed route did not
# converge on M2 and M3 pin access (runs/top_routed_views.rst); 90 um holds
# the spine at about 45%. The east strip keeps the east column inside the core.
# The spine's logic thins out in the south row, where its cells stopped
# 3.8 um short of the spine's edge and left 11.8 um of plain channel beside
# u_branch7 with 8 um channels (run top_guides). The channels are 6 um, which
# still hold the row stations in the middle half of each partition row.
export TOP_WEST_STRIP  ?= 6
export TOP_EAST_STRIP  ?= 2
export TOP_EDGE_STRIP  ?= 8
export TOP_CHANNEL     ?= 6
export TOP_ROW_GAP     ?= 2
export TOP_SPINE_WIDTH ?= 90
export TOP_MACRO_HALO  ?= 2

# Die rounded up to whole placement sites (0.054 x 0.27 um)
TOP_DIE_WIDTH  = $(shell awk 'BEGIN { \
                   w = $(TOP_WEST_STRIP) + 2 * ($(PARTITION_WIDTH) + $(TOP_CHANNEL)) + $(TOP_SPINE_WIDTH) + $(TOP_EAST_STRIP); \
                   printf "%.3f", int(w / 0.054 + 0.999) * 0.054 }')
TOP_DIE_HEIGHT = $(shell awk 'BEGIN { \
                   h = 2 * $(TOP_EDGE_STRIP) + 4 * $(PARTITION_HEIGHT) + 3 * $(TOP_ROW_GAP); \
                   printf "%.3f", int(h / 0.27 + 0.999) * 0.27 }')

# The core stands four rows in from the die, or the rails on its edge get
# no vias to the M5 straps
TOP_CORE_MARGIN = 1.08

export DIE_AREA  = 0 0 $(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT)
export CORE_AREA = $(TOP_CORE_MARGIN) $(TOP_CORE_MARGIN) $(shell awk 'BEGIN { \
                     printf "%.3f %.3f", $(TOP_DIE_WIDTH) - $(TOP_CORE_MARGIN), $(TOP_DIE_HEIGHT) - $(TOP_CORE_MARGIN) }')

# Repair without wires ran for minutes at this size, so the floorplan only
# removes the synthesis buffers and placement repairs
export REMOVE_ABC_BUFFERS   = 1

export FOOTPRINT_TCL        = $(TOP_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL   = $(TOP_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_SCRIPTS)/top_macro.tcl
export PDN_TCL              = $(TOP_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL         = $(TOP_SCRIPTS)/top_bumps.tcl

export MACRO_PLACE_HALO     = $(TOP_MACRO_HALO) $(TOP_MACRO_HALO)
export MACRO_ROWS_HALO_X    = $(TOP_MACRO_HALO)
export MACRO_ROWS_HALO_Y    = $(TOP_MACRO_HALO)

# Signals start on M2: M1 carries the rails and the cell pins, and M1 routing
# crowded pin access in the first detailed route
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# Routing resources, which the floorplan stores for the placer's routability
# passes and for global routing: M6 and M7 keep more of their tracks over
# the partitions
export FASTROUTE_TCL        = $(TOP_SCRIPTS)/top_fastroute.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# At 0.70 the placer packed spine bins to 80%, and the tree's repair to 97%.
# One site of padding each side of every cell leaves room for the M2 pin
# access that the detailed route missed there (runs/top_routed_views.rst).
export PLACE_DENSITY        ?= 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export SCAN_CHAINS           = clk 32 8 reg_clk 40 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/top_stations.tcl
# Width of the spine closed to global placement beside the south partition
# row. At 50 um the west channel there still measured 10.27 um after
# placement; at 66 um every channel measured 3.8 to 5.9 um (run top_margins).
export TOP_SPINE_SOUTH_CORE  = 66
# Ports are buffered in the hook before global placement, where the
# west-edge crossings are fixed (top_ports.tcl, top_crossing.tcl)
export DONT_BUFFER_PORTS     = 1
export PRE_GLOBAL_PLACE_TCL  = $(TOP_SCRIPTS)/top_ports.tcl
export TOP_CROSSING_BUFFER   = BUFx12f_ASAP7_75t_L
export PRE_RESIZE_TCL        = $(TOP_SCRIPTS)/top_release.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/top_place.tcl

export PRE_DETAIL_PLACE_TCL  = $(TOP_SCRIPTS)/top_off_macros.tcl

# Global placement is routability-driven only, and setup repair waits for
# the built tree. Hold is repaired with 25 ps in hand: the strip groups'
# trunks scale less from SS to FF than the spine's tree, and with 10 ps the
# extracted top missed hold at FF by up to 26.6 ps at the RX inputs (run
# top_eco)
export GPL_TIMING_DRIVEN     = 0
export HOLD_SLACK_MARGIN     = 25
export TNS_END_PERCENT       = 10
export SKIP_LAST_GASP        = 1
# Removing a crossing buffer would join its pins to the held net between
# the west strip and the channel (top_crossing.tcl)
export SKIP_BUFFER_REMOVAL   = 1

# At 100,000 cells each stage's metrics report takes minutes, and the
# hooks report the slack themselves
export SKIP_REPORT_METRICS   = 1

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The SRAM and partition clock pins come off before the tree. After it,
# each clock gate and SRAM clock pin moves to the tree net whose arrival
# puts its registers at the free registers' mean, and each partition and
# strip group gets a trunk from the tree to the same end (top_cts_post.tcl).
export PRE_CTS_TCL            = $(TOP_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL           = $(TOP_SCRIPTS)/top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PARTITION_INSERTION

# A BUFx12 driving a partition's clk pin, at SS (ps)
export TOP_CLOCK_BUFFER_DELAY = 25
# Trunks start at the root buffer's input net. The model for a trunk's
# first build is TOP_TRUNK_DELAY a buffer stage plus TOP_TRUNK_PS_PER_UM of
# wire; its repeaters stand nearest TOP_TRUNK_SPACING um apart, or closer
# where the target asks for more stages. The trunks to u_branch7 showed
# 0.75 to 0.8 ps a um at SS with BUFx12 every 60 um (trial run top_next).
# BUFx12f repeaters (TOP_TRUNK_BUFFER) took the trunk to u_branch7 from
# 195.9 to 165.7 ps for 186 um (placement parasitics on the tree database
# of run top_pins_grt).
export TOP_TRUNK_BUFFER       = BUFx12f_ASAP7_75t_L
export TOP_TRUNK_DELAY        = 20
export TOP_TRUNK_SPACING      = 60
export TOP_TRUNK_PS_PER_UM    = 0.75
# A trunk whose registers miss the free registers' mean by more than this
# (ps) is built again with its repeater count moved by the miss, at most
# TOP_TRUNK_ROUNDS times
export TOP_TRUNK_TOLERANCE    = 10
export TOP_TRUNK_ROUNDS       = 6
# Registers in the strips more than this many um outside the spine hang
# behind group buffers, one for every TOP_GROUP_SPAN um of strip, each fed
# by a trunk from the tree (top_cts_pre.tcl, top_cts_post.tcl)
# The tree builder leaves alone a net whose buffer is on its own list
# (CTS-0105), so the group buffers and the root buffer at the spine are of
# another master
export TOP_GROUP_REACH        = 20
export TOP_GROUP_SPAN         = 50
export TOP_GROUP_BUFFER       = BUFx16f_ASAP7_75t_L
# Clock gates after the tree
export TOP_STRONG_GATE        = ICGx4_ASAP7_75t_L
# Gate and SRAM clock pins that choose the same tree net go in groups of
# at most TOP_HANG_GROUP_MAX along x; a group of TOP_HANG_GROUP or more
# hangs behind a BUFx12 of its own (top_cts_post.tcl)
export TOP_HANG_GROUP         = 3
export TOP_HANG_GROUP_MAX     = 10
# Macro input nets: a chain of this many buffers or more is replaced by
# one buffer for every 8 macro pins, 3 um off the macro's pin edge
export TOP_MACRO_CHAIN        = 4
export TOP_MACRO_CLUSTER      = 8
export TOP_MACRO_BUFFER       = BUFx4f_ASAP7_75t_L
export TOP_MACRO_BUFFER_OFFSET = 3
export TOP_REPAIR_ITERATIONS  = 100

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Repair at global route has no iteration bound in the flow, and the same
# repair after the tree stalled on the multiplier paths for hundreds of
# iterations, so it is off, and top_grt_post.tcl repairs with the bound of
# the tree's repair (TOP_REPAIR_ITERATIONS)
export SKIP_INCREMENTAL_REPAIR = 1
# Layer assignment by wire resistance. With the same tree database, global
# routing gave -11.1 ps of setup (TNS -75.4 ps) with it and -43.6 ps (TNS
# -1,036 ps) without, before repair (trial runs top_grt_a and top_grt_b)
export ENABLE_RESISTANCE_AWARE = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_SCRIPTS)/top_grt_post.tcl
export TOP_GRT_SLEW_MARGIN     = 30
export TOP_MAX_WIRE_LENGTH     = 120

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

# The initial route of the top and the next two iterations rip up the whole
# die (65, 75 and 37 minutes on 8 threads at up to 40 GB, run top_route).
# Iterations 3 and 4 repair only around markers and took 24 and 11 minutes
# in run top_trunks, which still left 41 markers, 7 of them M6 shorts. The
# route therefore ends after iteration 8. Each antenna repair after the route would
# run the router again, so antennas are repaired at global routing only and
# checked after the route (no violation in run top_route).
export DETAILED_ROUTE_END_ITERATION = 8
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------

# M8 and M9 carry the mesh and have no resistance in the platform
export PRE_FINAL_REPORT_TCL   = $(TOP_SCRIPTS)/top_final.tcl

# The register files ship no layout; the stand-in partition has none either
ifeq ($(PARTITION_GDS),)
export GDS_ALLOW_EMPTY        = fake.*|pimc_branch
else
export GDS_ALLOW_EMPTY        = fake.*
export ADDITIONAL_GDS         = $(PARTITION_GDS)
endif
