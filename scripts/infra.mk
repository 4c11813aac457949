# Verification of the placed bank and of the RTL

include tools/verify.mk

# Equivalence of the placed bank with its RTL
# Scan is stitched in the layout, so scan_en is held at 0 and the scan outputs are left out of both designs.
BANK_EQ_DIR := $(BANK_DIR)/equivalence
bank-equivalence: EQ_TOP = $(BANK)
bank-equivalence: EQ_DIR = $(BANK_EQ_DIR)
bank-equivalence: EQ_RTL = $(BANK_RTL) $(foreach macro,$(BANK_MACROS),rtl/models/$(macro).v)
bank-equivalence: EQ_LIBS = $(LIBS_SLOW)
bank-equivalence: EQ_BOXES = $(BANK_MACROS)
bank-equivalence: EQ_CLOCKS = clk
bank-equivalence: EQ_CONSTANTS = scan_en=0
bank-equivalence: EQ_REMOVED_PORTS = scan_out

.PHONY: bank-equivalence
bank-equivalence: $(BANK_DIR)/placed.odb
	@rm -rf $(BANK_EQ_DIR)
	@mkdir -p $(BANK_EQ_DIR)/in
	@export EQ_DB=$(BANK_DIR)/placed.odb EQ_NETLIST=$(BANK_EQ_DIR)/in/netlist.v EQ_REMOVED_PORTS='scan_out*'; \
	  $(call run_layout,$(BANK_EQ_DIR)/netlist.log,scripts/equivalence_netlist.tcl)
	@grep '^equivalence:' $(BANK_EQ_DIR)/netlist.log
	$(equivalence_check)
	@echo "equivalence: $(BANK) placed netlist equals its RTL"

# Placed bank checks, one session for each mode
bank_check_env = PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
	MACRO_LEFS='$(BANK_MACRO_LEFS)' LIBS_SLOW='$(LIBS_SLOW)' MACRO_LIBS='$(BANK_MACRO_LIBS)' \
	CHECK_DB=$(BANK_DIR)/placed.odb

.PHONY: bank-placed-check bank-placed-check-func bank-placed-check-shift
bank-placed-check: bank-placed-check-func bank-placed-check-shift

bank-placed-check-func bank-placed-check-shift: bank-placed-check-%: $(BANK_DIR)/placed.odb
	@export $(bank_check_env) CHECK_SDC=constraints/$(BANK)_$*.sdc; \
	  $(call run_layout,$(BANK_DIR)/placed_check_$*.log,scripts/check_placed.tcl)
	@grep '^placed:' $(BANK_DIR)/placed_check_$*.log

# Scan shift through every chain of a block's final database
# Every stage after scan stitching edits the scan links (hold repair in shift mode, port buffers, the ECO
# round), so the chains are traced on the database that is handed off, and the netlist written from it is
# shifted. The trace and the shift are also targets of their own, so that the probe below can give each
# a bad input.
# The kit's simulation models cover the RVT cells only, so the simulated copy of the netlist names each cell's
# RVT twin, which has the same function.
scan_netlist = sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' $(1)/netlist.v > $(1)/netlist_sim.v

BANK_SCAN_DB ?= $(BANK_DIR)/$(BANK_LAST).odb
BANK_SCAN_DIR ?= $(BANK_DIR)/scan
define bank_scan_sim
@$(call scan_netlist,$(BANK_SCAN_DIR))
$(call simulate,$(BANK_SCAN_DIR)/shift.log,lfc_scan_shift_tb,\
  -D SCAN_TOP=$(BANK) -D SCAN_CHAINS=$$(wc -l < $(BANK_SCAN_DIR)/chains.txt) \
  $(BANK_SCAN_DIR)/netlist_sim.v $(foreach macro,$(BANK_MACROS),rtl/models/$(macro).v) \
  scripts/scan_shift_tb.sv +chains=$(BANK_SCAN_DIR)/chains.txt)
endef

