# Flat timing and design targets

TARGETS_DIR := $(BUILD_DIR)/targets
FLAT_DIR := $(TARGETS_DIR)/flat
BANK_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/lfc_bank
TOP_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/lfc_top
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
flat_libs.SS = $(LIBS_SLOW)
flat_libs.FF = $(LIBS_FAST)

# Levels as signed off
FLAT_BANK_NETLIST ?= $(BANK_SIGNOFF_DIR)/layout/final.v
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF_DIR)/layout/final.v
FLAT_TOP_DEF ?= $(TOP_SIGNOFF_DIR)/layout/final.def
FLAT_TOP_SPEF_DIR ?= $(TOP_SIGNOFF_DIR)/parasitics
FLAT_SDC_DIR ?= constraints
FLAT_TRIAL ?=

# $(1) is the mode, $(2) the corner
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(flat_libs.$(2))' \
	MACRO_LIBS='$(BANK_MACRO_LIBS) $(TOP_MACRO_LIBS)' \
	BANK_NETLIST=$(FLAT_BANK_NETLIST) BANK_SPEF=$(BANK_SIGNOFF_DIR)/parasitics/$(2).spef \
	BANK_SDC=$(FLAT_SDC_DIR)/$(BANK)_$(1).sdc \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF_DIR)/$(if $(FLAT_TRIAL),top,$(2)).spef \
	TOP_SDC=$(FLAT_SDC_DIR)/lfc_top_$(1).sdc TOP_DEF=$(FLAT_TOP_DEF) \
	FLAT_TRIAL='$(FLAT_TRIAL)' FLAT_REPORT_DIR=$(FLAT_DIR)

flat_mode = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))

# Time the top with its four partitions, one session for each mode and corner
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))
.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@mkdir -p $(FLAT_DIR)
	@echo "flat: top $*"
	@export $(call flat_env,$(call flat_mode,$*),$(call flat_corner,$*)) FLAT_LEVEL=top; \
	  $(call run_layout,$(FLAT_DIR)/top_$(subst -,_,$*).log,scripts/flat_timing.tcl)
	@grep '^flat:' $(FLAT_DIR)/top_$(subst -,_,$*).log

# Time the partition alone in the same way, as a check of the script against the partition's sign-off
.PHONY: flat-bank $(addprefix flat-bank-,$(FLAT_RUNS))
flat-bank: $(addprefix flat-bank-,$(FLAT_RUNS))

$(addprefix flat-bank-,$(FLAT_RUNS)): flat-bank-%:
	@mkdir -p $(FLAT_DIR)
	@echo "flat: bank $*"
	@export $(call flat_env,$(call flat_mode,$*),$(call flat_corner,$*)) FLAT_LEVEL=bank; \
	  $(call run_layout,$(FLAT_DIR)/bank_$(subst -,_,$*).log,scripts/flat_timing.tcl)
	@grep '^flat:' $(FLAT_DIR)/bank_$(subst -,_,$*).log

# Time the delivery ready paths from each cluster's clC_dlv_ready at SS, as sign-off times the top
READY_DIR := $(TARGETS_DIR)/ready
.PHONY: ready-paths
ready-paths:
	@mkdir -p $(READY_DIR)
	@export READY_CORNER=SS READY_LIBS='$(LIBS_SLOW)' MACRO_LIBS='$(TOP_MACRO_LIBS)' BANK_LIB=$(BANK_LIB_SLOW) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF_DIR)/SS.spef TOP_SDC=$(FLAT_SDC_DIR)/lfc_top_func.sdc; \
	  $(call run_layout,$(READY_DIR)/ready_SS.log,scripts/ready_paths.tcl)
	@grep '^ready:' $(READY_DIR)/ready_SS.log

# Measure the design targets that sign-off does not judge
# They read both levels' final DEFs, the flat timing figures and each level's sign-off report, so run
# flat-timing first.
TARGETS_TOP_DEF ?= $(TOP_SIGNOFF_DIR)/layout/final.def
TARGETS_BANK_DEF ?= $(BANK_SIGNOFF_DIR)/layout/final.def
TARGETS_LEFS = $(TECH_LEF) $(CELL_LEFS) $(BANK_MACRO_LEFS) $(TOP_MACRO_LEFS) $(BANK_LEF)

.PHONY: targets
targets:
	@mkdir -p $(TARGETS_DIR)
	@python3 scripts/targets.py --top-def $(TARGETS_TOP_DEF) --bank-def $(TARGETS_BANK_DEF) \
	  --lefs '$(TARGETS_LEFS)' --flat-dir $(FLAT_DIR) \
	  --top-report $(TOP_SIGNOFF_DIR)/report.json --bank-report $(BANK_SIGNOFF_DIR)/report.json \
	  | tee $(TARGETS_DIR)/targets.log

# Write a trial netlist and estimated parasitics of an unrouted top
# Time them with FLAT_TRIAL=1 FLAT_TOP_NETLIST=$(TRIAL_DIR)/top.v FLAT_TOP_SPEF_DIR=$(TRIAL_DIR)
# FLAT_TOP_DEF=$(TRIAL_DB:.odb=.def). Every such run fails, since the top's wires are estimates.
TRIAL_DB ?= $(BUILD_DIR)/lfc_top/htree.odb
TRIAL_DIR := $(TARGETS_DIR)/trial
.PHONY: flat-trial-inputs
flat-trial-inputs:
	@mkdir -p $(TRIAL_DIR)
	@export TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_MACRO_LEFS) $(BANK_LEF)' \
	  LIBS_SLOW='$(LIBS_SLOW)' MACRO_LIBS='$(TOP_MACRO_LIBS) $(BANK_LIB_SLOW)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  TRIAL_DB=$(TRIAL_DB) TRIAL_DIR=$(TRIAL_DIR); \
	  $(call run_layout,$(TRIAL_DIR)/inputs.log,scripts/flat_trial_inputs.tcl)
	@grep '^flat:' $(TRIAL_DIR)/inputs.log
