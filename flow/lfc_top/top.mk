# Top level layout

TOP := lfc_top
TOP_DIR := $(BUILD_DIR)/$(TOP)
TOP_MACROS := fakeregfile_128x64
TOP_MACRO_LIBS := $(foreach m,$(TOP_MACROS),$(KIT_LIB_DIR)/$(m).lib)
TOP_MACRO_LEFS := $(foreach m,$(TOP_MACROS),$(KIT_LEF_DIR)/$(m).lef)
TOP_RTL ?= $(sort $(wildcard rtl/lfc_top*.v)) rtl/lfc_sram_128x64.v rtl/lfc_clock_gate.v rtl/lfc_reset_sync.v
TOP_SDC_FUNC := constraints/$(TOP)_func.sdc
TOP_SDC_SHIFT := constraints/$(TOP)_shift.sdc

# Bank views
# The top reads each bank as the abstract, the timing view of each corner and the GDS of the routed bank.
# BANK_VIEW_DIR and BANK_GDS may name a copy, so that the top is built while the bank is reworked.
BANK_VIEW_DIR ?= $(BANK_DIR)/views
BANK_LEF ?= $(BANK_VIEW_DIR)/$(BANK).lef
BANK_LIB_SLOW ?= $(BANK_VIEW_DIR)/$(BANK)_ss.lib
BANK_LIB_TYPICAL ?= $(BANK_VIEW_DIR)/$(BANK)_tt.lib
BANK_LIB_FAST ?= $(BANK_VIEW_DIR)/$(BANK)_ff.lib
BANK_GDS ?= $(BANK_DIR)/final.gds

# Budget view of the bank for the top's ECO round
# BANK_LATENCY is the bank's mean clock latency at SS from its clock pin to its flops, 161 ps in all four
# placements in the flat check of routing run 19 (mean flop latency less the tap at the clock pin).
BANK_LATENCY := 161.0
BANK_LIB_BUDGET ?= $(TOP_DIR)/budget/$(BANK)_ss_budget.lib
$(BANK_LIB_BUDGET): $(BANK_LIB_SLOW) constraints/$(BANK)_func.sdc scripts/budget_view.py
	@mkdir -p $(@D)
	@python3 scripts/budget_view.py $(BANK_LIB_SLOW) $@ constraints/$(BANK)_func.sdc $(BANK_LATENCY)

# Synthesize the top
# The banks stay black boxes, so the top's netlist holds only its own cells and the bank instances.
# High effort met the clock by the synthesis estimate, where medium effort missed it by 40 ps.
$(TOP_DIR)/synth.v: SYNTH_EFFORT = high
$(TOP_DIR)/synth.v: DESIGN = $(TOP)
$(TOP_DIR)/synth.v: SYNTH_RTL = $(TOP_RTL) $(BANK_RTL)
$(TOP_DIR)/synth.v: SYNTH_BLACKBOXES = $(BANK)
$(TOP_DIR)/synth.v: SYNTH_SDC = $(TOP_SDC_FUNC)
$(TOP_DIR)/synth.v: SYNTH_CELL_LIBS = $(LIBS_SLOW)
$(TOP_DIR)/synth.v: SYNTH_MACRO_LIBS = $(TOP_MACRO_LIBS)
$(TOP_DIR)/synth.v: SYNTH_LEFS = $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)
$(TOP_DIR)/synth.v: $(TOP_RTL) $(BANK_RTL) rtl/lfc_params.vh $(TOP_SDC_FUNC) $(TOOLS_DIR)synth.tcl
	$(synthesize)

.PHONY: top-synth
top-synth: $(TOP_DIR)/synth.v

