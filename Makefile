# ---------------------------------------------------------------------------
# Makefile  Dharwad-PIMC build, test and sign-off
# ---------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
TAPS    ?= 3
JOBS    ?= 4

.PHONY: help test model-test cases function-branch function-top fourstate latency exceptions signoff

help:
	@echo "make test        CI checks: model, function, flow through placement, early sign-off, floorplan"
	@echo "make cases       regenerate tests/cases from the reference model (TAPS=$(TAPS))"
	@echo "make fourstate   reset from unknown state under Icarus, with its fault trials"
	@echo "make latency     broadcast, RX and through-bus latency under Icarus, with its fault trial"
	@echo "make latency-flat  the latency bounds on both levels' final netlists (Verilator), with its fault trial"
	@echo "make exceptions  proof of the shift mode's removal exception (Yosys), with its fault trial"
	@echo "make reg-reset   register accesses cut by reg_rst_n, under Icarus"
	@echo "make signoff     both levels to GDS, then signoff and the project's own checks"
	@echo "make handoff     hand-off views of both levels in build/handoff, checked against their list"
	@echo "make io-budget   partition pin timing at the top against its budget (doc/io_budget.rst)"

# ---------------------------------------------------------------------------
# Reference model and test cases
# ---------------------------------------------------------------------------

model-test:
	$(PYTHON) -m model.test_model

cases:
	$(PYTHON) tests/gen_cases.py --taps $(TAPS)

# ---------------------------------------------------------------------------
# Function: lock, design, bench and mutants at both levels
# ---------------------------------------------------------------------------

function-branch:
	signoff run signoff/pimc_branch.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function-branch

function-top:
	signoff run signoff/pimc_top.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function-top

# ---------------------------------------------------------------------------
# Four-state reset and latency simulation (Icarus)
# ---------------------------------------------------------------------------

fourstate:
	tests/fourstate/run.sh

latency:
	tests/latency/run.sh

# ---------------------------------------------------------------------------
# Proofs of timing exceptions
# ---------------------------------------------------------------------------

exceptions:
	tests/exceptions/run.sh

# A register access cut by reg_rst_n, under Icarus with internal probes; the
# bench's run reset_cut covers the same case at the pins
.PHONY: reg-reset
reg-reset:
	tests/reg_reset/run.sh

# ---------------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------------

include flow/flow.mk
include flow/top.mk
include flow/handoff.mk
include tests/latency/flat.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# The partition goes through global placement only, where scan is stitched,
# and the top through synthesis; the early sign-off judges both.
BRANCH_GP_ODB  = $(BRANCH_RESULTS)/3_3_place_gp.odb
TOP_SYNTH_V    = $(TOP_WORK)/results/asap7/pimc_top/base/1_2_yosys.v

.PHONY: ci-branch-place early-branch early-top floorplan-check layout-ci

ci-branch-place: $(BRANCH_STAGE)/global_place.done

