# Terceira-MSTB: synthesis and layout through global route

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN_NAME ?= mstb
BUILD ?= build/flow
RTL_FILELIST ?= rtl/files.f
SDC_FILE ?= constraints/mstb_func.sdc
# Runs repeat exactly only at a fixed thread count.
NUM_CORES = 4

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
KIT_LIBS = $(PDK_ROOT)/sky130A/libs.ref
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
LIB_SLOW = $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_MASTER = sky130_sram_2kbyte_1rw1r_32x512_8
KIT_SRAM_LEF = $(KIT_LIBS)/sky130_sram_macros/lef/$(SRAM_MASTER).lef
KIT_SRAM_LIB = $(KIT_LIBS)/sky130_sram_macros/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib
SRAM_LEF = $(BUILD)/sram/$(SRAM_MASTER).lef
SRAM_LIB = $(BUILD)/sram/$(SRAM_MASTER)_TT_1p8V_25C.lib

RESULTS_DIR = $(BUILD)
REPORTS_DIR = $(BUILD)/reports
LOGS = $(BUILD)/logs
SYNTH_NETLIST = $(BUILD)/synth.v
SYNTH_STAGES = $(BUILD)/synth_stages

# The SDC sources a file of the sign-off command for its port budgets.
SDC_READ_DIR ?= /opt/signoff

export DESIGN_NAME RTL_FILELIST SDC_FILE SDC_READ_DIR NUM_CORES PLATFORM_DIR TECH_LEF SC_LEF
export LIB_SLOW SRAM_LEF SRAM_LIB RESULTS_DIR REPORTS_DIR SYNTH_NETLIST SYNTH_STAGES

include tools/flow.mk

RTL_SOURCES = $(shell sed -e 's|//.*||' -e 's|#.*||' -e '/^ *+/d' $(RTL_FILELIST) 2>/dev/null)
FLOW_COMMON = flow/settings.tcl tools/flow.mk

# A stage is redone when the content of its inputs changes, not their
# dates. Each stage keeps a file of their sha256 sums, which is rewritten
# only when a sum moves, and its outputs depend on that file alone.
# Arguments: stage name, inputs, variables whose values count too.
define content_stamp
$(BUILD)/$(1).inputs: FORCE $(2)
	@mkdir -p $(BUILD) $(REPORTS_DIR) $(LOGS)
	@{ echo "$(3)"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# stage name, command; prints the run time and the log's tail on failure
define run_stage
	@start=$$(date +%s); \
	if $(2) > $(LOGS)/$(1).log 2>&1; then \
	    echo "$(1): $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -30 $(LOGS)/$(1).log; echo "$(1): FAILED, see $(LOGS)/$(1).log"; exit 1; \
	fi
endef

.PHONY: all synth floorplan pdn scan place groute picture equivalence check-floorplan \
	check-floorplan-bad clean FORCE

all: groute picture

# run-time copies of the SRAM views
$(eval $(call content_stamp,sram,flow/sram_views.tcl $(KIT_SRAM_LEF) $(KIT_SRAM_LIB),))
$(SRAM_LEF) $(SRAM_LIB) &: $(BUILD)/sram.inputs
	tclsh flow/sram_views.tcl $(KIT_SRAM_LEF) $(KIT_SRAM_LIB) $(BUILD)/sram

# synthesis
$(eval $(call content_stamp,synth,$(RTL_FILELIST) $(RTL_SOURCES) $(SDC_FILE) tools/synth.tcl $(LIB_SLOW) $(SRAM_LIB) $(TECH_LEF) $(SC_LEF) tools/flow.mk,$(RTL_FILELIST) $(SDC_FILE)))
$(SYNTH_NETLIST): $(BUILD)/synth.inputs
	@rm -rf $(SYNTH_STAGES)
	$(call run_stage,synth,$(SYNTHESIZE))
synth: $(SYNTH_NETLIST)

# layout stages, each from the database of the one before
$(eval $(call content_stamp,floorplan,$(SYNTH_NETLIST) $(SDC_FILE) $(SRAM_LEF) $(SRAM_LIB) $(LIB_SLOW) $(TECH_LEF) $(SC_LEF) flow/floorplan.tcl $(FLOW_COMMON),$(SDC_FILE)))
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call run_stage,floorplan,$(LAYOUT) flow/floorplan.tcl)
floorplan: $(BUILD)/floorplan.odb