# Layout stages of the top
# As for the bank, a stage is redone when the checksum of its inputs changes. The ECO round times on the
# routed stage's extraction, or on sign-off's parasitics where TOP_ECO_SPEF_DIR names those of a run on the
# routed top.
TOP_ECO_SPEF_DIR ?=
TOP_COMMON := flow/common.tcl flow/scan.tcl flow/$(TOP)/setup.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)
top_inputs.floorplan := $(TOP_DIR)/synth.v $(BANK_LEF) $(BANK_LIB_SLOW) $(BANK_LIB_FAST)
top_inputs.power := $(TOP_DIR)/floorplan.odb
top_inputs.placed := $(TOP_DIR)/power.odb $(BANK_LIB_SLOW) $(BANK_LIB_FAST)
top_inputs.htree := $(TOP_DIR)/placed.odb tools/hooks/htree_layers.tcl
top_inputs.cts := $(TOP_DIR)/htree.odb $(BANK_LIB_SLOW) $(BANK_LIB_FAST)
top_inputs.route := $(TOP_DIR)/cts.odb $(BANK_LIB_SLOW) $(BANK_LIB_FAST)
top_inputs.eco := $(TOP_DIR)/route.odb $(TOP_DIR)/route.spef $(BANK_LIB_SLOW) $(BANK_LIB_FAST) $(BANK_LIB_BUDGET)
top_script.floorplan := flow/$(TOP)/floorplan.tcl
top_script.power := flow/$(TOP)/power.tcl
top_script.placed := flow/$(TOP)/place.tcl
top_script.htree := flow/$(TOP)/htree.tcl
top_script.cts := flow/$(TOP)/cts.tcl
top_script.route := flow/$(TOP)/route.tcl
top_script.eco := flow/$(TOP)/eco.tcl

top_layout_env = BLOCK_DIR=$(TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_MACRO_LEFS) $(BANK_LEF)' \
	LIBS_SLOW='$(LIBS_SLOW)' LIBS_TYPICAL='$(LIBS_TYPICAL)' LIBS_FAST='$(LIBS_FAST)' \
	MACRO_LIBS='$(TOP_MACRO_LIBS)' BANK_LIB_SLOW=$(BANK_LIB_SLOW) BANK_LIB_TYPICAL=$(BANK_LIB_TYPICAL) \
	BANK_LIB_FAST=$(BANK_LIB_FAST) LIBS_BUDGET='$(LIBS_SLOW)' BANK_LIB_BUDGET=$(BANK_LIB_BUDGET) \
	SDC_FUNC=$(TOP_SDC_FUNC) SDC_SHIFT=$(TOP_SDC_SHIFT) ECO_SPEF_DIR=$(TOP_ECO_SPEF_DIR)

.PRECIOUS: $(TOP_DIR)/%.sum $(TOP_DIR)/%.odb
$(TOP_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(TOP_COMMON) $(top_script.$*) $(top_inputs.$*) > $@.new
	@echo "$(top_layout_env)" | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(TOP) $* changed"; fi

# Run the top's stages at eight threads
# A stage gives the same result each time only at a fixed thread count. The bank keeps the general count.
TOP_THREADS ?= 8
$(TOP_DIR)/%.odb: TOOL_THREADS = $(TOP_THREADS)
$(TOP_DIR)/%.odb: $(TOP_DIR)/%.sum
	@echo "flow: $(TOP) $*"
	@export $(top_layout_env); $(call run_layout,$(TOP_DIR)/$*.log,$(top_script.$*))

$(TOP_DIR)/floorplan.sum: $(TOP_DIR)/synth.v $(BANK_LEF) $(BANK_LIB_SLOW) $(BANK_LIB_FAST)
$(TOP_DIR)/power.sum: $(TOP_DIR)/floorplan.odb
$(TOP_DIR)/placed.sum: $(TOP_DIR)/power.odb
$(TOP_DIR)/htree.sum: $(TOP_DIR)/placed.odb
$(TOP_DIR)/cts.sum: $(TOP_DIR)/htree.odb
$(TOP_DIR)/route.sum: $(TOP_DIR)/cts.odb
$(TOP_DIR)/eco.sum: $(TOP_DIR)/route.odb $(TOP_DIR)/route.spef $(BANK_LIB_BUDGET)

# Extract a routed stage of the top, as for the bank
.PRECIOUS: $(TOP_DIR)/%.spef
$(TOP_DIR)/%.spef: $(TOP_DIR)/%.odb flow/extract.tcl
	@TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_MACRO_LEFS) $(BANK_LEF)' \
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$(TOP_DIR)/$*.def EXTRACT_SPEF=$@ \
	openroad -threads $(TOP_THREADS) -exit flow/extract.tcl > $(TOP_DIR)/$*_extract.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/$*_extract.log; exit 1; }
	@grep '^extract:' $(TOP_DIR)/$*_extract.log

# Draw the placed top
$(TOP_DIR)/placed.png: $(TOP_DIR)/placed.odb flow/draw.tcl
	@TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_MACRO_LEFS) $(BANK_LEF)' \
	DRAW_DEF=$(TOP_DIR)/placed.def DRAW_IMAGE=$@ DRAW_WIDTH=$(DRAW_WIDTH) QT_QPA_PLATFORM=offscreen \
	openroad -threads $(TOOL_THREADS) -exit flow/draw.tcl > $(TOP_DIR)/draw.log 2>&1 || { tail -20 $(TOP_DIR)/draw.log; exit 1; }
	@echo "flow: $@"