$(BRANCH_STAGE)/global_place.done: $(BRANCH_STAGE)/floorplan.done
	$(BRANCH_ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_1_place_gp_skip_io
	$(BRANCH_ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_2_place_iop
	$(BRANCH_ORFS) DONT_USE_CELLS="$(DONT_USE)" do-3_3_place_gp
	touch $@

early-branch: ci-branch-place
	signoff run signoff/pimc_branch.toml -j 4 --early $(BRANCH_GP_ODB) --out build/signoff/early-branch

# CI has no routed partition, so the top is synthesized and judged with the
# stand-in of the partition's outline. The stand-in's Liberty has no arcs,
# so no Liberty is given and the partition's paths are not judged.
early-top:
	$(MAKE) top-synth PARTITION_VIEWS=standin
	signoff run signoff/pimc_top.toml -j 4 --early $(TOP_SYNTH_V) --out build/signoff/early-top \
	  -D branch_lef=$(TOP_WORK)/standin/pimc_branch_standin.lef -D branch_gds= \
	  -D branch_slow= -D branch_typ= -D branch_fast=

# Global placement leaves a few cells inside the SRAM keep-out until they
# are legalized, so the keep-out is judged on the floorplan database and
# the chains, which are stitched after global placement, on the placed one
BRANCH_FP_ODB  = $(BRANCH_RESULTS)/2_floorplan.odb

floorplan-check: ci-branch-place
	CHECK_LEVEL=pimc_branch CHECK_ODB=$(BRANCH_FP_ODB) CHECK_CONFIG=$(BRANCH_CONFIG) \
	  openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl
	CHECK_LEVEL=pimc_branch CHECK_ODB=$(BRANCH_GP_ODB) CHECK_CONFIG=$(BRANCH_CONFIG) CHECK_STAGE=global_place \
	  openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl
	tests/floorplan/run.sh $(BRANCH_FP_ODB) $(BRANCH_GP_ODB)

layout-ci:
	$(MAKE) ci-branch-place
	$(MAKE) early-branch floorplan-check

# The four long targets start first, and the short RTL checks run beside
# them rather than ahead of them
test:
	$(MAKE) -j 6 --output-sync=target function-branch function-top layout-ci early-top \
	  model-test fourstate latency exceptions

# ---------------------------------------------------------------------------
# Own sign-off checks on the final databases
# ---------------------------------------------------------------------------

# Not part of make test: they need both levels routed and extracted
OWN_CPUS       ?= 14
OWN_WORK       ?= build/own
NLDM_DIR        = $(FLOW_HOME)/platforms/asap7/lib/NLDM
BRANCH_FINAL    = $(BRANCH_FINAL_RESULTS)/6_final
TOP_FINAL       = $(TOP_WORK)/results/asap7/pimc_top/base/6_final
TOP_MACRO_LIBS  = $(NLDM_DIR)/fakeram7_256x256.lib $(NLDM_DIR)/fakeregfile_64x64.lib
BRANCH_SRAM_LIB = $(NLDM_DIR)/fakeram_256x128.lib
PARTITIONS      = u_branch0 u_branch1 u_branch2 u_branch3 u_branch4 u_branch5 u_branch6 u_branch7

.PHONY: scan-shift scan-shift-branch scan-shift-top flat-timing measure

scan-shift: scan-shift-branch scan-shift-top

scan-shift-branch:
	SCAN_WORK=$(OWN_WORK)/scan taskset -c $(OWN_CPUS) tests/scan/run.sh pimc_branch $(BRANCH_FINAL).odb
	SCAN_WORK=$(OWN_WORK)/scan taskset -c $(OWN_CPUS) tests/scan/trials.sh

scan-shift-top:
	SCAN_WORK=$(OWN_WORK)/scan taskset -c $(OWN_CPUS) tests/scan/run.sh pimc_top $(TOP_FINAL).odb $(BRANCH_FINAL).odb
	SCAN_WORK=$(OWN_WORK)/scan taskset -c $(OWN_CPUS) tests/scan/trials.sh pimc_top

# One sta session for each mode and corner; a run counts only with its
# verdict line. The trials then break one input each.
FLAT_INPUTS = FLAT_TOP=pimc_top FLAT_NETLISTS="$(TOP_FINAL).v $(BRANCH_FINAL).v" \
              FLAT_TOP_SPEF=$(TOP_FINAL).spef FLAT_PARTITION_SPEF=$(BRANCH_FINAL).spef \
              FLAT_PARTITIONS="$(PARTITIONS)" FLAT_MACRO_LIBS="$(TOP_MACRO_LIBS) $(BRANCH_SRAM_LIB)"

flat-timing:
	@mkdir -p $(OWN_WORK)/flat_timing
	@status=0; \
	for run in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${run%:*}; corner=$${run#*:}; log=$(OWN_WORK)/flat_timing/$$mode.$$corner.log; \
	  $(FLAT_INPUTS) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/pimc_top.$$mode.sdc \
	    timeout 1800 taskset -c $(OWN_CPUS) sta -no_init -exit scripts/flat_timing.tcl > $$log 2>&1; \
	  grep -E "^(FAIL|FIGURE|parasitics)" $$log; \
	  if grep -q "^FLAT PASS" $$log; then echo "FLAT PASS $$mode $$corner"; else echo "FLAT FAIL $$mode $$corner ($$log)"; status=1; fi; \
	done; \
	$(FLAT_INPUTS) FLAT_SDC=constraints/pimc_top.func.sdc FLAT_TRIALS_WORK=$(OWN_WORK)/flat_timing/trials \
	  taskset -c $(OWN_CPUS) tests/flat_timing/run.sh || status=1; \
	exit $$status

# The top reads the partition's slow view, whose clock tree arcs carry its
# insertion delay into the figures across levels
MEASURE_RUNS = pimc_branch:$(BRANCH_FINAL):constraints/pimc_branch.func.sdc:$(BRANCH_SRAM_LIB) \
               pimc_top:$(TOP_FINAL):constraints/pimc_top.func.sdc:$(subst $(own_space),+,$(TOP_MACRO_LIBS) $(BRANCH_VIEWS)/pimc_branch_slow.lib)
own_space := $(subst ,, )

measure:
	@mkdir -p $(OWN_WORK)/measure
	@status=0; \
	for run in $(MEASURE_RUNS); do \
	  IFS=: read level base sdc libs <<< "$$run"; log=$(OWN_WORK)/measure/$$level.log; \
	  MEASURE_LEVEL=$$level MEASURE_ODB=$$base.odb MEASURE_SPEF=$$base.spef MEASURE_SDC=$$sdc \
	  MEASURE_LIBS="$${libs//+/ }" timeout 1200 taskset -c $(OWN_CPUS) \
	    openroad -no_init -exit -threads 1 scripts/measure.tcl > $$log 2>&1; \
	  grep -E "^(FAIL|FIGURE)" $$log; \
	  if grep -q "^MEASURE PASS" $$log; then echo "MEASURE PASS $$level"; else echo "MEASURE FAIL $$level ($$log)"; status=1; fi; \
	done; \
	MEASURE_TRIALS_WORK=$(OWN_WORK)/measure/trials taskset -c $(OWN_CPUS) tests/measure/run.sh \
	  $(BRANCH_FINAL).odb $(TOP_FINAL).odb "$(TOP_MACRO_LIBS) $(BRANCH_VIEWS)/pimc_branch_slow.lib" || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Sign-off of both levels
# ---------------------------------------------------------------------------

# Both levels from the RTL to GDS, signoff at each level and the project's
# own checks. It takes hours and runs outside CI. Each level's sign-off
# starts as soon as that level is built and keeps its exit status in a
# stamp, so that a run cut short goes on from the steps that finished.
# Every step runs, and the target fails if any of them failed.
SIGNOFF_OUT  ?= build/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
OWN_CHECKS    = fourstate latency latency-flat scan-shift flat-timing measure

$(SIGNOFF_OUT)/pimc_branch.status: $(BRANCH_STAGE)/views.done
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/pimc_branch.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/pimc_branch; \
	  echo $$? > $@

# The top's sign-off feeds the grid at the bumps that its configuration
# lists, which must be those of the layout (scripts/power_sources.py)
$(SIGNOFF_OUT)/pimc_top.status: $(TOP_WORK)/final.done | $(SIGNOFF_OUT)/pimc_branch.status
	@mkdir -p $(SIGNOFF_OUT)
	python3 scripts/power_sources.py --check $(TOP_WORK)/reports/asap7/pimc_top/base/bumps.toml signoff/pimc_top.toml; \
	  bumps=$$?; \
	  signoff run signoff/pimc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/pimc_top; \
	  status=$$?; \
	  echo $$(( status || bumps )) > $@

$(OWN_WORK)/checks.status: $(SIGNOFF_OUT)/pimc_top.status
	@mkdir -p $(OWN_WORK)
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	echo $$status > $@

signoff: $(SIGNOFF_OUT)/pimc_branch.status $(SIGNOFF_OUT)/pimc_top.status $(OWN_WORK)/checks.status
	@status=0; \
	for stamp in $^; do \
	  if [ "$$(cat $$stamp)" != 0 ]; then echo "FAILED  $$stamp"; status=1; fi; \
	done; \
	exit $$status