# Route one descriptor macro alone to try ways into its pins
# MACRO_PIN_ATTEMPT is baseline, via_in_pin, m5_bar, pins_only, no_v4 or planar, and MACRO_PIN_COMB=1
# adds the top's supply grid with the macro comb. The router gives the same markers only at a fixed thread
# count, so the trial keeps to two.
MACRO_PIN_DIR := $(TARGETS_DIR)/macro_pins
MACRO_PIN_ATTEMPT ?= planar
MACRO_PIN_COMB ?= 0
MACRO_PIN_LOG = $(MACRO_PIN_DIR)/$(MACRO_PIN_ATTEMPT)_$(MACRO_PIN_COMB).log
.PHONY: macro-pin-trial
macro-pin-trial: TOOL_THREADS = 2
macro-pin-trial:
	@mkdir -p $(MACRO_PIN_DIR)
	@echo "trial: descriptor macro pins, $(MACRO_PIN_ATTEMPT), comb $(MACRO_PIN_COMB)"
	@export PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
	  TRIAL_MACRO_LEF='$(TOP_MACRO_LEFS)' TRIAL_DIR=$(MACRO_PIN_DIR) \
	  TRIAL_ATTEMPT=$(MACRO_PIN_ATTEMPT) TRIAL_COMB=$(MACRO_PIN_COMB); \
	  $(call run_layout,$(MACRO_PIN_LOG),scripts/macro_pin_trial.tcl)
	@grep '^trial:' $(MACRO_PIN_LOG)

# Run the flow's DRC deck over the whole die of the top, tile by tile
# Sign-off's deck checks a sample of the top's windows (signoff/pending, drc.whole_layout); this stands in for
# the rest. Macros with no layout are drawn as their LEF pins, as sign-off takes them, and a marker inside one
# passes only if the same pins drawn alone give it. Any other marker counts as the top's own unless the stock
# flow's example block, built here first, breaks its rule too, or a passing sign-off DRC run on a sample of
# the same die found it (DRC_SIGNOFF_MARKERS, the run's drc/violations.txt). DRC_INJECT=1 adds an M2 width
# fault to the first tile and DRC_INJECT=macro an M4 wire beside a register file pin, to see the check fail.
# DRC_TILES_OVER runs only the tiles over the macros it names, and DRC_RECORD_ONLY=1 runs the tiles without a
# verdict, for a later DRC_RESUME=1 run to judge.
DRC_WHOLE_DIR := $(TARGETS_DIR)/drc_whole$(if $(DRC_INJECT),_inject)
DRC_STOCK_DIR := $(TARGETS_DIR)/drc_stock
DRC_STOCK_GDS := $(DRC_STOCK_DIR)/flow/results/asap7/gcd/base/6_final.gds
DRC_GDS ?= $(TOP_DIR)/final.gds
DRC_JOBS ?= 8
DRC_FIRST_CORE ?= 0
DRC_LIMIT ?= 0
DRC_TILES_OVER ?=
DRC_SIGNOFF_MARKERS ?= $(TOP_SIGNOFF_DIR)/drc/violations.txt
DRC_RESUME ?=
DRC_RECORD_ONLY ?=
DRC_PYTHON = $${PYTHON_EXE:-python3}
$(DRC_STOCK_GDS):
	@mkdir -p $(DRC_STOCK_DIR)/flow
	@cd $(DRC_STOCK_DIR)/flow && env -u MAKEFLAGS -u MAKELEVEL \
	  taskset -c $(DRC_FIRST_CORE)-$$(($(DRC_FIRST_CORE) + 1)) make -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk NUM_CORES=2 > build.log 2>&1 \
	  || { tail -20 build.log; exit 1; }
$(DRC_STOCK_DIR)/deck/result.json: $(DRC_STOCK_GDS) scripts/drc_whole.py
	@$(DRC_PYTHON) scripts/drc_whole.py --gds $< --out $(@D) --jobs 1 --first-core $(DRC_FIRST_CORE) \
	  --record-only > $(DRC_STOCK_DIR)/deck.log 2>&1 || { tail -20 $(DRC_STOCK_DIR)/deck.log; exit 1; }
	@grep '^drc_whole: rule' $(DRC_STOCK_DIR)/deck.log
.PHONY: drc-whole
drc-whole: $(DRC_STOCK_DIR)/deck/result.json
	@mkdir -p $(DRC_WHOLE_DIR)
	@$(DRC_PYTHON) scripts/drc_whole.py --gds $(DRC_GDS) --out $(DRC_WHOLE_DIR) --jobs $(DRC_JOBS) \
	  --first-core $(DRC_FIRST_CORE) --limit $(DRC_LIMIT) --stock $< \
	  $(foreach lef,$(TOP_MACRO_LEFS) $(BANK_MACRO_LEFS),--lef $(lef)) \
	  $(foreach macro,$(DRC_TILES_OVER),--over $(macro)) \
	  $(if $(DRC_RECORD_ONLY),--record-only,$(foreach list,$(DRC_SIGNOFF_MARKERS),--stock $(list))) \
	  $(if $(DRC_INJECT),--inject $(if $(filter macro,$(DRC_INJECT)),macro,m2)) $(if $(DRC_RESUME),--resume) \
	  2>&1 | tee $(DRC_WHOLE_DIR)/drc_whole.log | grep -v ' ran in '
