# Release 1.1: EB_PEAK as a functional ECO on the routed 1.0 database.
# The 1.0 sources stay as they are, so that make rebuilds the 1.0 layout;
# the change is a patch, applied to a copy of them under build/eco.

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCH = eco/eb_peak.patch
ECO_BASE_SOURCES = $(shell find rtl model tb -type f | sort)

# the patched sources
$(eval $(call content_stamp,eco_src,$(ECO_PATCH) $(ECO_BASE_SOURCES),))
$(ECO_SRC)/rtl/files.f: $(BUILD)/eco_src.inputs
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	patch --no-backup-if-mismatch -F 0 -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	sed -i 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f
eco-src: $(ECO_SRC)/rtl/files.f
.PHONY: eco-src

# synthesis of the patched RTL, by the base flow's script, into a folder of its own
ECO_SYNTH = $(ECO_BUILD)/synth.v
ECO_RTL_SOURCES = $(addprefix $(ECO_SRC)/,$(RTL_SOURCES))
ECO_SRAM_LEF = $(ECO_BUILD)/sram/$(SRAM_MASTER).lef
ECO_SRAM_LIB = $(ECO_BUILD)/sram/$(SRAM_MASTER)_TT_1p8V_25C.lib

$(eval $(call content_stamp,sram,flow/sram_views.tcl $(KIT_SRAM_LEF) $(KIT_SRAM_LIB),,$(ECO_BUILD)))
$(ECO_SRAM_LEF) $(ECO_SRAM_LIB) &: $(ECO_BUILD)/sram.inputs
	tclsh flow/sram_views.tcl $(KIT_SRAM_LEF) $(KIT_SRAM_LIB) $(ECO_BUILD)/sram

$(eval $(call content_stamp,synth,$(ECO_SRC)/rtl/files.f $(ECO_RTL_SOURCES) $(SDC_FILE) tools/synth.tcl \
    $(LIB_SLOW) $(ECO_SRAM_LIB) $(TECH_LEF) $(SC_LEF) tools/flow.mk,$(SDC_FILE),$(ECO_BUILD)))
$(ECO_RTL_SOURCES): $(ECO_SRC)/rtl/files.f
$(ECO_SYNTH): REPORTS_DIR = $(ECO_BUILD)/reports
$(ECO_SYNTH): $(ECO_BUILD)/synth.inputs
	@rm -rf $(ECO_BUILD)/synth_stages && mkdir -p $(ECO_BUILD)/reports
	$(call run_stage,eco_synth,RTL_FILELIST=$(ECO_SRC)/rtl/files.f SYNTH_NETLIST=$@ \
	    SYNTH_STAGES=$(ECO_BUILD)/synth_stages REPORTS_DIR=$(ECO_BUILD)/reports \
	    SRAM_LIB=$(ECO_SRAM_LIB) SRAM_LEF=$(ECO_SRAM_LEF) $(SYNTHESIZE))
eco-synth: $(ECO_SYNTH)
.PHONY: eco-synth

# The ECO's stages read the 1.0 database and write into $(ECO_BUILD).
ECO_CONFIG = signoff/mstb_eb_peak.toml
ECO_CONES = $(ECO_BUILD)/cones.tcl
ECO_ENV = RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_BUILD)/reports SRAM_LEF=$(ECO_SRAM_LEF) \
    SRAM_LIB=$(ECO_SRAM_LIB) ECO_BASE_DB=$(BUILD)/final.odb ECO_CONES=$(ECO_CONES)
ECO_COMMON = eco/eco_common.tcl $(FLOW_COMMON)

# the new and changed logic, from the 1.0 and the patched netlists
$(eval $(call content_stamp,cones,eco/cones.py $(SYNTH_NETLIST) $(ECO_SYNTH) $(BUILD)/final.def $(LIB_SLOW) $(ECO_SRAM_LIB),,$(ECO_BUILD)))
$(ECO_CONES): $(ECO_BUILD)/cones.inputs
	@mkdir -p $(ECO_BUILD)/reports
	$(call run_stage,eco_cones,python3 eco/cones.py --base $(SYNTH_NETLIST) --patched $(ECO_SYNTH) \
	    --def $(BUILD)/final.def --liberty $(LIB_SLOW) --liberty $(ECO_SRAM_LIB) \
	    --tcl $@ --report $(ECO_BUILD)/reports/cones.txt)

