# ---------------------------------------------------------------------------
# top.mk  Top-level flow of pimc_top from synthesis to GDS
# ---------------------------------------------------------------------------

TOP_REPO     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_CONFIG   := $(TOP_REPO)/flow/pimc_top/config.mk
TOP_SCRIPTS  := $(TOP_REPO)/flow/scripts
TOP_WORK     ?= $(TOP_REPO)/build/top_flow
TOP_SDC      ?= $(TOP_REPO)/constraints/pimc_top.flow.sdc
TOP_CORES    ?= 4
TOP_CPUS     ?= 8-11
FLOW_HOME    ?= /opt/orfs/flow

# Partition outline, and its views: "standin" until the routed abstract exists
PARTITION_WIDTH       ?= 202.176
PARTITION_HEIGHT      ?= 102.06
PARTITION_STRAP_PITCH ?= 6.912
PARTITION_VIEWS       ?= routed

# Clock insertion delay inside the partition (ps), midway between its early
# and late clock tree path arcs at SS as the routed views give it, or as the
# stand-in plans it
ifeq ($(PARTITION_VIEWS),standin)
PARTITION_LEF         ?= $(TOP_WORK)/standin/pimc_branch_standin.lef
PARTITION_SLOW_LIB    ?= $(TOP_WORK)/standin/pimc_branch_standin.lib
PARTITION_FAST_LIB    ?= $(TOP_WORK)/standin/pimc_branch_standin.lib
PARTITION_GDS         ?=
PARTITION_FILES        =
PARTITION_INSERTION   ?= 200
else
PARTITION_LEF         ?= $(TOP_REPO)/build/flow/pimc_branch/pimc_branch.lef
PARTITION_SLOW_LIB    ?= $(TOP_REPO)/build/flow/pimc_branch/pimc_branch_slow.lib
PARTITION_FAST_LIB    ?= $(TOP_REPO)/build/flow/pimc_branch/pimc_branch_fast.lib
PARTITION_GDS         ?= $(TOP_REPO)/build/flow/results/asap7/pimc_branch/eco/6_final.gds
PARTITION_FILES        = $(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB)
PARTITION_INSERTION   ?= $(shell awk '/timing_type : (min|max)_clock_tree_path/ { arc = 1 } \
                           arc && /cell_rise/ { getline; gsub(/[^0-9.]/, ""); sum += $$0; count++; arc = 0 } \
                           END { if (count) printf "%.0f", sum / count }' $(PARTITION_SLOW_LIB))
endif

# DFFHQx4 has no scan twin, RVT only models the port drivers, and SLVT is
# left to repair, so synthesis gets the longer list
TOP_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
TOP_DONT_USE_SYNTH := $(TOP_DONT_USE) *_ASAP7_75t_SL
# From the tree on, the hold delay cells HB1xp67 to HB4xp67 are free for
# hold repair: with BUFx2 alone (12 ps at FF) the repair after the tree left
# 7,800 scan and interface endpoints up to 77 ps short after 8,000 buffers
TOP_DONT_USE_HOLD  := *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
                      AOI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* OAI31xp67_ASAP7* \
                      SDF* ICG* DFFHQx4* *_ASAP7_75t_R

TOP_ORFS = nice -n 5 taskset -c $(TOP_CPUS) $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
           NUM_CORES=$(TOP_CORES) TOP_SDC=$(TOP_SDC) \
           PARTITION_WIDTH=$(PARTITION_WIDTH) PARTITION_HEIGHT=$(PARTITION_HEIGHT) \
           PARTITION_LEF=$(PARTITION_LEF) PARTITION_SLOW_LIB=$(PARTITION_SLOW_LIB) \
           PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) PARTITION_GDS=$(PARTITION_GDS) \
           PARTITION_INSERTION=$(PARTITION_INSERTION)

TOP_STAGES := synth floorplan place cts grt route eco final

.PHONY: top-check top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-clean

