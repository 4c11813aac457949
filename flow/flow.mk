# Layout flow

BUILD_DIR ?= $(or $(BUILD),build)
FLOW_DIR := flow

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef

# Threshold flavours
# The first flavour gives the flops, tie cells and clock buffers.
VTS ?= RVT LVT SLVT
vt_tag = $(patsubst %VT,%,$(1))

# Cell libraries of one corner (SS, TT or FF) in every flavour
kit_libs = $(foreach vt,$(VTS),\
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

LIBS_SLOW := $(call kit_libs,SS)
LIBS_TYPICAL := $(call kit_libs,TT)
LIBS_FAST := $(call kit_libs,FF)
TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Bank partition
BANK := lfc_bank
BANK_DIR := $(BUILD_DIR)/$(BANK)
BANK_MACROS := fakeregfile_64x64
BANK_MACRO_LIBS := $(foreach m,$(BANK_MACROS),$(KIT_LIB_DIR)/$(m).lib)
BANK_MACRO_LEFS := $(foreach m,$(BANK_MACROS),$(KIT_LEF_DIR)/$(m).lef)
BANK_RTL ?= $(sort $(wildcard rtl/lfc_bank*.v rtl/lfc_ecc_*.v)) rtl/lfc_sram_64x64.v rtl/lfc_clock_gate.v
BANK_SDC_FUNC := constraints/$(BANK)_func.sdc
BANK_SDC_SHIFT := constraints/$(BANK)_shift.sdc

# Synthesize the bank
$(BANK_DIR)/synth.v: DESIGN = $(BANK)
$(BANK_DIR)/synth.v: SYNTH_RTL = $(BANK_RTL)
$(BANK_DIR)/synth.v: SYNTH_SDC = $(BANK_SDC_FUNC)
$(BANK_DIR)/synth.v: SYNTH_CELL_LIBS = $(LIBS_SLOW)
$(BANK_DIR)/synth.v: SYNTH_MACRO_LIBS = $(BANK_MACRO_LIBS)
$(BANK_DIR)/synth.v: SYNTH_LEFS = $(TECH_LEF) $(CELL_LEFS) $(BANK_MACRO_LEFS)
$(BANK_DIR)/synth.v: $(BANK_RTL) rtl/lfc_params.vh $(BANK_SDC_FUNC) $(TOOLS_DIR)synth.tcl
	$(synthesize)

.PHONY: bank-synth
bank-synth: $(BANK_DIR)/synth.v

# Layout stages of the bank
# The ECO round keeps the routed bank as it is where nothing misses. It times on the routed stage's extraction,
# or on sign-off's parasitics where ECO_SPEF_DIR names those of a run on the routed stage.
ECO_SPEF_DIR ?=
# A stage is redone when the checksum of its inputs changes, not their dates.
BANK_STAGES := floorplan power placed cts route eco
BANK_LAST ?= eco
BANK_COMMON := flow/common.tcl flow/scan.tcl flow/$(BANK)/setup.tcl $(BANK_SDC_FUNC) $(BANK_SDC_SHIFT)
bank_inputs.floorplan := $(BANK_DIR)/synth.v
bank_inputs.power := $(BANK_DIR)/floorplan.odb
bank_inputs.placed := $(BANK_DIR)/power.odb
bank_inputs.cts := $(BANK_DIR)/placed.odb
bank_inputs.route := $(BANK_DIR)/cts.odb
bank_inputs.eco := $(BANK_DIR)/route.odb $(BANK_DIR)/route.spef
bank_script.floorplan := flow/$(BANK)/floorplan.tcl
bank_script.power := flow/$(BANK)/power.tcl
bank_script.placed := flow/$(BANK)/place.tcl
bank_script.cts := flow/$(BANK)/cts.tcl
bank_script.route := flow/$(BANK)/route.tcl
bank_script.eco := flow/$(BANK)/eco.tcl

layout_env = BLOCK_DIR=$(BANK_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(BANK_MACRO_LEFS)' \
	LIBS_SLOW='$(LIBS_SLOW)' LIBS_TYPICAL='$(LIBS_TYPICAL)' LIBS_FAST='$(LIBS_FAST)' MACRO_LIBS='$(BANK_MACRO_LIBS)' \
	SDC_FUNC=$(BANK_SDC_FUNC) SDC_SHIFT=$(BANK_SDC_SHIFT) ECO_SPEF_DIR=$(ECO_SPEF_DIR)

.PHONY: FORCE
.PRECIOUS: $(BANK_DIR)/%.sum $(BANK_DIR)/%.odb
$(BANK_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(BANK_COMMON) $(bank_script.$*) $(bank_inputs.$*) > $@.new
	@echo "$(layout_env)" | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(BANK) $* changed"; fi

$(BANK_DIR)/%.odb: $(BANK_DIR)/%.sum
	@echo "flow: $(BANK) $*"
	@export $(layout_env); $(call run_layout,$(BANK_DIR)/$*.log,$(bank_script.$*))

$(BANK_DIR)/floorplan.sum: $(BANK_DIR)/synth.v
$(BANK_DIR)/power.sum: $(BANK_DIR)/floorplan.odb
$(BANK_DIR)/placed.sum: $(BANK_DIR)/power.odb
$(BANK_DIR)/cts.sum: $(BANK_DIR)/placed.odb
$(BANK_DIR)/route.sum: $(BANK_DIR)/cts.odb
$(BANK_DIR)/eco.sum: $(BANK_DIR)/route.odb $(BANK_DIR)/route.spef

# Extract a routed stage of the bank
# The router's own extraction reads paths faster than sign-off's (18 ps on the top's worst path), so the ECO
# round and the timing views read this one, made as sign-off makes its own.
.PRECIOUS: $(BANK_DIR)/%.spef
$(BANK_DIR)/%.spef: $(BANK_DIR)/%.odb flow/extract.tcl
	@TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(BANK_MACRO_LEFS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	EXTRACT_DEF=$(BANK_DIR)/$*.def EXTRACT_SPEF=$@ \
	openroad -threads $(TOOL_THREADS) -exit flow/extract.tcl > $(BANK_DIR)/$*_extract.log 2>&1 \
	  || { tail -20 $(BANK_DIR)/$*_extract.log; exit 1; }
	@grep '^extract:' $(BANK_DIR)/$*_extract.log

.PHONY: bank-floorplan bank-power bank-place bank-cts bank-route bank-eco
bank-floorplan: $(BANK_DIR)/floorplan.odb
bank-power: $(BANK_DIR)/power.odb
bank-place: $(BANK_DIR)/placed.odb
bank-cts: $(BANK_DIR)/cts.odb
bank-route: $(BANK_DIR)/route.odb
bank-eco: $(BANK_DIR)/eco.odb

# Draw a stage of the bank
$(BANK_DIR)/%.png: $(BANK_DIR)/%.odb flow/draw.tcl
	@TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(BANK_MACRO_LEFS)' \
	DRAW_DEF=$(BANK_DIR)/$*.def DRAW_IMAGE=$@ DRAW_WIDTH=$(DRAW_WIDTH) QT_QPA_PLATFORM=offscreen \
	openroad -threads $(TOOL_THREADS) -exit flow/draw.tcl > $(BANK_DIR)/draw.log 2>&1 || { tail -20 $(BANK_DIR)/draw.log; exit 1; }
	@echo "flow: $@"

DRAW_WIDTH ?= 1200
.PHONY: bank-picture bank-image
bank-picture: $(BANK_DIR)/placed.png

# Draw the routed bank for the documents
bank-image: DRAW_WIDTH = 440
bank-image: $(BANK_DIR)/$(BANK_LAST).png
	cp $< doc/images/$(BANK).png

# Take the last stage as the final layout and netlist
$(BANK_DIR)/final.def: $(BANK_DIR)/$(BANK_LAST).odb
	cp $(BANK_DIR)/$(BANK_LAST).def $@
	cp $(BANK_DIR)/$(BANK_LAST).v $(BANK_DIR)/final.v

# Merge the cell layouts into the routed bank
# The register files have no layout and stay empty cells.
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
$(BANK_DIR)/final.gds: $(BANK_DIR)/final.def flow/$(BANK)/stream.py
	@STREAM_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt STREAM_DEF=$(BANK_DIR)/final.def \
	STREAM_LEFS='$(TECH_LEF) $(CELL_LEFS) $(BANK_MACRO_LEFS)' STREAM_GDS='$(CELL_GDS)' \
	STREAM_EMPTY='fakeregfile_.*' STREAM_PIN_DATATYPE=251 STREAM_OUT=$@ \
	klayout -zz -r flow/$(BANK)/stream.py > $(BANK_DIR)/stream.log 2>&1 || { tail -20 $(BANK_DIR)/stream.log; exit 1; }
	@grep '^stream:' $(BANK_DIR)/stream.log

# Write a timing view of the routed bank for each corner, one session each
view_corner.ss := slow
view_corner.tt := typical
view_corner.ff := fast
BANK_VIEWS := $(foreach tag,ss tt ff,$(BANK_DIR)/views/$(BANK)_$(tag).lib)
$(BANK_DIR)/views/$(BANK)_%.lib: $(BANK_DIR)/$(BANK_LAST).odb $(BANK_DIR)/$(BANK_LAST).spef flow/$(BANK)/views.tcl \
	$(BANK_COMMON)
	@mkdir -p $(@D)
	@echo "flow: $(BANK) view $*"
	@export $(layout_env) VIEW_CORNER=$(view_corner.$*) VIEW_STAGE=$(BANK_LAST); \
	  $(call run_layout,$(@D)/$(BANK)_$*.log,flow/$(BANK)/views.tcl)

.PHONY: bank-gds bank-handoff
bank-gds: $(BANK_DIR)/final.gds
bank-handoff: $(BANK_DIR)/final.gds $(BANK_VIEWS)

# Hold the placed bank to its floorplan and scan targets
CHECK_DEF ?= $(BANK_DIR)/placed.def
.PHONY: bank-check
bank-check: $(BANK_DIR)/placed.odb
	@TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(BANK_MACRO_LEFS)' CHECK_DEF=$(CHECK_DEF) \
	openroad -threads $(TOOL_THREADS) -exit scripts/check_floorplan.tcl > $(BANK_DIR)/check.log 2>&1; \
	  status=$$?; grep -E '^check:|^Error' $(BANK_DIR)/check.log; exit $$status
