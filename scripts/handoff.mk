# Hand-off views for chip integration

HANDOFF_DIR := $(BUILD_DIR)/handoff

# Parasitics of the bank as signed off
# The bank's SPEF comes from sign-off's extraction of its routed layout, which the flat timing and the
# H-tree report also read. It must be of the same layout as the bank's final DEF.
HANDOFF_BANK_SPEF_DIR ?= $(BANK_SIGNOFF_DIR)/parasitics

HANDOFF_CORNERS := ss tt ff
HANDOFF_TOP_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_func.sdc $(TOP)_shift.sdc \
	$(foreach tag,$(HANDOFF_CORNERS),$(TOP)_$(tag).lib $(TOP)_$(tag).spef)
HANDOFF_BANK_FILES := $(BANK).gds $(BANK).lef $(BANK).v $(BANK)_func.sdc $(BANK)_shift.sdc \
	$(foreach tag,$(HANDOFF_CORNERS),$(BANK)_$(tag).lib $(BANK)_$(tag).spef)
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TOP_FILES) $(HANDOFF_BANK_FILES))

.PHONY: handoff handoff-htree
handoff: $(HANDOFF_FILES) $(HANDOFF_DIR)/htree_report.txt $(HANDOFF_DIR)/MANIFEST.txt
	@echo "handoff: $(HANDOFF_DIR) holds $(words $(HANDOFF_FILES)) view files, the H-tree report and the manifest"

# Copy the layouts, netlists, timing views and constraints of both levels
# A level's netlist is written beside its final DEF.
define copy_view
	@mkdir -p $(@D)
	cp $< $@
endef
$(HANDOFF_DIR)/$(TOP).gds: $(TOP_DIR)/final.gds
	$(copy_view)
$(HANDOFF_DIR)/$(BANK).gds: $(BANK_DIR)/final.gds
	$(copy_view)
$(HANDOFF_DIR)/$(TOP).v: $(TOP_DIR)/final.def
	@mkdir -p $(@D)
	cp $(TOP_DIR)/final.v $@
$(HANDOFF_DIR)/$(BANK).v: $(BANK_DIR)/final.def
	@mkdir -p $(@D)
	cp $(BANK_DIR)/final.v $@
$(HANDOFF_DIR)/$(TOP)_%.lib: $(TOP_DIR)/views/$(TOP)_%.lib
	$(copy_view)
$(HANDOFF_DIR)/$(BANK)_%.lib: $(BANK_DIR)/views/$(BANK)_%.lib
	$(copy_view)
