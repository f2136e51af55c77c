# Terceira-MSTB: synthesis and layout to GDS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN_NAME ?= mstb
BUILD ?= build/flow
RTL_FILELIST ?= rtl/files.f
SDC_FILE ?= constraints/mstb_func.sdc
SHIFT_SDC_FILE ?= constraints/mstb_shift.sdc
# Runs repeat exactly only at a fixed thread count.
NUM_CORES ?= 8
# placer seed trials; empty takes the seed of the settings
PLACE_SEED ?=
# a Python that has the klayout module
PYTHON_EXE ?= python3

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
KIT_LIBS = $(PDK_ROOT)/sky130A/libs.ref
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
LIB_SLOW = $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST = $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
RC_RULES_MAX = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_RULES_MIN = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
KIT_CELL_GDS = $(KIT_LIBS)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
KIT_SRAM_GDS = $(KIT_LIBS)/sky130_sram_macros/gds/$(SRAM_MASTER).gds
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
export LIB_FAST RC_RULES_MAX RC_RULES_MIN SHIFT_SDC_FILE PLACE_SEED

include tools/flow.mk

MERGE_GDS = QT_QPA_PLATFORM=offscreen klayout -zz -r

RTL_SOURCES = $(shell sed -e 's|//.*||' -e 's|#.*||' -e '/^ *+/d' $(RTL_FILELIST) 2>/dev/null)
FLOW_COMMON = flow/settings.tcl tools/flow.mk

# A stage is redone when the content of its inputs changes, not their
# dates. Each stage keeps a file of their sha256 sums, which is rewritten
# only when a sum moves, and its outputs depend on that file alone.
# Arguments: stage name, inputs, variables whose values count too, and
# the folder of the stamp if not $(BUILD).
define content_stamp
$(or $(4),$(BUILD))/$(1).inputs: FORCE $(2)
	@mkdir -p $(or $(4),$(BUILD)) $(REPORTS_DIR) $(LOGS)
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

.PHONY: all synth floorplan pdn scan place cts groute antenna route eco fill final final-timing gds picture \
	equivalence check-floorplan \
	check-floorplan-bad spares clean FORCE

all: gds final-timing picture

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

$(eval $(call content_stamp,place,$(BUILD)/scan.odb $(SDC_FILE) flow/place.tcl flow/spares.tcl flow/regions.tcl flow/wire_demand.tcl $(FLOW_COMMON),$(SDC_FILE) $(PLACE_SEED)))
$(BUILD)/place.odb $(BUILD)/place.def $(BUILD)/place.v &: $(BUILD)/place.inputs
	$(call run_stage,place,$(LAYOUT) flow/place.tcl)
place: $(BUILD)/place.odb

$(eval $(call content_stamp,cts,$(BUILD)/place.odb $(SDC_FILE) $(SHIFT_SDC_FILE) $(LIB_FAST) flow/cts.tcl \
    flow/gate_split.tcl flow/clock_trunk.tcl flow/scan_order.tcl $(FLOW_COMMON),$(SDC_FILE)))
$(BUILD)/cts.odb $(BUILD)/cts.def &: $(BUILD)/cts.inputs
	$(call run_stage,cts,$(LAYOUT) flow/cts.tcl)
cts: $(BUILD)/cts.odb

$(eval $(call content_stamp,groute,$(BUILD)/cts.odb flow/global_route.tcl flow/overflow_table.tcl $(FLOW_COMMON),$(SDC_FILE)))
$(BUILD)/groute.odb $(BUILD)/groute.def &: $(BUILD)/groute.inputs
	$(call run_stage,groute,$(LAYOUT) flow/global_route.tcl)
groute: $(BUILD)/groute.odb

$(eval $(call content_stamp,antenna,$(BUILD)/groute.odb flow/antenna.tcl $(FLOW_COMMON),$(SDC_FILE)))
$(BUILD)/antenna.odb: $(BUILD)/antenna.inputs
	$(call run_stage,antenna,$(LAYOUT) flow/antenna.tcl)
antenna: $(BUILD)/antenna.odb

$(eval $(call content_stamp,route,$(BUILD)/antenna.odb flow/detail_route.tcl $(FLOW_COMMON),$(SDC_FILE)))
$(BUILD)/route.odb $(BUILD)/route.def &: $(BUILD)/route.inputs
	$(call run_stage,route,$(LAYOUT) flow/detail_route.tcl)
route: $(BUILD)/route.odb

# The routed repairs are timed on the sign-off command's own parasitics of
# the layout before them, extracted into a folder of their own.
# Argument: the stage whose DEF is extracted
define signoff_extraction
$(eval $(call content_stamp,extract_$(1),$(BUILD)/$(1).def $(SYNTH_NETLIST) $(SRAM_LEF),,))
$(BUILD)/extract_$(1)/signoff/parasitics/$(SLOW_CORNER).spef: $(BUILD)/extract_$(1).inputs
	@rm -rf $(BUILD)/extract_$(1) && mkdir -p $(BUILD)/extract_$(1)
	@ln -s ../$(1).def $(BUILD)/extract_$(1)/final.def
	@ln -s ../synth.v $(BUILD)/extract_$(1)/synth.v
	@ln -s ../sram $(BUILD)/extract_$(1)/sram
	$$(call run_stage,extract_$(1),signoff run signoff/mstb.toml -D layout=$(BUILD)/extract_$(1) \
	    --only parasitics --out $(BUILD)/extract_$(1)/signoff)
	@for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	    test -s $(BUILD)/extract_$(1)/signoff/parasitics/$$$$corner.spef \
	        || { echo "extract_$(1): no parasitics for $$$$corner"; exit 1; }; \
	done
endef
SLOW_CORNER = ss_100C_1v60
FAST_CORNER = ff_n40C_1v95

# Arguments: the stage written, the stage it repairs
define routed_repair
$(eval $(call content_stamp,$(1),$(BUILD)/$(2).odb $(BUILD)/extract_$(2)/signoff/parasitics/$(SLOW_CORNER).spef \
    flow/eco.tcl $(SHIFT_SDC_FILE) $(LIB_FAST) $(FLOW_COMMON),$(SDC_FILE)))
$(BUILD)/$(1).odb $(BUILD)/$(1).def &: $(BUILD)/$(1).inputs
	$$(call run_stage,$(1),REPAIR_FROM=$(2) REPAIR_TO=$(1) \
	    SIGNOFF_SPEF_DIR=$(BUILD)/extract_$(2)/signoff/parasitics $(LAYOUT) flow/eco.tcl)
endef

# two rounds: the first on the routed design, the second on what it left
$(eval $(call signoff_extraction,route))
$(eval $(call routed_repair,repair,route))
$(eval $(call signoff_extraction,repair))
$(eval $(call routed_repair,eco,repair))
eco: $(BUILD)/eco.odb

$(eval $(call content_stamp,fill,$(BUILD)/eco.odb flow/fill.tcl $(FLOW_COMMON),))
$(BUILD)/fill.odb: $(BUILD)/fill.inputs
	$(call run_stage,fill,$(LAYOUT) flow/fill.tcl)
fill: $(BUILD)/fill.odb

$(eval $(call content_stamp,final,$(BUILD)/fill.odb flow/final.tcl $(FLOW_COMMON),$(SDC_FILE)))
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(BUILD)/final.inputs
	$(call run_stage,final,$(LAYOUT) flow/final.tcl)