$(eval $(call content_stamp,pdn,$(BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON),$(SDC_FILE)))
$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	$(call run_stage,pdn,$(LAYOUT) flow/pdn.tcl)
pdn: $(BUILD)/pdn.odb

$(eval $(call content_stamp,scan,$(BUILD)/pdn.odb flow/scan_insert.tcl $(FLOW_COMMON),$(SDC_FILE)))
$(BUILD)/scan.odb: $(BUILD)/scan.inputs
	$(call run_stage,scan,$(LAYOUT) flow/scan_insert.tcl)
scan: $(BUILD)/scan.odb

$(eval $(call content_stamp,place,$(BUILD)/scan.odb $(SDC_FILE) flow/place.tcl $(FLOW_COMMON),$(SDC_FILE)))
$(BUILD)/place.odb $(BUILD)/place.def $(BUILD)/place.v &: $(BUILD)/place.inputs
	$(call run_stage,place,$(LAYOUT) flow/place.tcl)
place: $(BUILD)/place.odb

$(eval $(call content_stamp,groute,$(BUILD)/place.odb flow/global_route.tcl $(FLOW_COMMON),$(SDC_FILE)))
$(BUILD)/groute.odb $(BUILD)/groute.def &: $(BUILD)/groute.inputs
	$(call run_stage,groute,$(LAYOUT) flow/global_route.tcl)
groute: $(BUILD)/groute.odb

$(eval $(call content_stamp,picture,$(BUILD)/groute.def flow/picture.tcl $(BUILD)/groute.odb $(FLOW_COMMON),))
$(BUILD)/layout.png $(BUILD)/congestion.png &: $(BUILD)/picture.inputs
	$(call run_stage,picture,$(PICTURE) flow/picture.tcl)
picture: $(BUILD)/congestion.png

# equivalence of the last netlist of the flow
equivalence: equivalence-run

# floorplan and scan targets: utilization before placement, the rest after it
CHECK = $(LAYOUT) scripts/check_floorplan.tcl
check-floorplan: $(BUILD)/place.odb $(BUILD)/scan.odb
	CHECK_DB=$(BUILD)/scan.odb CHECK_STAGE=start $(CHECK) | grep -E '^(PASS|FAIL|INFO|check_)'
	CHECK_DB=$(BUILD)/place.odb CHECK_STAGE=placed $(CHECK) | grep -E '^(PASS|FAIL|INFO|check_)'

# the same check must fail on a damaged copy of the placed design
check-floorplan-bad: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/cases
	CASE_INPUT=$(BUILD)/place.odb CASE_OUTPUT=$(BUILD)/cases/floorplan_bad.odb \
	    $(LAYOUT) tests/cases/floorplan_bad.tcl > $(BUILD)/cases/damage.log 2>&1
	@if CHECK_DB=$(BUILD)/cases/floorplan_bad.odb CHECK_STAGE=placed \
	    $(CHECK) > $(BUILD)/cases/floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-bad: the check passed a damaged floorplan"; exit 1; \
	fi
	@for fault in 'orientation:' 'halo:' 'corridor:' 'pins:' 'scan: chain [0-9]+: ' \
	    'scan: chain [0-9]+ ends on .*meta_q'; do \
	    grep -m1 -E "^FAIL $$fault" $(BUILD)/cases/floorplan_bad.log \
	        || { echo "check-floorplan-bad: no fault found for '$$fault'"; exit 1; }; \
	done
	@echo "check-floorplan-bad: every fault was caught"

clean:
	rm -rf $(BUILD)
