# ---------------------------------------------------------------------------
# handoff.mk  Hand-off views of both levels
# ---------------------------------------------------------------------------

# The views are made from the final databases as they stand, so make
# branch-views and make top-final come first. Nothing under build/flow or
# build/top_flow is written here. TOP_FINAL, BRANCH_FINAL and the macro
# libraries are set in the Makefile after this file, so prerequisites name
# them through a second expansion.

HANDOFF          := build/handoff
HANDOFF_WORK     := build/handoff_work
HANDOFF_LIST     := scripts/handoff/views.txt
HANDOFF_CPUS     ?= 12-14
HANDOFF_JOBS     ?= 3
HANDOFF_MEMORY   ?= 10000000
HANDOFF_RULES     = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_VIEWS    := $(addprefix $(HANDOFF)/,$(shell awk '!/^#/ && NF { print $$1 }' $(HANDOFF_LIST)))

# Each tool runs on the hand-off cores, within HANDOFF_MEMORY kB of
# virtual memory
handoff_tool = ulimit -v $(HANDOFF_MEMORY) && taskset -c $(HANDOFF_CPUS) timeout 3600

# Levels and corners
final_pimc_top       = $(TOP_FINAL)
final_pimc_branch    = $(BRANCH_FINAL)
sdc_libs_pimc_top    = $(TOP_MACRO_LIBS) $(BRANCH_VIEWS)/pimc_branch_slow.lib
sdc_libs_pimc_branch = $(BRANCH_SRAM_LIB)
corner_slow          = SS
corner_typical       = TT
corner_fast          = FF

# Make deletes a file that only pattern rules name once it has been used,
# so the extractions are marked to stay
.SECONDEXPANSION:
.SECONDARY: $(HANDOFF_WORK)/spef/pimc_top.spef $(HANDOFF_WORK)/spef/pimc_branch.spef

.PHONY: handoff handoff-inputs handoff-views handoff-trials io-budget flat-timing-table

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# The partition's views must be newer than its final database, and the
# top's final database newer than the views it was built on
handoff-inputs:
	@status=0; \
	for file in $(TOP_FINAL).odb $(TOP_FINAL).v $(TOP_FINAL).gds \
	            $(BRANCH_FINAL).odb $(BRANCH_FINAL).v $(BRANCH_FINAL).gds \
	            $(BRANCH_VIEWS)/pimc_branch.lef $(BRANCH_VIEWS)/pimc_branch_slow.lib \
	            $(BRANCH_VIEWS)/pimc_branch_typical.lib $(BRANCH_VIEWS)/pimc_branch_fast.lib \
	            $(TOP_MACRO_LIBS) $(BRANCH_SRAM_LIB) $(HANDOFF_RULES); do \
	  [ -s $$file ] || { echo "FAIL  input $$file is missing or empty"; status=1; }; \
	done; \
	for view in $(wildcard $(BRANCH_VIEWS)/pimc_branch.lef $(BRANCH_VIEWS)/pimc_branch_*.lib); do \
	  [ $$view -nt $(BRANCH_FINAL).odb ] || { echo "FAIL  $$view is older than $(BRANCH_FINAL).odb"; status=1; }; \
	  [ $(TOP_FINAL).odb -nt $$view ] || { echo "FAIL  $(TOP_FINAL).odb is older than the partition view $$view"; status=1; }; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Copies of the final results
# ---------------------------------------------------------------------------

$(HANDOFF)/gds/%.gds: $$(final_$$*).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/netlist/%.v: $$(final_$$*).v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lef/pimc_branch.lef: $(BRANCH_VIEWS)/pimc_branch.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lib/pimc_branch_%.lib: $(BRANCH_VIEWS)/pimc_branch_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# One extraction of each level with the kit's rules and via resistance
$(HANDOFF_WORK)/spef/%.spef: $$(final_$$*).odb scripts/handoff/extract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@echo "extract $* from $<"
	@( $(handoff_tool) env EXTRACT_ODB=$< EXTRACT_SPEF=$@.part EXTRACT_RULES=$(HANDOFF_RULES) \
	    openroad -no_init -exit -threads 1 scripts/handoff/extract.tcl ) > $(HANDOFF_WORK)/logs/extract_$*.log 2>&1 \
	  && grep -q "^EXTRACT done" $(HANDOFF_WORK)/logs/extract_$*.log \
	  || { echo "FAIL  extraction of $* ($(HANDOFF_WORK)/logs/extract_$*.log)"; exit 1; }
	@mv $@.part $@