.PHONY: top-floorplan top-power top-place top-htree top-cts top-route top-eco top-image
top-floorplan: $(TOP_DIR)/floorplan.odb
top-power: $(TOP_DIR)/power.odb
top-place: $(TOP_DIR)/placed.odb
top-htree: $(TOP_DIR)/htree.odb
top-cts: $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/eco.odb
top-eco: $(TOP_DIR)/eco.odb
top-image: $(TOP_DIR)/placed.png

# Take the ECO round as the final layout and netlist
TOP_LAST ?= eco
$(TOP_DIR)/final.def: $(TOP_DIR)/$(TOP_LAST).odb
	cp $(TOP_DIR)/$(TOP_LAST).def $@
	cp $(TOP_DIR)/$(TOP_LAST).v $(TOP_DIR)/final.v

# Merge the cell layouts and the banks' GDS into the routed top
# The register files have no layout and stay empty. Each bank's routed GDS replaces its abstract; it carries
# its pins drawn in metal (datatype 0) as well as on the pin datatype, so the top's wires meet them there.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(BANK_GDS) flow/$(TOP)/stream.py
	@STREAM_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt STREAM_DEF=$(TOP_DIR)/final.def \
	STREAM_LEFS='$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(BANK_LEF)' STREAM_GDS='$(CELL_GDS)' \
	STREAM_EMPTY='fakeregfile_.*' STREAM_PIN_DATATYPE=251 STREAM_BLOCKS='$(BANK_GDS)' STREAM_OUT=$@ \
	klayout -zz -r flow/$(TOP)/stream.py > $(TOP_DIR)/stream.log 2>&1 || { tail -20 $(TOP_DIR)/stream.log; exit 1; }
	@grep '^stream:' $(TOP_DIR)/stream.log

# Write the hand-off views: abstract, netlist, parasitics and constraints once, Liberty once for each corner
TOP_VIEWS := $(foreach tag,ss tt ff,$(TOP_DIR)/views/$(TOP)_$(tag).lib)
$(TOP_DIR)/views/$(TOP)_%.lib: $(TOP_DIR)/$(TOP_LAST).odb $(TOP_DIR)/$(TOP_LAST).spef flow/$(TOP)/views.tcl \
	$(TOP_COMMON)
	@mkdir -p $(@D)
	@echo "flow: $(TOP) view $*"
	@export $(top_layout_env) VIEW_CORNER=$(view_corner.$*) VIEW_STAGE=$(TOP_LAST); \
	  $(call run_layout,$(@D)/$(TOP)_$*.log,flow/$(TOP)/views.tcl)

.PHONY: top-gds top-handoff top-picture
top-gds: $(TOP_DIR)/final.gds
top-handoff: $(TOP_DIR)/final.gds $(TOP_VIEWS)

# Draw the routed top for the documents, whole and where the arms cross
TOP_CROSS_AREA := 86.2 92.44 156.2 162.44
top-picture: DRAW_WIDTH = 420
top-picture: $(TOP_DIR)/final.def flow/draw.tcl
	@TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_MACRO_LEFS) $(BANK_LEF)' \
	DRAW_DEF=$(TOP_DIR)/final.def DRAW_IMAGE=doc/images/$(TOP).png DRAW_WIDTH=$(DRAW_WIDTH) QT_QPA_PLATFORM=offscreen \
	openroad -threads $(TOOL_THREADS) -exit flow/draw.tcl > $(TOP_DIR)/draw.log 2>&1 || { tail -20 $(TOP_DIR)/draw.log; exit 1; }
	@echo "flow: doc/images/$(TOP).png"
	@TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_MACRO_LEFS) $(BANK_LEF)' \
	DRAW_DEF=$(TOP_DIR)/final.def DRAW_IMAGE=doc/images/$(TOP)_cross.png DRAW_WIDTH=600 DRAW_AREA='$(TOP_CROSS_AREA)' \
	QT_QPA_PLATFORM=offscreen openroad -threads $(TOOL_THREADS) -exit flow/draw.tcl > $(TOP_DIR)/draw_cross.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/draw_cross.log; exit 1; }
	@echo "flow: doc/images/$(TOP)_cross.png"