# the patch on the routed 1.0 database
$(eval $(call content_stamp,patch,$(ECO_CONES) $(BUILD)/final.odb eco/patch.tcl $(ECO_COMMON),$(SDC_FILE),$(ECO_BUILD)))
$(ECO_BUILD)/patch.odb $(ECO_BUILD)/patch.def &: $(ECO_BUILD)/patch.inputs
	$(call run_stage,eco_patch,$(ECO_ENV) $(LAYOUT) eco/patch.tcl)

# The repairs are timed on the sign-off command's own parasitics of the
# layout before them, extracted into a folder of their own.
# Argument: the stage whose DEF is extracted
define eco_extraction
$(eval $(call content_stamp,extract_$(1),$(ECO_BUILD)/$(1).def $(ECO_SYNTH),,$(ECO_BUILD)))
$(ECO_BUILD)/extract_$(1)/signoff/parasitics/$(slow_corner_name).spef: $(ECO_BUILD)/extract_$(1).inputs
	@rm -rf $(ECO_BUILD)/extract_$(1) && mkdir -p $(ECO_BUILD)/extract_$(1)
	@ln -s ../$(1).def $(ECO_BUILD)/extract_$(1)/final.def
	@ln -s ../synth.v $(ECO_BUILD)/extract_$(1)/synth.v
	@ln -s ../sram $(ECO_BUILD)/extract_$(1)/sram
	$$(call run_stage,eco_extract_$(1),signoff run $(ECO_CONFIG) -D layout=$(ECO_BUILD)/extract_$(1) \
	    --only parasitics --out $(ECO_BUILD)/extract_$(1)/signoff)
	@for corner in $(slow_corner_name) $(fast_corner_name); do \
	    test -s $(ECO_BUILD)/extract_$(1)/signoff/parasitics/$$$$corner.spef \
	        || { echo "eco_extract_$(1): no parasitics for $$$$corner"; exit 1; }; \
	done
endef
slow_corner_name = ss_100C_1v60
fast_corner_name = ff_n40C_1v95

# Arguments: the stage written, the stage it repairs
define eco_repair
$(eval $(call content_stamp,$(1),$(ECO_BUILD)/$(2).odb $(ECO_BUILD)/extract_$(2)/signoff/parasitics/$(slow_corner_name).spef \
    $(ECO_SHIFT_INPUTS) eco/repair.tcl $(ECO_COMMON),$(SDC_FILE),$(ECO_BUILD)))
$(ECO_BUILD)/$(1).odb $(ECO_BUILD)/$(1).def &: $(ECO_BUILD)/$(1).inputs
	$$(call run_stage,eco_$(1),$(ECO_ENV) ECO_REPAIR_FROM=$(2) ECO_REPAIR_NAME=$(1) ECO_SAVE_AS=$(1) \
	    ECO_SPEF_DIR=$(ECO_BUILD)/extract_$(2)/signoff/parasitics $(LAYOUT) eco/repair.tcl)
endef
ECO_SHIFT_INPUTS = $(SHIFT_SDC_FILE) $(LIB_FAST)

# two rounds: the new logic, then what the first round's buffers left
$(eval $(call eco_extraction,patch))
$(eval $(call eco_repair,repair,patch))
$(eval $(call eco_extraction,repair))
$(eval $(call eco_repair,fill,repair))

# final views of the ECO, by the base flow's final stage and GDS merge
$(eval $(call content_stamp,final,$(ECO_BUILD)/fill.odb flow/final.tcl $(FLOW_COMMON),$(SDC_FILE),$(ECO_BUILD)))
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: $(ECO_BUILD)/final.inputs
	$(call run_stage,eco_final,$(ECO_ENV) $(LAYOUT) flow/final.tcl)