$(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc
	$(copy_view)
$(HANDOFF_DIR)/$(BANK)_%.sdc: constraints/$(BANK)_%.sdc
	$(copy_view)

# Take the top's parasitics as its views were timed on
# The view step copies the extraction of the top's last stage beside each view.
$(HANDOFF_DIR)/$(TOP)_%.spef: $(TOP_DIR)/views/$(TOP)_%.lib
	@mkdir -p $(@D)
	cp $(TOP_DIR)/views/$(TOP)_$*.spef $@

# Take the bank's parasitics from sign-off, once its layout is checked to be the bank's final one
# The DEFs are compared outside their GROUPS section, whose members sign-off's export may write in another order.
same_layout = cmp -s <(sed '/^GROUPS /,/^END GROUPS/d' $(1)) <(sed '/^GROUPS /,/^END GROUPS/d' $(2))
BANK_HANDOFF_SPEFS := $(addprefix $(HANDOFF_DIR)/$(BANK)_,$(addsuffix .spef,$(HANDOFF_CORNERS)))
$(HANDOFF_DIR)/$(BANK)_ss.spef: $(HANDOFF_BANK_SPEF_DIR)/SS.spef
$(HANDOFF_DIR)/$(BANK)_tt.spef: $(HANDOFF_BANK_SPEF_DIR)/TT.spef
$(HANDOFF_DIR)/$(BANK)_ff.spef: $(HANDOFF_BANK_SPEF_DIR)/FF.spef
$(BANK_HANDOFF_SPEFS): $(BANK_DIR)/final.def
	@mkdir -p $(@D)
	@$(call same_layout,$(HANDOFF_BANK_SPEF_DIR)/../layout/final.def,$(BANK_DIR)/final.def) || \
	  { echo "handoff: $(HANDOFF_BANK_SPEF_DIR) holds parasitics of another layout than $(BANK_DIR)/final.def"; exit 1; }
	cp $(filter %.spef,$^) $@

# Write each level's abstract from its final database
# The top's ECO round and the bank's routing stage write abstracts of their own, but a level's final database
# may be a later stage, so the hand-off writes both again.
define write_abstract
	@mkdir -p $(@D)
	@echo "handoff: abstract $@"
	@mkdir -p $(HANDOFF_DIR)/logs
	@export ABSTRACT_DB=$< ABSTRACT_LEF=$@; $(call run_layout,$(HANDOFF_DIR)/logs/$(notdir $(basename $@))_lef.log,flow/abstract.tcl)
endef
$(HANDOFF_DIR)/$(TOP).lef: $(TOP_DIR)/$(TOP_LAST).odb flow/abstract.tcl
	$(write_abstract)
$(HANDOFF_DIR)/$(BANK).lef: $(BANK_DIR)/$(BANK_LAST).odb flow/abstract.tcl
	$(write_abstract)

# Report the H-tree taps and insertion at SS and FF, one session each
# The report reads the hand-off's own netlists and parasitics, so that its figures belong to the views.
HTREE_DIR := $(HANDOFF_DIR)/htree
htree_libs.SS = $(LIBS_SLOW)
htree_libs.FF = $(LIBS_FAST)
htree_tag.SS := ss
htree_tag.FF := ff

$(HTREE_DIR)/htree_%.txt: scripts/htree_report.tcl $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(BANK).v \
		$(HANDOFF_DIR)/$(TOP)_ss.spef $(HANDOFF_DIR)/$(TOP)_ff.spef \
		$(HANDOFF_DIR)/$(BANK)_ss.spef $(HANDOFF_DIR)/$(BANK)_ff.spef constraints/$(TOP)_func.sdc
	@mkdir -p $(@D)
	@echo "handoff: H-tree report at $*"
	@export HTREE_CORNER=$* HTREE_REPORT=$@.new HTREE_LIBS='$(htree_libs.$*)' \
	  MACRO_LIBS='$(BANK_MACRO_LIBS) $(TOP_MACRO_LIBS)' \
	  BANK_NETLIST=$(HANDOFF_DIR)/$(BANK).v BANK_SPEF=$(HANDOFF_DIR)/$(BANK)_$(htree_tag.$*).spef \
	  TOP_NETLIST=$(HANDOFF_DIR)/$(TOP).v TOP_SPEF=$(HANDOFF_DIR)/$(TOP)_$(htree_tag.$*).spef \
	  TOP_SDC=constraints/$(TOP)_func.sdc; \
	  $(call run_layout,$(HTREE_DIR)/htree_$*.log,scripts/htree_report.tcl)
	@grep '^htree:' $(HTREE_DIR)/htree_$*.log
	@grep -q '^result at $*: PASS' $@.new || { echo "handoff: H-tree report at $* failed, see $@.new"; exit 1; }
	@mv $@.new $@

$(HANDOFF_DIR)/htree_report.txt: $(HTREE_DIR)/htree_SS.txt $(HTREE_DIR)/htree_FF.txt
	{ cat $(HTREE_DIR)/htree_SS.txt; echo; cat $(HTREE_DIR)/htree_FF.txt; } > $@
	@echo "handoff: wrote $@"

handoff-htree: $(HANDOFF_DIR)/htree_report.txt

# Write the manifest
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) $(HANDOFF_DIR)/htree_report.txt scripts/handoff_manifest.sh
	@HANDOFF_DIR=$(HANDOFF_DIR) TOP=$(TOP) BANK=$(BANK) TOP_DIR=$(TOP_DIR) BANK_DIR=$(BANK_DIR) \
	  TOP_LAST=$(TOP_LAST) BANK_LAST=$(BANK_LAST) BANK_SPEF_DIR=$(HANDOFF_BANK_SPEF_DIR) \
	  scripts/handoff_manifest.sh > $@.new
	@mv $@.new $@
	@echo "handoff: wrote $@"