final: $(BUILD)/final.def

# Final timing, on the sign-off command's own extraction of the final DEF
$(eval $(call signoff_extraction,final))
$(eval $(call content_stamp,final_timing,$(BUILD)/final.odb $(BUILD)/extract_final/signoff/parasitics/$(SLOW_CORNER).spef \
    flow/final_timing.tcl $(SHIFT_SDC_FILE) $(LIB_FAST) $(FLOW_COMMON),$(SDC_FILE)))
$(REPORTS_DIR)/final_timing.txt: $(BUILD)/final_timing.inputs
	$(call run_stage,final_timing,SIGNOFF_SPEF_DIR=$(BUILD)/extract_final/signoff/parasitics $(LAYOUT) flow/final_timing.tcl)
final-timing: $(REPORTS_DIR)/final_timing.txt

# GDS: the routed DEF with the kit's cell layouts and the SRAM's
$(eval $(call content_stamp,gds,$(BUILD)/final.def flow/gds.py $(KIT_CELL_GDS) $(KIT_SRAM_GDS) $(SRAM_LEF),))
$(BUILD)/final.gds: $(BUILD)/gds.inputs
	$(call run_stage,gds,$(MERGE_GDS) flow/gds.py -rd def_file=$(BUILD)/final.def -rd out=$@ \
	    -rd tech_lef=$(TECH_LEF) -rd cell_lef=$(SC_LEF) -rd sram_lef=$(SRAM_LEF) \
	    -rd layer_map=$(PLATFORM_DIR)/sky130hd.lyt -rd cell_gds=$(KIT_CELL_GDS) -rd sram_gds=$(KIT_SRAM_GDS))
gds: $(BUILD)/final.gds

# Hand-off views, each written in a session of its own from the final
# database of one layout folder. That is the base flow's, unless
# VIEW_LAYOUT names another that holds the same final files and sram/
# views, such as an ECO's. The netlist and the SPEF files are not written
# here: they are the ones that the sign-off run in SIGNOFF_OUT exported and
# extracted, and the timing models and constraints are written on them.
VIEW_LAYOUT ?= $(BUILD)
# The views' rules name the sign-off folder as the Makefile is read, before
# the sign-off target below sets its default.
SIGNOFF_OUT ?= $(BUILD)/signoff
VIEWS = $(VIEW_LAYOUT)/views
VIEW_DB = $(VIEW_LAYOUT)/final.odb
VIEW_GDS = $(VIEW_LAYOUT)/final.gds
VIEW_SRAM_LEF = $(VIEW_LAYOUT)/sram/$(notdir $(SRAM_LEF))
VIEW_SRAM_LIB = $(VIEW_LAYOUT)/sram/$(notdir $(SRAM_LIB))
VIEW_SCRATCH = $(VIEWS)/scratch
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_LIB_ss_100C_1v60 = $(LIB_SLOW)
VIEW_LIB_tt_025C_1v80 = $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEW_LIB_ff_n40C_1v95 = $(LIB_FAST)
VIEW_SPEF_SLOW = $(VIEWS)/$(DESIGN_NAME)_ss_100C_1v60.spef
VIEW_SPEF_FAST = $(VIEWS)/$(DESIGN_NAME)_ff_n40C_1v95.spef
VIEW_MODES = func shift
VIEW_SDC_func = $(SDC_FILE)
VIEW_SDC_shift = $(SHIFT_SDC_FILE)
SHIFT_MODEL_CORNERS = ss_100C_1v60 ff_n40C_1v95
VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN_NAME), .gds .v .pg.v .lef \
    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
    $(foreach corner,$(SHIFT_MODEL_CORNERS),_shift_$(corner).lib) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
VIEW_COMMON = $(VIEW_DB) $(TECH_LEF) $(SC_LEF) $(VIEW_SRAM_LEF) flow/views.tcl $(FLOW_COMMON)
WRITE_VIEW = VIEW_DB=$(VIEW_DB) SRAM_LEF=$(VIEW_SRAM_LEF) SRAM_LIB=$(VIEW_SRAM_LIB) $(LAYOUT) flow/views.tcl

# The sessions keep their content stamps and logs among the views, so
# that they only read the layout folder. LOGS is private to the views,
# because a stage that they rebuild must still log into $(LOGS).
VIEW_STAMPS = $(VIEWS)/inputs
$(VIEW_FILES): private LOGS = $(VIEWS)/logs


# A session writes into a scratch folder of its own, and its files move in
# only when each is there and not empty, so a failed run leaves no view
# newer than its inputs.
# Arguments: session name, file names
define keep_views
	@for file in $(2); do \
	    [ -s $(VIEW_SCRATCH)/$(1)/$$file ] || { echo "$(1): $$file is missing or empty"; exit 1; }; \
	done
	@cd $(VIEW_SCRATCH)/$(1) && mv $(2) $(abspath $(VIEWS))/
endef

# Copies: the GDS from the layout folder, the netlists (with and without
# supply pins) and each corner's SPEF from the sign-off folder. A new sign-off run redoes them, and the
# views written on them, by their content.
# Arguments: session name, source, file name
define copy_view
$(eval $(call content_stamp,views_$(1),$(2),,$(VIEW_STAMPS)))
$(VIEWS)/$(3): $(VIEW_STAMPS)/views_$(1).inputs
	@rm -rf $(VIEW_SCRATCH)/$(1) && mkdir -p $(VIEWS)/logs $(VIEW_SCRATCH)/$(1)
	cp $(2) $(VIEW_SCRATCH)/$(1)/$(3)
	$$(call keep_views,$(1),$(3))
endef
$(eval $(call copy_view,gds,$(VIEW_GDS),$(DESIGN_NAME).gds))
$(eval $(call copy_view,netlist,$(SIGNOFF_OUT)/layout/final.v,$(DESIGN_NAME).v))
$(eval $(call copy_view,pg_netlist,$(SIGNOFF_OUT)/layout/final.pg.v,$(DESIGN_NAME).pg.v))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call copy_view,spef_$(corner),$(SIGNOFF_OUT)/parasitics/$(corner).spef,$(DESIGN_NAME)_$(corner).spef)))

$(eval $(call content_stamp,views_abstract,$(VIEW_COMMON),,$(VIEW_STAMPS)))
$(VIEWS)/$(DESIGN_NAME).lef: $(VIEW_STAMPS)/views_abstract.inputs
	@rm -rf $(VIEW_SCRATCH)/abstract && mkdir -p $(VIEWS)/logs $(VIEW_SCRATCH)/abstract
	$(call run_stage,views_abstract,VIEW=abstract VIEW_LEF=$(VIEW_SCRATCH)/abstract/$(DESIGN_NAME).lef $(WRITE_VIEW))
	$(call keep_views,abstract,$(DESIGN_NAME).lef)

# write_timing_model counts the clock ports' driving cell into every arc,
# so the timing models are written from copies of the SDC without them.
define timing_sdc
$(VIEWS)/timing_$(1).sdc: $(VIEW_SDC_$(1))
	@mkdir -p $(VIEWS)
	sed '/^ *set_driving_cell /d' $$< > $$@
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call timing_sdc,$(mode))))