.PHONY: bank-scan-trace bank-scan-sim bank-scan-shift
bank-scan-trace: $(BANK_SCAN_DB)
	@rm -rf $(BANK_SCAN_DIR)
	@mkdir -p $(BANK_SCAN_DIR)
	@export SCAN_DB=$(BANK_SCAN_DB) SCAN_OUT_DIR=$(BANK_SCAN_DIR); \
	  $(call run_layout,$(BANK_SCAN_DIR)/trace.log,scripts/scan_chains.tcl)

bank-scan-sim:
	$(bank_scan_sim)

bank-scan-shift: bank-scan-trace
	$(bank_scan_sim)
	@echo "scan: $(BANK) shifts, database $(BANK_SCAN_DB)"

# Scan shift through the top's final database, with the bank's final netlist and chain table in each partition
# The top's flow is read after this file, so its folder and last stage are expanded a second time.
.SECONDEXPANSION:
TOP_SCAN_DB ?= $(TOP_DIR)/$(TOP_LAST).odb
TOP_SCAN_DIR ?= $(BUILD_DIR)/lfc_top/scan
define top_scan_sim
@$(call scan_netlist,$(TOP_SCAN_DIR))
$(call simulate,$(TOP_SCAN_DIR)/shift.log,lfc_scan_shift_tb,\
  -D SCAN_TOP=lfc_top -D SCAN_CHAINS=$$(wc -l < $(TOP_SCAN_DIR)/chains.txt) \
  $(TOP_SCAN_DIR)/netlist_sim.v $(BANK_SCAN_DIR)/netlist_sim.v \
  $(foreach macro,fakeregfile_64x64 fakeregfile_128x64,rtl/models/$(macro).v) \
  scripts/scan_shift_tb.sv +chains=$(TOP_SCAN_DIR)/chains.txt)
endef

.PHONY: top-scan-trace top-scan-sim top-scan-shift
top-scan-trace: bank-scan-shift $$(TOP_SCAN_DB)
	@rm -rf $(TOP_SCAN_DIR)
	@mkdir -p $(TOP_SCAN_DIR)
	@export SCAN_DB=$(TOP_SCAN_DB) SCAN_OUT_DIR=$(TOP_SCAN_DIR) \
	  SCAN_BLOCK_TABLES='$(BANK)=$(BANK_SCAN_DIR)/chains.txt'; \
	  $(call run_layout,$(TOP_SCAN_DIR)/trace.log,scripts/scan_chains.tcl)

top-scan-sim:
	$(top_scan_sim)

top-scan-shift: top-scan-trace
	$(top_scan_sim)
	@echo "scan: lfc_top shifts, database $(TOP_SCAN_DB), with the bank's netlist from $(BANK_SCAN_DB)"

# Probe of the scan shift check
# One scan link of each level's final database is cut. The trace of the cut database must find that chain
# broken, and the shift of the cut netlist against the good chain table must fail on that chain alone.
SCAN_PROBE_DIR := $(BUILD_DIR)/scan_probe
.PHONY: scan-cut scan-probe
scan-cut:
	@mkdir -p $(SCAN_CUT_DIR)
	@export SCAN_DB=$(SCAN_CUT_FROM) SCAN_CUT_DIR=$(SCAN_CUT_DIR); \
	  $(call run_layout,$(SCAN_CUT_DIR)/cut.log,scripts/scan_cut.tcl)

scan-probe: top-scan-shift
	scripts/scan_probe.sh $(SCAN_PROBE_DIR) $(BANK_SCAN_DB) $(BANK_SCAN_DIR) $(TOP_SCAN_DB) $(TOP_SCAN_DIR)

# Four-state reset check of the top RTL
XCHECK_DIR := $(BUILD_DIR)/xcheck
XCHECK_SOURCES := -I rtl $(sort $(wildcard rtl/lfc_*.v)) $(wildcard rtl/models/*.v) tb/xcheck_tb.sv

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	$(call simulate,$(XCHECK_DIR)/xcheck.log,lfc_xcheck_tb,$(XCHECK_SOURCES))