# The kit has one set of RC rules for every corner (as sign-off notes), so
# the SPEF of each corner is that one extraction
$(HANDOFF)/spef/%.spef: $(HANDOFF_WORK)/spef/$$(basename $$*).spef
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Top abstracts
# ---------------------------------------------------------------------------

# One corner per session, with the partition's view of that corner. The
# LEF comes from the SS session.
$(HANDOFF)/lib/pimc_top_%.lib: $$(TOP_FINAL).odb $(HANDOFF_WORK)/spef/pimc_top.spef $(BRANCH_VIEWS)/pimc_branch_%.lib \
                               constraints/pimc_top.func.sdc scripts/handoff/top_views.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/views $(HANDOFF_WORK)/logs
	@echo "top views at $(corner_$*)"
	@rm -f $(HANDOFF_WORK)/views/pimc_top_$*.lib
	@( $(handoff_tool) env VIEW_CORNER=$(corner_$*) VIEW_ODB=$(TOP_FINAL).odb \
	    VIEW_SPEF=$(HANDOFF_WORK)/spef/pimc_top.spef VIEW_SDC=constraints/pimc_top.func.sdc \
	    VIEW_LIBS="$(TOP_MACRO_LIBS) $(BRANCH_VIEWS)/pimc_branch_$*.lib" VIEW_WORK=$(HANDOFF_WORK)/views \
	    VIEW_LIB=$(HANDOFF_WORK)/views/pimc_top_$*.lib VIEW_LEF=$(if $(filter slow,$*),$(HANDOFF_WORK)/views/pimc_top.lef) \
	    openroad -no_init -exit -threads 1 scripts/handoff/top_views.tcl ) > $(HANDOFF_WORK)/logs/views_$*.log 2>&1 \
	  && grep -q "^VIEWS done" $(HANDOFF_WORK)/logs/views_$*.log \
	  || { echo "FAIL  top views at $(corner_$*) ($(HANDOFF_WORK)/logs/views_$*.log)"; exit 1; }
	cp $(HANDOFF_WORK)/views/pimc_top_$*.lib $@

$(HANDOFF)/lef/pimc_top.lef: $(HANDOFF)/lib/pimc_top_slow.lib
	@mkdir -p $(@D)
	cp $(HANDOFF_WORK)/views/pimc_top.lef $@

# ---------------------------------------------------------------------------
# Constraints by mode
# ---------------------------------------------------------------------------

# Each committed mode SDC read as sign-off reads it, on the final database
# with its parasitics after the tree, and written back by the timer: port
# budgets against the register that at_mean_arrival chose, clocks
# propagated, no sourced helper. The committed files go beside them.
$(HANDOFF)/sdc/%.sdc: $$(final_$$(basename $$*)).odb $(HANDOFF_WORK)/spef/$$(basename $$*).spef \
                      constraints/$$*.sdc constraints/pimc_branch.budget.sdc scripts/handoff/write_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/sdc $(HANDOFF_WORK)/logs
	@echo "constraints of $*"
	@( $(handoff_tool) env SDC_ODB=$< SDC_SPEF=$(HANDOFF_WORK)/spef/$(basename $*).spef \
	    SDC_LIBS="$(sdc_libs_$(basename $*))" SDC_SOURCE=constraints/$*.sdc SDC_OUT=$(HANDOFF_WORK)/sdc/$*.sdc \
	    openroad -no_init -exit -threads 1 scripts/handoff/write_sdc.tcl ) > $(HANDOFF_WORK)/logs/sdc_$*.log 2>&1 \
	  && grep -q "^SDC done" $(HANDOFF_WORK)/logs/sdc_$*.log \
	  || { echo "FAIL  constraints of $* ($(HANDOFF_WORK)/logs/sdc_$*.log)"; exit 1; }
	cp $(HANDOFF_WORK)/sdc/$*.sdc $@

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------