# Timing models, one session a corner and mode, each on the sign-off SPEF
# of its corner. With several corners loaded, the fast model would take
# the slow clock-to-output delays and hide hold misses at the top.
# Arguments: corner, mode, prefix of the file name
define timing_model
$(eval $(call content_stamp,views_$(3)$(1),$(VIEW_COMMON) $(VIEWS)/timing_$(2).sdc $(VIEW_LIB_$(1)) $(VIEW_SRAM_LIB) \
    $(VIEWS)/$(DESIGN_NAME)_$(1).spef $(SDC_READ_DIR)/sdc.tcl,$(1),$(VIEW_STAMPS)))
$(VIEWS)/$(DESIGN_NAME)_$(3)$(1).lib: $(VIEW_STAMPS)/views_$(3)$(1).inputs
	@rm -rf $(VIEW_SCRATCH)/$(3)$(1) && mkdir -p $(VIEWS)/logs $(VIEW_SCRATCH)/$(3)$(1)
	$$(call run_stage,views_$(3)$(1),VIEW=model VIEW_CELL_LIB=$(VIEW_LIB_$(1)) VIEW_SDC=$(VIEWS)/timing_$(2).sdc \
	    VIEW_SPEF=$(VIEWS)/$(DESIGN_NAME)_$(1).spef VIEW_LIBERTY=$(VIEW_SCRATCH)/$(3)$(1)/$$(notdir $$@) $(WRITE_VIEW))
	$$(call keep_views,$(3)$(1),$$(notdir $$@))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_model,$(corner),func,)))
$(foreach corner,$(SHIFT_MODEL_CORNERS),$(eval $(call timing_model,$(corner),shift,shift_)))

# The constraints as sign-off reads them, written out so that they no
# longer source the sign-off helper. Budgets then name the register
# nearest the mean clock arrival at both corners, on the sign-off SPEF.
define view_mode
$(eval $(call content_stamp,views_$(1),$(VIEW_COMMON) $(VIEW_SDC_$(1)) $(LIB_SLOW) $(LIB_FAST) $(VIEW_SRAM_LIB) \
    $(VIEW_SPEF_SLOW) $(VIEW_SPEF_FAST) $(SDC_READ_DIR)/sdc.tcl,$(1),$(VIEW_STAMPS)))
$(VIEWS)/$(DESIGN_NAME)_$(1).sdc: $(VIEW_STAMPS)/views_$(1).inputs
	@rm -rf $(VIEW_SCRATCH)/$(1) && mkdir -p $(VIEWS)/logs $(VIEW_SCRATCH)/$(1)
	$$(call run_stage,views_$(1),VIEW=constraints VIEW_SDC=$(VIEW_SDC_$(1)) VIEW_SPEF_SLOW=$(VIEW_SPEF_SLOW) \
	    VIEW_SPEF_FAST=$(VIEW_SPEF_FAST) VIEW_SDC_OUT=$(VIEW_SCRATCH)/$(1)/$$(notdir $$@) $(WRITE_VIEW))
	$$(call keep_views,$(1),$$(notdir $$@))
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode,$(mode))))

views: $(VIEW_FILES)
	@rm -rf $(VIEW_SCRATCH)
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS)"
.PHONY: views

# The hand-off folder: the views, the Gray and clock reports and a manifest.
# It takes the views that exist and builds no layout, so that a source
# changed after sign-off cannot put a new layout under the old verdict.
# The reports judge the routed design of the same layout folder, and the
# manifest refuses a sign-off report of any configuration but HANDOFF_CONFIG.
# It also refuses a GDS or layout that the report does not list with the
# same sum, and a netlist or SPEF unlike the sign-off folder's.
HANDOFF = $(VIEW_LAYOUT)/handoff
HANDOFF_CONFIG = $(DESIGN_NAME)
HANDOFF_FILES = $(VIEW_FILES) $(OWN_BUILD)/gray.txt=$(DESIGN_NAME)_gray_report.txt \
    $(OWN_BUILD)/clock.txt=$(DESIGN_NAME)_clock_report.txt
HANDOFF_SIGNOFF_FILES = --signoff-input $(VIEW_GDS)=$(DESIGN_NAME).gds --signoff-input $(VIEW_LAYOUT)/final.def \
    --signoff-input $(VIEW_SRAM_LEF) --signoff-output $(SIGNOFF_OUT)/layout/final.v=$(DESIGN_NAME).v \
    --signoff-output $(SIGNOFF_OUT)/layout/final.pg.v=$(DESIGN_NAME).pg.v \
    $(foreach corner,$(VIEW_CORNERS),--signoff-output $(SIGNOFF_OUT)/parasitics/$(corner).spef=$(DESIGN_NAME)_$(corner).spef)
HANDOFF_MANIFEST = $(PYTHON_EXE) scripts/handoff_manifest.py --design $(DESIGN_NAME) \
    --config $(HANDOFF_CONFIG) --manifest $(DESIGN_NAME)_manifest.txt
handoff-set:
	@rm -rf $(HANDOFF) $(HANDOFF).partial
	@[ -s $(VIEW_LAYOUT)/final.def ] || { echo "handoff: no routed layout at $(VIEW_LAYOUT)/final.def"; exit 1; }
	@mkdir -p $(OWN_BUILD)
	@for check in gray-report clock-report; do \
	    log=$(OWN_BUILD)/$$check.log; \
	    $(MAKE) --no-print-directory $$check ROUTED_DEF=$(VIEW_LAYOUT)/final.def > $$log 2>&1 \
	        || { tail -5 $$log; echo "handoff: $$check failed, see $$log"; exit 1; }; \
	    echo "handoff: $$check: $$(grep -c '^PASS ' $$log) passed, see $$log"; \
	done
	@$(HANDOFF_MANIFEST) --report $(SIGNOFF_OUT)/report.json --out $(HANDOFF) $(HANDOFF_SIGNOFF_FILES) $(HANDOFF_FILES)
.PHONY: handoff-set

# the layout's hand-off set, under the verdict of its sign-off run
handoff:
	$(MAKE) --no-print-directory views VIEW_LAYOUT=$(BUILD) SIGNOFF_OUT=$(SIGNOFF_OUT)
	$(MAKE) --no-print-directory handoff-set VIEW_LAYOUT=$(BUILD) HANDOFF_CONFIG=$(DESIGN_NAME) \
	    SIGNOFF_OUT=$(SIGNOFF_OUT)
.PHONY: handoff

# The manifest must refuse a missing or empty file, a sign-off report
# that is missing, cut short, without a verdict or of another
# configuration, and a file that is not the sign-off run's. The last cases
# take a small sign-off folder made here, which must first be accepted.
HANDOFF_CASES = $(BUILD)/cases/handoff
HANDOFF_CASE_RUN = $(HANDOFF_CASES)/signoff
HANDOFF_CASE_SPEF = $(HANDOFF_CASE_RUN)/parasitics/ss_100C_1v60.spef
HANDOFF_CASE = $(HANDOFF_MANIFEST) --report $(HANDOFF_CASE_RUN)/report.json \
    --signoff-input $(HANDOFF_CASES)/layout.gds=$(DESIGN_NAME).gds \
    --signoff-output $(HANDOFF_CASE_RUN)/layout/final.v=$(DESIGN_NAME).v \
    --signoff-output $(HANDOFF_CASE_SPEF)=$(DESIGN_NAME)_ss_100C_1v60.spef