$(eval $(call content_stamp,scan_report,$(ECO_BUILD)/final.odb eco/scan_report.tcl $(FLOW_COMMON),,$(ECO_BUILD)))
$(ECO_BUILD)/reports/scan_chains.txt: $(ECO_BUILD)/scan_report.inputs
	$(call run_stage,eco_scan_report,$(ECO_ENV) SCAN_DB=$(ECO_BUILD)/final.odb SCAN_REPORT=$@ $(LAYOUT) eco/scan_report.tcl)

$(eval $(call content_stamp,gds,$(ECO_BUILD)/final.def flow/gds.py $(KIT_CELL_GDS) $(KIT_SRAM_GDS) $(ECO_SRAM_LEF),,$(ECO_BUILD)))
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.inputs
	$(call run_stage,eco_gds,$(MERGE_GDS) flow/gds.py -rd def_file=$(ECO_BUILD)/final.def -rd out=$@ \
	    -rd tech_lef=$(TECH_LEF) -rd cell_lef=$(SC_LEF) -rd sram_lef=$(ECO_SRAM_LEF) \
	    -rd layer_map=$(PLATFORM_DIR)/sky130hd.lyt -rd cell_gds=$(KIT_CELL_GDS) -rd sram_gds=$(KIT_SRAM_GDS))

eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/reports/scan_chains.txt
.PHONY: eco

# The ECO leaves the power grid as it is, so its feed points must be the
# ones that the configurations share.
$(eval $(call content_stamp,power_sources,$(ECO_BUILD)/final.odb flow/power_sources.tcl $(FLOW_COMMON),,$(ECO_BUILD)))
$(ECO_BUILD)/power_sources.toml: $(ECO_BUILD)/power_sources.inputs
	$(call run_stage,eco_power_sources,$(ECO_ENV) SOURCES_DB=$(ECO_BUILD)/final.odb SOURCES_OUT=$@ \
	    $(LAYOUT) flow/power_sources.tcl)
eco-power-sources-current: $(ECO_BUILD)/power_sources.toml
	@cmp -s $< $(POWER_SOURCES) || { echo "$(POWER_SOURCES) does not match the ECO layout"; exit 1; }
.PHONY: eco-power-sources-current

# the project's own checks, on the ECO layout and the patched RTL
ECO_CHECK_VARS = ROUTED_DEF=$(ECO_BUILD)/final.def ROUTED_NETLIST=$(ECO_BUILD)/final.v \
    SCAN_REPORT=$(ECO_BUILD)/reports/scan_chains.txt XCHECK_RTL="$(ECO_RTL_SOURCES)" \
    FLOORPLAN_ROUTED_DB=$(ECO_BUILD)/final.odb OWN_BUILD=$(ECO_BUILD)/own
eco-own-checks: eco
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS)
.PHONY: eco-own-checks

# the sign-off command on the ECO's configuration, then the own checks
ECO_SIGNOFF_OUT = $(ECO_BUILD)/signoff
eco-signoff: eco eco-power-sources-current
	@status=0; \
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status
.PHONY: eco-signoff

# The hand-off set is the ECO layout's, under the ECO's verdict.
handoff: eco
	$(MAKE) --no-print-directory views VIEW_LAYOUT=$(ECO_BUILD)
	$(MAKE) --no-print-directory handoff-set VIEW_LAYOUT=$(ECO_BUILD) HANDOFF_CONFIG=$(basename $(notdir $(ECO_CONFIG))) \
	    SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) OWN_BUILD=$(ECO_BUILD)/own
.PHONY: handoff

# The chain report must refuse a chain that does not reach its scan
# output, here the damaged floorplan of check-floorplan-bad.
eco-scan-report-bad: check-floorplan-bad
	@status=0; SCAN_DB=$(BUILD)/cases/floorplan_bad.odb SCAN_REPORT=$(BUILD)/cases/scan_chains_bad.txt \
	    $(LAYOUT) eco/scan_report.tcl > $(BUILD)/cases/scan_report_bad.log 2>&1 || status=1; \
	$(call expect_failure,$(BUILD)/cases/scan_report_bad.log,'^FLOW ERROR: the chain after .* reaches 0 scan inputs or outputs')
.PHONY: eco-scan-report-bad