# The views are built three at a time. The trials then break a copy of
# them, and the check of every listed view comes last. A failed trial
# fails the target after that check.
handoff: handoff-inputs
	@mkdir -p $(HANDOFF_WORK)/logs
	@if ! $(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) handoff-views; then \
	  echo "HANDOFF FAIL views did not build"; exit 1; \
	fi
	@trials=0; \
	$(MAKE) --no-print-directory handoff-trials || trials=1; \
	( $(handoff_tool) $(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF) $(HANDOFF_LIST) ) || exit 1; \
	if [ $$trials -ne 0 ]; then echo "HANDOFF FAIL trials of tests/handoff/run.sh"; exit 1; fi

handoff-views: $(HANDOFF_VIEWS)

handoff-trials:
	@( ulimit -v $(HANDOFF_MEMORY) && HANDOFF_TRIALS_WORK=$(HANDOFF_WORK)/trials \
	   taskset -c $(HANDOFF_CPUS) tests/handoff/run.sh $(HANDOFF) $(HANDOFF_LIST) )

# ---------------------------------------------------------------------------
# Partition I/O budgets
# ---------------------------------------------------------------------------

# Setup at SS and hold at FF, one session each, on the top's final database
# with its extraction. The run name and commit go into the document.
IO_BUDGET_RUN   ?= record_1
IO_BUDGET_WORK   = $(HANDOFF_WORK)/io_budget
IO_BUDGET_DOC    = doc/io_budget.rst
io_budget_lib_SS = $(BRANCH_VIEWS)/pimc_branch_slow.lib
io_budget_lib_FF = $(BRANCH_VIEWS)/pimc_branch_fast.lib

$(IO_BUDGET_WORK)/%.tsv: $$(TOP_FINAL).odb $(HANDOFF_WORK)/spef/pimc_top.spef $$(io_budget_lib_$$*) \
                         constraints/pimc_top.func.sdc constraints/pimc_branch.func.sdc \
                         constraints/pimc_branch.budget.sdc scripts/io_budget.tcl
	@mkdir -p $(@D)
	@echo "io budget at $*"
	@( $(handoff_tool) env IO_BUDGET_CORNER=$* IO_BUDGET_ODB=$(TOP_FINAL).odb \
	    IO_BUDGET_SPEF=$(HANDOFF_WORK)/spef/pimc_top.spef IO_BUDGET_SDC=constraints/pimc_top.func.sdc \
	    IO_BUDGET_LIBS="$(TOP_MACRO_LIBS)" IO_BUDGET_PARTITION_LIB=$(io_budget_lib_$*) \
	    IO_BUDGET_PARTITION_SDC=constraints/pimc_branch.func.sdc IO_BUDGET_PARTITIONS="$(PARTITIONS)" \
	    IO_BUDGET_OUT=$@.part openroad -no_init -exit -threads 1 scripts/io_budget.tcl ) > $(@D)/$*.log 2>&1 \
	  && grep -q "^IO_BUDGET done" $(@D)/$*.log \
	  || { echo "FAIL  io budget at $* ($(@D)/$*.log)"; exit 1; }
	@mv $@.part $@

io-budget: handoff-inputs
	@$(MAKE) --no-print-directory -j 2 $(IO_BUDGET_WORK)/SS.tsv $(IO_BUDGET_WORK)/FF.tsv
	@tclsh scripts/handoff/io_budget_table.tcl $(IO_BUDGET_WORK)/SS.tsv $(IO_BUDGET_WORK)/FF.tsv \
	  $(IO_BUDGET_RUN) $$(git rev-parse --short HEAD) $(IO_BUDGET_DOC)

# ---------------------------------------------------------------------------
# Flat timing table
# ---------------------------------------------------------------------------

# From the logs of make flat-timing, which must be newer than both final
# databases
flat-timing-table:
	@$(PYTHON) scripts/flat_timing_table.py --logs $(OWN_WORK)/flat_timing --run $(IO_BUDGET_RUN) \
	  --databases $(TOP_FINAL).odb $(BRANCH_FINAL).odb --out doc/flat_timing.rst