# GDS, netlist and SPEF to hand off
handoff_case_files = $(HANDOFF_CASES)/$(1)=$(DESIGN_NAME).gds $(HANDOFF_CASES)/$(2)=$(DESIGN_NAME).v \
    $(HANDOFF_CASES)/$(3)=$(DESIGN_NAME)_ss_100C_1v60.spef
handoff-bad:
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)
	@echo view > $(HANDOFF_CASES)/view.txt && : > $(HANDOFF_CASES)/empty.txt
	@status=0; $(HANDOFF_MANIFEST) --report $(HANDOFF_CASES)/report.json --out $(HANDOFF_CASES)/out \
	    $(HANDOFF_CASES)/view.txt $(HANDOFF_CASES)/absent.txt $(HANDOFF_CASES)/empty.txt \
	    > $(HANDOFF_CASES)/missing.log 2>&1 || status=1; \
	$(call expect_failure,$(HANDOFF_CASES)/missing.log,'^handoff: no sign-off report at ' \
	    '^handoff: missing file .*absent.txt' '^handoff: empty file .*empty.txt')
	@status=0; $(HANDOFF_MANIFEST) --report tests/cases/handoff_report_cut.json --out $(HANDOFF_CASES)/out \
	    $(HANDOFF_CASES)/view.txt > $(HANDOFF_CASES)/cut.log 2>&1 || status=1; \
	$(call expect_failure,$(HANDOFF_CASES)/cut.log,'^handoff: the sign-off report .* cannot be read')
	@status=0; $(HANDOFF_MANIFEST) --report tests/cases/handoff_report_no_verdict.json --out $(HANDOFF_CASES)/out \
	    $(HANDOFF_CASES)/view.txt > $(HANDOFF_CASES)/no_verdict.log 2>&1 || status=1; \
	$(call expect_failure,$(HANDOFF_CASES)/no_verdict.log,'^handoff: the sign-off report .* has no verdict')
	@status=0; $(HANDOFF_MANIFEST) --report tests/cases/handoff_report_no_name.json --out $(HANDOFF_CASES)/out \
	    $(HANDOFF_CASES)/view.txt > $(HANDOFF_CASES)/no_name.log 2>&1 || status=1; \
	$(call expect_failure,$(HANDOFF_CASES)/no_name.log,'^handoff: the sign-off report .* names no configuration')
	@status=0; $(HANDOFF_MANIFEST) --report tests/cases/handoff_report_other_config.json --out $(HANDOFF_CASES)/out \
	    $(HANDOFF_CASES)/view.txt > $(HANDOFF_CASES)/other_config.log 2>&1 || status=1; \
	$(call expect_failure,$(HANDOFF_CASES)/other_config.log, \
	    '^handoff: the sign-off report .* is the verdict of mstb_spare instead of $(HANDOFF_CONFIG)$$')
	@mkdir -p $(HANDOFF_CASE_RUN)/layout $(HANDOFF_CASE_RUN)/parasitics
	@cd $(HANDOFF_CASES) && echo layout > layout.gds && echo netlist > netlist.v && echo parasitics > parasitics.spef \
	    && echo "other layout" > other.gds && echo "other netlist" > other.v && echo "other parasitics" > other.spef \
	    && echo "layout after sign-off" > changed.def
	@cp $(HANDOFF_CASES)/netlist.v $(HANDOFF_CASE_RUN)/layout/final.v
	@cp $(HANDOFF_CASES)/parasitics.spef $(HANDOFF_CASE_SPEF)
	@printf '{"name": "%s", "verdict": "PASS", "inputs": {"%s": "%s", "%s": "%s"}}\n' $(HANDOFF_CONFIG) \
	    $(HANDOFF_CASES)/layout.gds $$(sha256sum < $(HANDOFF_CASES)/layout.gds | cut -d ' ' -f 1) \
	    $(HANDOFF_CASES)/changed.def $$(echo "layout at sign-off" | sha256sum | cut -d ' ' -f 1) \
	    > $(HANDOFF_CASE_RUN)/report.json
	@$(HANDOFF_CASE) --out $(HANDOFF_CASES)/accepted $(call handoff_case_files,layout.gds,netlist.v,parasitics.spef) \
	    > $(HANDOFF_CASES)/accepted.log 2>&1 || { cat $(HANDOFF_CASES)/accepted.log; echo "$@: the sound case was refused"; exit 1; }
	@[ $$(grep -c ' by the sign-off run as ' $(HANDOFF_CASES)/accepted/$(DESIGN_NAME)_manifest.txt) -eq 3 ] \
	    || { echo "$@: the manifest does not tie three files to the sign-off run"; exit 1; }
	@status=0; $(HANDOFF_CASE) --out $(HANDOFF_CASES)/out $(call handoff_case_files,layout.gds,other.v,parasitics.spef) \
	    > $(HANDOFF_CASES)/other_netlist.log 2>&1 || status=1; \
	$(call expect_failure,$(HANDOFF_CASES)/other_netlist.log, \
	    '^handoff: $(DESIGN_NAME).v differs from .*/layout/final.v of the sign-off run$$')
	@status=0; $(HANDOFF_CASE) --out $(HANDOFF_CASES)/out $(call handoff_case_files,layout.gds,netlist.v,other.spef) \
	    > $(HANDOFF_CASES)/other_spef.log 2>&1 || status=1; \
	$(call expect_failure,$(HANDOFF_CASES)/other_spef.log, \
	    '^handoff: $(DESIGN_NAME)_ss_100C_1v60.spef differs from .*/parasitics/ss_100C_1v60.spef of the sign-off run$$')
	@status=0; $(HANDOFF_CASE) --out $(HANDOFF_CASES)/out $(call handoff_case_files,other.gds,netlist.v,parasitics.spef) \
	    > $(HANDOFF_CASES)/other_gds.log 2>&1 || status=1; \
	$(call expect_failure,$(HANDOFF_CASES)/other_gds.log, \
	    '^handoff: $(DESIGN_NAME).gds differs from .*/layout.gds of the sign-off run$$')
	@status=0; $(HANDOFF_CASE) --out $(HANDOFF_CASES)/out $(call handoff_case_files,layout.gds,netlist.v,parasitics.spef) \
	    --signoff-output $(HANDOFF_CASE_RUN)/parasitics/ff_n40C_1v95.spef=$(DESIGN_NAME)_ss_100C_1v60.spef \
	    --signoff-input $(HANDOFF_CASES)/changed.def --signoff-input $(HANDOFF_CASES)/netlist.v \
	    > $(HANDOFF_CASES)/not_signed.log 2>&1 || status=1; \
	$(call expect_failure,$(HANDOFF_CASES)/not_signed.log, \
	    '^handoff: the sign-off run left no .*/parasitics/ff_n40C_1v95.spef$$' \
	    '^handoff: .*/changed.def differs from .*/changed.def as the sign-off run read it$$' \
	    '^handoff: the sign-off report .* lists no sum of .*/netlist.v$$')
	@if [ -e $(HANDOFF_CASES)/out ]; then echo "handoff-bad: a refused hand-off left files behind"; exit 1; fi
.PHONY: handoff-bad