top-synth:     $(TOP_WORK)/synth.done
top-floorplan: $(TOP_WORK)/floorplan.done
top-place:     $(TOP_WORK)/place.done
top-check:     $(TOP_WORK)/check.done
top-cts:       $(TOP_WORK)/cts.done
top-grt:       $(TOP_WORK)/grt.done
top-route:     $(TOP_WORK)/route.done
top-eco:       $(TOP_WORK)/eco.done
top-final:     $(TOP_WORK)/final.done

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage's hash file is rewritten only when the hash changes, so its
# timestamp moves only with the content of the stage's inputs.
top_section = awk '/^\# (Common|Synthesis|Floorplan|Placement|Clock tree|Routing|Detailed routing|Finishing)$$/ { s = $$2 } \
                   s ~ /^($(1))$$/' $(TOP_CONFIG)

define top_hash
	@mkdir -p $(TOP_WORK)
	@( $(2) ) | sha256sum > $(1).new
	@cmp -s $(1).new $(1) || mv $(1).new $(1)
	@rm -f $(1).new
endef

TOP_RTL := $(sort $(wildcard $(TOP_REPO)/rtl/*.sv $(TOP_REPO)/macros/*.sv)) \
           $(TOP_REPO)/flow/rtl/pimc_clock_gate_asap7.v

# TOP_HOLD_SYNTH=1 keeps the synthesized netlist while the RTL is being
# edited, so that the later stages can run on it
ifeq ($(TOP_HOLD_SYNTH),1)
$(TOP_WORK)/yosys.hash: ;
else
$(TOP_WORK)/yosys.hash: FORCE
	$(call top_hash,$@,cat $(TOP_RTL) $(TOP_REPO)/constraints/pimc_top.func.sdc $(TOP_REPO)/constraints/pimc_top.flow.sdc $(TOP_SCRIPTS)/top_synth.tcl; \
	  $(call top_section,Common|Synthesis); echo '$(TOP_SDC) $(TOP_DONT_USE_SYNTH)')
endif

# The partition is a black box to Yosys, so new views only rebuild the
# database from the netlist. With routed views, the partition is built
# first, so that a parallel make never reads views that are being rebuilt.
ifneq ($(PARTITION_VIEWS),standin)
TOP_PARTITION_BUILT = $(if $(BRANCH_STAGE),$(BRANCH_STAGE)/views.done)
endif

$(TOP_WORK)/synth.hash: $(TOP_WORK)/yosys.hash FORCE | $(TOP_PARTITION_BUILT)
	$(call top_hash,$@,cat $< $(TOP_SCRIPTS)/top_partition_stub.tcl $(PARTITION_FILES); \
	  echo '$(PARTITION_VIEWS) $(PARTITION_WIDTH) $(PARTITION_HEIGHT) $(PARTITION_STRAP_PITCH) \
	  $(PARTITION_INSERTION) $(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB)')

$(TOP_WORK)/floorplan.hash: $(TOP_WORK)/synth.hash FORCE
	$(call top_hash,$@,cat $< $(TOP_SCRIPTS)/top_pins.tcl $(TOP_SCRIPTS)/top_macro.tcl \
	  $(TOP_SCRIPTS)/top_pdn.tcl $(TOP_SCRIPTS)/top_check.tcl \
	  $(TOP_SCRIPTS)/top_floorplan.tcl $(TOP_SCRIPTS)/top_bumps.tcl $(TOP_SCRIPTS)/scan_swap.tcl \
	  $(TOP_SCRIPTS)/top_fastroute.tcl; \
	  $(call top_section,Floorplan))

$(TOP_WORK)/place.hash: $(TOP_WORK)/floorplan.hash FORCE
	$(call top_hash,$@,cat $< $(TOP_SCRIPTS)/top_place.tcl $(TOP_SCRIPTS)/top_check.tcl \
	  $(TOP_SCRIPTS)/top_stations.tcl $(TOP_SCRIPTS)/top_ports.tcl $(TOP_SCRIPTS)/top_release.tcl \
	  $(TOP_SCRIPTS)/top_crossing.tcl \
	  $(TOP_SCRIPTS)/top_off_macros.tcl $(TOP_SCRIPTS)/scan_stitch.tcl; \
	  $(call top_section,Placement))

$(TOP_WORK)/cts.hash: $(TOP_WORK)/place.hash FORCE
	$(call top_hash,$@,cat $< $(TOP_SCRIPTS)/top_cts_pre.tcl $(TOP_SCRIPTS)/top_cts_post.tcl $(TOP_SCRIPTS)/top_macro_nets.tcl \
	  $(TOP_SCRIPTS)/top_off_macros.tcl; \
	  $(call top_section,Clock); echo '$(PARTITION_INSERTION) $(TOP_DONT_USE_HOLD)')

$(TOP_WORK)/grt.hash: $(TOP_WORK)/cts.hash FORCE
	$(call top_hash,$@,cat $< $(TOP_SCRIPTS)/top_grt_post.tcl; $(call top_section,Routing))

$(TOP_WORK)/route.hash: $(TOP_WORK)/grt.hash FORCE
	$(call top_hash,$@,cat $<; $(call top_section,Detailed))

$(TOP_WORK)/eco.hash: $(TOP_WORK)/route.hash FORCE
	$(call top_hash,$@,cat $< $(TOP_SCRIPTS)/top_route_eco.tcl $(TOP_SCRIPTS)/top_eco_route.tcl $(TOP_SCRIPTS)/top_eco_droute.tcl; \
	  echo '$(TOP_ECO_ROUTE) $(TOP_ECO_DELAY_CELL) $(TOP_ECO_ROUTE_END_ITERATION) $(TOP_ECO_DRV_MARGIN)')

$(TOP_WORK)/final.hash: $(TOP_WORK)/eco.hash FORCE
	$(call top_hash,$@,cat $< $(TOP_SCRIPTS)/top_final.tcl $(wildcard $(PARTITION_GDS)); \
	  $(call top_section,Finishing); echo '$(PARTITION_GDS)')

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

ifeq ($(PARTITION_VIEWS),standin)
TOP_STANDIN = tclsh $(TOP_SCRIPTS)/top_partition_stub.tcl $(TOP_REPO)/rtl/pimc_branch.sv $(TOP_WORK)/standin \
                $(PARTITION_WIDTH) $(PARTITION_HEIGHT) $(PARTITION_STRAP_PITCH) $(PARTITION_INSERTION)
else
TOP_STANDIN = true
endif

$(TOP_WORK)/yosys.done: $(TOP_WORK)/yosys.hash
	$(TOP_STANDIN)
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_SYNTH)" clean_synth
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys
	touch $@

$(TOP_WORK)/synth.done: $(TOP_WORK)/synth.hash $(TOP_WORK)/yosys.done
	$(TOP_STANDIN)
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_SYNTH)" do-1_synth
	touch $@

$(TOP_WORK)/floorplan.done: $(TOP_WORK)/floorplan.hash $(TOP_WORK)/synth.done
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" clean_floorplan
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-floorplan
	touch $@

$(TOP_WORK)/place.done: $(TOP_WORK)/place.hash $(TOP_WORK)/floorplan.done
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" clean_place
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-place
	touch $@

# The placed top against the floorplan and scan targets: port sides,
# partition rows and orientations, plain channels, chains
$(TOP_WORK)/check.done: $(TOP_WORK)/place.done $(TOP_REPO)/scripts/check_floorplan.tcl
	CHECK_LEVEL=pimc_top CHECK_ODB=$(TOP_WORK)/results/asap7/pimc_top/base/3_place.odb CHECK_CONFIG=$(TOP_CONFIG) \
	  taskset -c $(TOP_CPUS) openroad -no_init -exit -threads 1 $(TOP_REPO)/scripts/check_floorplan.tcl
	touch $@

$(TOP_WORK)/cts.done: $(TOP_WORK)/cts.hash $(TOP_WORK)/place.done | $(TOP_WORK)/check.done
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_HOLD)" clean_cts
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_HOLD)" do-cts
	touch $@

$(TOP_WORK)/grt.done: $(TOP_WORK)/grt.hash $(TOP_WORK)/cts.done
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_HOLD)" clean_route
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_HOLD)" do-5_1_grt
	touch $@

$(TOP_WORK)/route.done: $(TOP_WORK)/route.hash $(TOP_WORK)/grt.done
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_HOLD)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Scripted stage on the routed database: threshold-voltage swaps for setup
# and hold on extracted parasitics (top_route_eco.tcl), then slew and
# capacitance repaired on the same extraction with TOP_ECO_DRV_MARGIN
# percent in hand, a delay cell at each hold endpoint that the swaps left
# below zero, and the nets of new and resized cells and of the detailed
# route's last markers given an incremental global route (top_eco_route.tcl)
# and a detailed route in a session of its own (top_eco_droute.tcl). It reads
# 5_3_fillcell.odb and writes 5_route.odb, so it can run again on its own.
# TOP_ECO_ROUTE = 0 keeps only the swaps, which change no footprint and need
# no routing: 5_route.odb is then the swapped routed database. With 1 the
# repair and the ECO route follow. At the top the ECO's detailed route
# works over the whole die, as the route stage does (about five hours and
# up to 44 GB here), so the default is 0 and the misses that only new
# cells mend stay as pending rows (README, sign-off status).
TOP_ECO_ROUTE               ?= 0
TOP_ECO_DELAY_CELL          ?= HB1xp67_ASAP7_75t_L
TOP_ECO_ROUTE_END_ITERATION ?= 10
TOP_ECO_DRV_MARGIN          ?= 10

$(TOP_WORK)/eco.done: $(TOP_WORK)/eco.hash $(TOP_WORK)/route.done
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_HOLD)" \
	  run RUN_SCRIPT=$(TOP_SCRIPTS)/top_route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco
	grep -q '^ECO done' $(TOP_WORK)/logs/asap7/pimc_top/base/5_4_route_eco.log
ifeq ($(TOP_ECO_ROUTE),1)
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_HOLD)" TOP_ECO_DELAY_CELL=$(TOP_ECO_DELAY_CELL) \
	  TOP_ECO_ROUTE_END_ITERATION=$(TOP_ECO_ROUTE_END_ITERATION) TOP_ECO_DRV_MARGIN=$(TOP_ECO_DRV_MARGIN) \
	  run RUN_SCRIPT=$(TOP_SCRIPTS)/top_eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_edit
	grep -q '^ECO edit done' $(TOP_WORK)/logs/asap7/pimc_top/base/5_5_eco_edit.log
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_HOLD)" TOP_ECO_ROUTE_END_ITERATION=$(TOP_ECO_ROUTE_END_ITERATION) \
	  run RUN_SCRIPT=$(TOP_SCRIPTS)/top_eco_droute.tcl RUN_LOG_NAME_STEM=5_5_eco_route
	grep -q '^ECO route done' $(TOP_WORK)/logs/asap7/pimc_top/base/5_5_eco_route.log
	cp $(TOP_WORK)/results/asap7/pimc_top/base/5_5_eco_route.odb $(TOP_WORK)/results/asap7/pimc_top/base/5_route.odb
else ifneq ($(TOP_ECO_ROUTE),0)
	@echo "TOP_ECO_ROUTE must be 0 or 1, not '$(TOP_ECO_ROUTE)'"; exit 1
endif
	touch $@

$(TOP_WORK)/final.done: $(TOP_WORK)/final.hash $(TOP_WORK)/eco.done
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_HOLD)" do-finish
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE_HOLD)" do-gds
	touch $@

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports \
	  $(TOP_WORK)/objects $(TOP_WORK)/*.hash $(TOP_WORK)/*.done