$(eval $(call content_stamp,picture,$(BUILD)/groute.def flow/picture.tcl $(BUILD)/groute.odb $(FLOW_COMMON),))
$(BUILD)/layout.png $(BUILD)/congestion.png &: $(BUILD)/picture.inputs
	$(call run_stage,picture,$(PICTURE) flow/picture.tcl)
picture: $(BUILD)/congestion.png

# Overflow of the route after the tree by layer, region and net, read from
# the tree's database and the two reports that the global route stage
# keeps of its first route. It builds no layout.
CONGESTION_DB = $(BUILD)/cts.odb
CONGESTION_GCELLS = $(REPORTS_DIR)/congestion.rpt
CONGESTION_TABLE = $(REPORTS_DIR)/groute_overflow.txt
CONGESTION_TEXT = $(REPORTS_DIR)/congestion.txt
CONGESTION_RUN = LAYOUT_DB=$(CONGESTION_DB) LAYOUT_STAGE=tree OUT_DIR=$(REPORTS_DIR) CONGESTION_REPORT=$(1) \
    OVERFLOW_TABLE=$(CONGESTION_TABLE) CONGESTION_OUT=$(2) $(LAYOUT) scripts/congestion_report.tcl
$(eval $(call content_stamp,congestion,$(CONGESTION_DB) $(CONGESTION_GCELLS) $(CONGESTION_TABLE) $(SRAM_LEF) \
    scripts/congestion_report.tcl scripts/layout_common.tcl flow/regions.tcl,))
$(CONGESTION_TEXT): $(BUILD)/congestion.inputs
	$(call run_stage,congestion,$(call CONGESTION_RUN,$(CONGESTION_GCELLS),$@))
congestion: $(CONGESTION_TEXT)
	@cat $<

# The report must refuse a gcell report cut off inside a record.
congestion-bad: $(SRAM_LEF)
	@mkdir -p $(OWN_BUILD)/cases
	@head -n $$(( $$(wc -l < $(CONGESTION_GCELLS)) / 2 - 1 )) $(CONGESTION_GCELLS) > $(OWN_BUILD)/cases/congestion_cut.rpt
	@status=0; $(call CONGESTION_RUN,$(OWN_BUILD)/cases/congestion_cut.rpt,$(OWN_BUILD)/cases/congestion.txt) \
	    > $(OWN_BUILD)/cases/congestion.log 2>&1 || status=1; \
	$(call expect_failure,$(OWN_BUILD)/cases/congestion.log,'^FAIL run: .*congestion_cut.rpt has [0-9]+ lines. not whole records of four')
.PHONY: congestion congestion-bad

# What the south row carries after the tree: cells by kind, nets across
# cuts of the row by kind against its tracks, and the router's excess there.
ROW_COUNT_TEXT = $(REPORTS_DIR)/row_count.txt
ROW_COUNT_RUN = python3 scripts/row_count.py --def $(BUILD)/cts.def --lef $(SC_LEF) --lef $(SRAM_LEF) \
    --tech-lef $(TECH_LEF) --settings flow/settings.tcl --congestion $(1)
$(eval $(call content_stamp,row_count,$(BUILD)/cts.def $(CONGESTION_GCELLS) $(SRAM_LEF) scripts/row_count.py \
    flow/settings.tcl,))
$(ROW_COUNT_TEXT): $(BUILD)/row_count.inputs
	$(call ROW_COUNT_RUN,$(CONGESTION_GCELLS)) > $@.new && mv $@.new $@
row-count: $(ROW_COUNT_TEXT)
	@cat $<

# The count must refuse a gcell report without records.
row-count-bad: $(SRAM_LEF)
	@mkdir -p $(OWN_BUILD)/cases
	@grep -v 'bbox' $(CONGESTION_GCELLS) > $(OWN_BUILD)/cases/row_count_nobox.rpt
	@status=0; $(call ROW_COUNT_RUN,$(OWN_BUILD)/cases/row_count_nobox.rpt) \
	    > $(OWN_BUILD)/cases/row_count.log 2>&1 || status=1; \
	$(call expect_failure,$(OWN_BUILD)/cases/row_count.log,'^row_count: no gcell record in .*row_count_nobox.rpt$$')
.PHONY: row-count row-count-bad

# What each side strip carries after the tree: nets across horizontal cuts
# by kind against the strip's tracks, and the router's excess there.
STRIP_COUNT_TEXT = $(REPORTS_DIR)/strip_count.txt
STRIP_COUNT_RUN = LAYOUT_DB=$(BUILD)/cts.odb LAYOUT_STAGE=tree OUT_DIR=$(REPORTS_DIR) STRIP=$(2) \
    CONGESTION_REPORT=$(1) STRIP_COUNT_OUT=$(3) $(LAYOUT) scripts/strip_count.tcl
$(eval $(call content_stamp,strip_count,$(BUILD)/cts.odb $(CONGESTION_GCELLS) $(SRAM_LEF) scripts/strip_count.tcl \
    scripts/layout_common.tcl flow/regions.tcl flow/settings.tcl,))
$(STRIP_COUNT_TEXT): $(BUILD)/strip_count.inputs
	@rm -f $@
	$(call run_stage,strip_count_east,$(call STRIP_COUNT_RUN,$(CONGESTION_GCELLS),east,$@.east))
	$(call run_stage,strip_count_west,$(call STRIP_COUNT_RUN,$(CONGESTION_GCELLS),west,$@.west))
	cat $@.east $@.west > $@ && rm $@.east $@.west
strip-count: $(STRIP_COUNT_TEXT)
	@cat $<

# The count must refuse a gcell report cut off inside a record.
strip-count-bad: $(SRAM_LEF)
	@mkdir -p $(OWN_BUILD)/cases
	@head -n $$(( $$(wc -l < $(CONGESTION_GCELLS)) / 2 - 1 )) $(CONGESTION_GCELLS) > $(OWN_BUILD)/cases/strip_count_cut.rpt
	@status=0; $(call STRIP_COUNT_RUN,$(OWN_BUILD)/cases/strip_count_cut.rpt,east,$(OWN_BUILD)/cases/strip_count.txt) \
	    > $(OWN_BUILD)/cases/strip_count.log 2>&1 || status=1; \
	$(call expect_failure,$(OWN_BUILD)/cases/strip_count.log,'^FAIL run: .*strip_count_cut.rpt has [0-9]+ lines. not whole records of four')
.PHONY: strip-count strip-count-bad

# The README's picture of the units, drawn from the final DEF that exists.
# Like the own checks it builds no layout.
UNIT_PICTURE ?= runs/layout.png
readme-picture: $(SRAM_LEF) flow/unit_picture.py
	$(PYTHON_EXE) flow/unit_picture.py --def $(BUILD)/final.def \
	    --lef $(SC_LEF) --lef $(SRAM_LEF) --width 800 --out $(UNIT_PICTURE)
.PHONY: readme-picture

# equivalence of the last netlist of the flow
equivalence: equivalence-run

# floorplan and scan targets: utilization before placement, the rest after it
CHECK = $(LAYOUT) scripts/check_floorplan.tcl
# The routed stage judges the final layout where one exists.
FLOORPLAN_ROUTED_DB ?= $(wildcard $(BUILD)/final.odb)
check-floorplan: $(BUILD)/place.odb $(BUILD)/scan.odb $(FLOORPLAN_ROUTED_DB)
	CHECK_DB=$(BUILD)/scan.odb CHECK_STAGE=start $(CHECK) | grep -E '^(PASS|FAIL|INFO|check_)'
	CHECK_DB=$(BUILD)/place.odb CHECK_STAGE=placed $(CHECK) | grep -E '^(PASS|FAIL|INFO|check_)'
	$(if $(FLOORPLAN_ROUTED_DB),CHECK_DB=$(FLOORPLAN_ROUTED_DB) CHECK_STAGE=routed $(CHECK) | grep -E '^(PASS|FAIL|INFO|check_)')

# the same check must fail on a damaged copy of the placed design
check-floorplan-bad: $(BUILD)/place.odb
	@mkdir -p $(BUILD)/cases
	CASE_INPUT=$(BUILD)/place.odb CASE_OUTPUT=$(BUILD)/cases/floorplan_bad.odb \
	    $(LAYOUT) tests/cases/floorplan_bad.tcl > $(BUILD)/cases/damage.log 2>&1
	@for stage in placed routed; do \
	    if CHECK_DB=$(BUILD)/cases/floorplan_bad.odb CHECK_STAGE=$$stage \
	        $(CHECK) > $(BUILD)/cases/floorplan_bad_$$stage.log 2>&1; then \
	        echo "check-floorplan-bad: the $$stage check passed a damaged floorplan"; exit 1; \
	    fi; \
	    for fault in 'orientation:' 'halo:' 'corridor:' 'pins:' 'scan: chain [0-9]+: ' \
	        'scan: chain [0-9]+ ends on .*meta_q' 'scan_en: largest test enable net of the clock gates' \
	        'spares: [0-9]+ of [0-9]+ spare inputs off the tie net .*spare_g003_nand2_0/B on nothing' \
	        'spares: [0-9]+ of [0-9]+ registers with fewer than two groups within [0-9.]+ um, worst second group [0-9.]+ um \(u_apb_bridge\.' \
	        'spares: register block [^ ]+: [0-9]+ of [0-9]+ registers with fewer than two groups .*address_q' \
	        'spares: [0-9]+ of [0-9]+ groups without exactly the planned cells: g011 .*g013 .*g017 ' \
	        'spares: [0-9]+ spare pins on a clock net.*spare_g005_sdfrtp_0/CLK' \
	        'spares: [0-9]+ of [0-9]+ spares not FIRM or LOCKED.*spare_g007_xor2_0 PLACED' \
	        'spares: [0-9]+ of [0-9]+ spare gates .*without dont_touch.*spare_g009_mux2_0' \
	        'spares: [0-9]+ inv \(.*planned' 'spares: [0-9]+ spares off the planned names and masters.*spare_g013_buf_0' \
	        'spares: [0-9]+ of [0-9]+ groups with one tie cell' 'spares: [0-9]+ tie nets, [0-9]+ reaching beyond.*spare_g021_inv_0/A' \
	        'spares: [0-9]+ of [0-9]+ spare outputs connected.*spare_g023_nand2_0/Y' \
	        'spares: [0-9]+ spare pins on a scan chain or the scan_en tree.*spare_g025_sdfrtp_0/SCE'; do \
	        grep -m1 -E "^FAIL $$fault" $(BUILD)/cases/floorplan_bad_$$stage.log \
	            || { echo "check-floorplan-bad: no $$stage fault found for '$$fault'"; exit 1; }; \
	    done; \
	done
	@echo "check-floorplan-bad: every fault was caught at both stages"

# Spare cells counted after placement, after the tree and at the end, with
# the full report from the last. None of the databases is built here, and
# a missing one fails the report.
SPARE_REPORT = $(REPORTS_DIR)/spares.txt
SPARE_COUNTS = $(REPORTS_DIR)/spare_counts
define spare_run
SPARE_DB=$(BUILD)/$(1).odb SPARE_STAGE=$(1) SPARE_COUNTS=$(SPARE_COUNTS) $(2) \
    $(LAYOUT) scripts/spare_report.tcl > $(LOGS)/spares_$(1).log 2>&1 || status=1; \
grep -E '^(PASS|FAIL|INFO) ' $(LOGS)/spares_$(1).log || { tail -5 $(LOGS)/spares_$(1).log; status=1; }
endef

spares:
	@rm -rf $(SPARE_REPORT) $(SPARE_COUNTS); mkdir -p $(SPARE_COUNTS) $(LOGS); status=0; \
	$(call spare_run,place); \
	$(call spare_run,cts); \
	$(call spare_run,final,SPARE_EARLIER='place cts' SPARE_REPORT=$(SPARE_REPORT) \
	    LIB_TYPICAL=$(VIEW_LIB_tt_025C_1v80)); \
	exit $$status

clean:
	rm -rf $(BUILD)

# Own checks: Gray report, clock trees, scan shift and four-state run

OWN_BUILD = build/own
OWN_CORNERS = ss_100C_1v60 ff_n40C_1v95
CORNER_LIB_ss_100C_1v60 = $(LIB_SLOW)
CORNER_LIB_ff_n40C_1v95 = $(LIB_FAST)
RC_RULES_ss_100C_1v60 = $(RC_RULES_MAX)
RC_RULES_ff_n40C_1v95 = $(RC_RULES_MIN)
CELL_MODELS = $(KIT_LIBS)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_LIBS)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL = $(KIT_LIBS)/sky130_sram_macros/verilog/$(SRAM_MASTER).v
SCAN_REPORT = $(REPORTS_DIR)/scan_chains.txt

# The checks judge the latest layout that exists: routed, else after the
# clock tree, else placed. They build none, and a missing one fails them.
ROUTED_DEF ?= $(BUILD)/final.def
ROUTED_NETLIST ?= $(BUILD)/final.v
TREE_DB ?= $(BUILD)/cts.odb
PLACED_DB ?= $(BUILD)/place.odb
LAYOUT_NOW = $(firstword $(wildcard $(ROUTED_DEF) $(TREE_DB)) $(PLACED_DB))
STAGE_NOW = $(if $(wildcard $(ROUTED_DEF)),routed,$(if $(wildcard $(TREE_DB)),tree,placed))
TREE_NOW = $(firstword $(wildcard $(ROUTED_DEF)) $(TREE_DB))
TREE_STAGE = $(if $(wildcard $(ROUTED_DEF)),routed,tree)
NETLIST_NOW = $(firstword $(wildcard $(ROUTED_NETLIST)) $(BUILD)/place.v)
TREE_OR_PLACED = $(firstword $(wildcard $(TREE_DB)) $(PLACED_DB))
TREE_OR_PLACED_STAGE = $(if $(wildcard $(TREE_DB)),tree,placed)

# A routed layout is timed on the sign-off command's extraction of it, as
# the final timing is.
ROUTED_SPEF_DIR ?= $(BUILD)/extract_final/signoff/parasitics

# Shell steps that set status to 1 on a failure.
# script, output folder, layout, stage: one run a corner, then its tables and verdicts
define corner_runs
rm -rf $(2); mkdir -p $(2); \
$(foreach corner,$(OWN_CORNERS),LAYOUT_DB=$(3) LAYOUT_STAGE=$(4) OUT_DIR=$(2) CORNER=$(corner) \
    CORNER_LIB=$(CORNER_LIB_$(corner)) RC_RULES=$(RC_RULES_$(corner)) SPEF=$(ROUTED_SPEF_DIR)/$(corner).spef \
    $(LAYOUT) $(1) > $(2)/$(corner).log 2>&1 || status=1;) \
rm -f $(2).txt; \
for corner in $(OWN_CORNERS); do \
    cat $(2)/*_$$corner.txt 2>/dev/null | tee -a $(2).txt; \
    grep -E '^(PASS|FAIL|INFO) ' $(2)/$$corner.log || { tail -5 $(2)/$$corner.log; status=1; }; \
done
endef

# layout, stage, name
define utilization_run
mkdir -p $(OWN_BUILD)/utilization; \
LAYOUT_DB=$(1) LAYOUT_STAGE=$(2) OUT_DIR=$(OWN_BUILD)/utilization $(LAYOUT) scripts/utilization.tcl \
    > $(OWN_BUILD)/utilization/$(3).log 2>&1 || status=1; \
grep -E '^(PASS|FAIL) ' $(OWN_BUILD)/utilization/$(3).log | sed 's/utilization:/utilization at the $(3):/' || status=1
endef

# netlist, log: shifts a pattern through every chain of the scan report
define scan_run
mkdir -p $(dir $(2)); \
chains=$$(awk 'NR > 1 {printf "+chain%d=%d ", $$1, $$3}' $(SCAN_REPORT)) || status=1; \
$(call simulate,scan_shift_tb,$(CELL_MODELS) $(SRAM_MODEL) $(1) scripts/scan_shift_tb.sv $$chains) \
    > $(2) 2>&1 || status=1; \
grep -E '^(PASS|FAIL) ' $(2) || { tail -5 $(2); status=1; }
endef

# design sources, log: every reset applied, control outputs held to known values
define xcheck_run
mkdir -p $(dir $(2)); \
$(call simulate,xcheck_tb,$(CELL_MODELS) $(SRAM_MODEL) $(1) scripts/xcheck_tb.sv) > $(2) 2>&1 || status=1; \
grep -E '^(PASS|FAIL) ' $(2) || { tail -5 $(2); status=1; }
endef

# bridge source, log: transfers with a core reset around each answer
APB_BRIDGE_BENCH = rtl/mstb_sync.sv rtl/mstb_reset_sync.sv scripts/apb_bridge_tb.sv
define apb_bridge_run
mkdir -p $(dir $(2)); \
$(call simulate,apb_bridge_tb,$(1) $(APB_BRIDGE_BENCH)) > $(2) 2>&1 || status=1; \
grep -E '^(PASS|FAIL) ' $(2) || { tail -5 $(2); status=1; }
endef

# case log, what the check must report
define expect_failure
if [ $$status -eq 0 ]; then echo "$@: the check passed a bad input"; exit 1; fi; \
for fault in $(2); do \
    grep -q -E "$$fault" $(1) || { echo "$@: no failure matching '$$fault'"; exit 1; }; \
done; \
echo "$@: the check failed as it should"
endef

CASE_RUN = CASE_INPUT=$(1) CASE_OUTPUT=$(OWN_BUILD)/cases/$(2) $(LAYOUT) tests/cases/$(3) \
    > $(OWN_BUILD)/cases/$(basename $(3)).log 2>&1 || { tail -5 $(OWN_BUILD)/cases/$(basename $(3)).log; exit 1; }

.PHONY: gray-report clock-report scan-sim xcheck apb-bridge own-checks \
	gray-report-bad clock-report-bad scan-sim-bad xcheck-bad apb-bridge-bad own-checks-bad

gray-report: $(SRAM_LEF) $(SRAM_LIB)
	@status=0; $(call corner_runs,scripts/gray_report.tcl,$(OWN_BUILD)/gray,$(LAYOUT_NOW),$(STAGE_NOW)); \
	exit $$status

clock-report: $(SRAM_LEF) $(SRAM_LIB)
	@status=0; \
	$(call utilization_run,$(BUILD)/scan.odb,placed,floorplan); \
	$(call utilization_run,$(LAYOUT_NOW),$(STAGE_NOW),end); \
	$(call corner_runs,scripts/clock_report.tcl,$(OWN_BUILD)/clock,$(TREE_NOW),$(TREE_STAGE)); \
	exit $$status

scan-sim: $(SRAM_LEF)
	@status=0; echo "scan-sim: $(NETLIST_NOW), chains of $(SCAN_REPORT)"; \
	$(call scan_run,$(NETLIST_NOW),$(OWN_BUILD)/scan/scan.log); \
	exit $$status

XCHECK_RTL ?= $(RTL_SOURCES)
xcheck: $(SRAM_LEF)
	@status=0; \
	echo "xcheck: RTL"; $(call xcheck_run,$(XCHECK_RTL),$(OWN_BUILD)/xcheck/rtl.log); \
	echo "xcheck: $(NETLIST_NOW)"; $(call xcheck_run,$(NETLIST_NOW),$(OWN_BUILD)/xcheck/netlist.log); \
	exit $$status

apb-bridge:
	@status=0; $(call apb_bridge_run,rtl/mstb_apb_bridge.sv,$(OWN_BUILD)/apb_bridge/apb_bridge.log); \
	exit $$status

OWN_CHECKS = check-floorplan spares gray-report clock-report scan-sim xcheck apb-bridge
own-checks:
	@mkdir -p $(OWN_BUILD)
	@status=0; for check in $(OWN_CHECKS); do \
	    log=$(OWN_BUILD)/$$check.log; \
	    if $(MAKE) --no-print-directory $$check > $$log 2>&1; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	    echo "$$verdict $$check: $$(grep -c '^PASS ' $$log) passed, $$(grep -c '^FAIL ' $$log) failed, see $$log"; \
	done; exit $$status

# Each check must fail on its bad input, with the failure the case plants.
gray-report-bad: $(SRAM_LEF) $(SRAM_LIB)
	@mkdir -p $(OWN_BUILD)/cases
	@$(call CASE_RUN,$(TREE_OR_PLACED),gray_bad.odb,gray_bad.tcl)
	@status=0; { $(call corner_runs,scripts/gray_report.tcl,$(OWN_BUILD)/cases/gray,$(OWN_BUILD)/cases/gray_bad.odb,$(TREE_OR_PLACED_STAGE)); } \
	    > $(OWN_BUILD)/cases/gray.out; \
	$(call expect_failure,$(OWN_BUILD)/cases/gray.out,'^FAIL gray: ss_100C_1v60 gen_lane\[1\]\.u_lane_rx\.wr_gray_q' \
	    '^FAIL gray: ff_n40C_1v95 gen_lane\[1\]\.u_lane_rx\.wr_gray_q')

clock-report-bad: $(SRAM_LEF) $(SRAM_LIB)
	@mkdir -p $(OWN_BUILD)/cases
	@$(call CASE_RUN,$(TREE_DB),clock_bad.odb,clock_bad.tcl)
	@status=0; { $(call corner_runs,scripts/clock_report.tcl,$(OWN_BUILD)/cases/clock,$(OWN_BUILD)/cases/clock_bad.odb,tree); } \
	    > $(OWN_BUILD)/cases/clock.out; \
	$(call expect_failure,$(OWN_BUILD)/cases/clock.out,'^FAIL clock: ss_100C_1v60 core_clk' \
	    '^FAIL clock: ff_n40C_1v95 core_clk' '^FAIL local: ss_100C_1v60 gen_lane\[2\]\.u_lane_rx\.wr_gray_q' \
	    '^FAIL local: ff_n40C_1v95 gen_lane\[2\]\.u_lane_rx\.wr_gray_q')
	@$(call CASE_RUN,$(BUILD)/final.odb,clock_short_bad.odb,clock_short_bad.tcl)
	@status=0; { $(call corner_runs,scripts/clock_report.tcl,$(OWN_BUILD)/cases/clock_short,$(OWN_BUILD)/cases/clock_short_bad.odb,routed); } \
	    > $(OWN_BUILD)/cases/clock_short.out; \
	$(call expect_failure,$(OWN_BUILD)/cases/clock_short.out,'^FAIL clock: ss_100C_1v60 core_clk: .* \(band 3.40 to 3.50\)')

scan-sim-bad: $(SRAM_LEF)
	@mkdir -p $(OWN_BUILD)/cases
	@$(call CASE_RUN,$(LAYOUT_NOW),scan_bad.v,scan_bad.tcl)
	@status=0; { $(call scan_run,$(OWN_BUILD)/cases/scan_bad.v,$(OWN_BUILD)/cases/scan.log); } \
	    > $(OWN_BUILD)/cases/scan.out; \
	$(call expect_failure,$(OWN_BUILD)/cases/scan.out,'^FAIL scan chain 5:')

xcheck-bad: $(SRAM_LEF)
	@mkdir -p $(OWN_BUILD)/cases
	@$(call CASE_RUN,$(LAYOUT_NOW),xcheck_bad.v,xcheck_bad.tcl)
	@status=0; { $(call xcheck_run,$(OWN_BUILD)/cases/xcheck_bad.v,$(OWN_BUILD)/cases/xcheck.log); } \
	    > $(OWN_BUILD)/cases/xcheck.out; \
	$(call expect_failure,$(OWN_BUILD)/cases/xcheck.out,'^FAIL [0-9.]+ ns: port0_valid x')

# Release 1.4's bridge took the answer in the cycle where the core reset
# cleared it, and could return torn read data without apb_slverr.
APB_BRIDGE_BAD = 472f3f0
apb-bridge-bad:
	@mkdir -p $(OWN_BUILD)/cases
	@git show $(APB_BRIDGE_BAD):rtl/mstb_apb_bridge.sv > $(OWN_BUILD)/cases/apb_bridge_bad.sv
	@status=0; { $(call apb_bridge_run,$(OWN_BUILD)/cases/apb_bridge_bad.sv,$(OWN_BUILD)/cases/apb_bridge.log); } \
	    > $(OWN_BUILD)/cases/apb_bridge.out; \
	$(call expect_failure,$(OWN_BUILD)/cases/apb_bridge.out,'^FAIL transfer [0-9]+. read 0x[0-9a-f]+. core reset .*: OKAY with read data' \
	    '^FAIL transfer [0-9]+. write 0x10c. core reset .*: OKAY without an answer from the registers')

own-checks-bad: gray-report-bad clock-report-bad scan-sim-bad xcheck-bad apb-bridge-bad

# The flow's timing of the final layout on the sign-off run's parasitics,
# worst setup at ss and hold at ff per mode, beside the sign-off figures
correlation: $(BUILD)/final.odb
	@[ -s $(SIGNOFF_OUT)/parasitics/$(SLOW_CORNER).spef ] || { echo "correlation: no sign-off parasitics in $(SIGNOFF_OUT)"; exit 1; }
	$(call run_stage,correlation,REPAIR_FROM=final REPAIR_TO=correlation REPAIR_REPORT_ONLY=1 \
	    SIGNOFF_SPEF_DIR=$(SIGNOFF_OUT)/parasitics $(LAYOUT) flow/eco.tcl)
	@cat $(REPORTS_DIR)/correlation.txt
.PHONY: correlation

# Clock power per tree, from the sign-off run's power of each instance
clock-power:
	@mkdir -p $(OWN_BUILD)
	$(PYTHON_EXE) scripts/clock_power.py --def $(ROUTED_DEF) --instances $(SIGNOFF_OUT)/power/instances.tsv \
	    core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 pclk | tee $(OWN_BUILD)/clock_power.txt
.PHONY: clock-power

# IR feed points of the sign-off configuration, written from the final
# layout. The committed file must match the layout that is signed off.
POWER_SOURCES = signoff/power_sources.toml
$(BUILD)/power_sources.toml: $(BUILD)/final.odb flow/power_sources.tcl $(FLOW_COMMON)
	$(call run_stage,power_sources,SOURCES_DB=$(BUILD)/final.odb SOURCES_OUT=$@ $(LAYOUT) flow/power_sources.tcl)
power-sources: $(BUILD)/power_sources.toml
	cp $< $(POWER_SOURCES)
power-sources-current: $(BUILD)/power_sources.toml
	@cmp -s $< $(POWER_SOURCES) || { echo "$(POWER_SOURCES) does not match the layout: run make power-sources"; exit 1; }
.PHONY: power-sources power-sources-current

# Whole sign-off: the layout to GDS, the sign-off command on it and the
# project's own checks. A clean checkout rebuilds everything first. Every
# step runs, and any failure fails the target. SIGNOFF_ARGS takes --record
# after a change that moves the figures, and --release for the release bars.
SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_ARGS ?=
signoff: gds final-timing power-sources-current
	@status=0; \
	signoff run signoff/mstb.toml -D layout=$(BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
.PHONY: signoff

# Release: the whole sign-off with the release bars, then the hand-off folder.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release
	$(MAKE) --no-print-directory handoff
.PHONY: release

# Delay at ss of each spare kind driving the wire of its reach, for the
# floorplan document
spare-reach:
	@mkdir -p $(REPORTS_DIR)
	openroad -no_init -no_splash -exit scripts/spare_reach.tcl | sed -n '/^kind/,$$p' | tee $(REPORTS_DIR)/spare_reach.txt
.PHONY: spare-reach

# Clock structure on placer seeds: each seed through the first global route
# after the tree, in a folder of its own, and a table of the tree, route and
# timing figures (Terceira-MSTB floorplan, Clock trees).
LIB_TYPICAL = $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SEEDS ?= 1 2 3 4
SEED_THREADS ?= 4
SEED_BUILD ?= build/seeds

tree-power: $(SRAM_LEF) $(SRAM_LIB)
	@mkdir -p $(OWN_BUILD)/tree_power
	LAYOUT_DB=$(TREE_DB) LAYOUT_STAGE=tree OUT_DIR=$(OWN_BUILD)/tree_power CORNER=tt_025C_1v80 \
	    CORNER_LIB=$(LIB_TYPICAL) $(LAYOUT) scripts/tree_power.tcl > $(OWN_BUILD)/tree_power/tt.log 2>&1 \
	    || { tail -5 $(OWN_BUILD)/tree_power/tt.log; exit 1; }
	@grep '^INFO tree_power' $(OWN_BUILD)/tree_power/tt.log

seed-trials:
	SEEDS="$(SEEDS)" SEED_THREADS=$(SEED_THREADS) SEED_BUILD=$(SEED_BUILD) bash scripts/seed_trials.sh
.PHONY: tree-power seed-trials
