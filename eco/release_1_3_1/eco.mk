# Release 1.3.1: writes to read-only addresses answer with apb_slverr, as a
# metal-only ECO on the routed 1.3 database. The 1.3 sources stay as they
# are, so that make rebuilds the 1.3 layout, and the change is a patch
# applied to a copy of them under build/eco.

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCH = eco/ro_error.patch
ECO_BASE_SOURCES = $(shell find rtl model tb -type f | sort)
ECO_CONFIG = signoff/mstb_ro_error.toml
ECO_NAME = mstb_ro_error
# The patch adds its test to the run of the apb test, since the sign-off
# command takes at most 12 runs and the design has 12.
ECO_TESTS = +test=apb=+test=apb,read_only

# the patched sources and their design description
$(eval $(call content_stamp,eco_src,$(ECO_PATCH) $(ECO_BASE_SOURCES) design.json eco/design.py,$(ECO_TESTS),$(ECO_BUILD)))
$(ECO_SRC)/rtl/files.f $(ECO_BUILD)/design.json &: $(ECO_BUILD)/eco_src.inputs
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	patch --no-backup-if-mismatch -F 0 -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	sed -i 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f
	python3 eco/design.py --design design.json --prefix $(ECO_SRC) --out $(ECO_BUILD)/design.json $(ECO_TESTS)
eco-src: $(ECO_SRC)/rtl/files.f
.PHONY: eco-src

# synthesis of the patched RTL, by the base flow's script, as the
# reference for the equivalence of the ECO netlist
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
$(ECO_SYNTH): $(ECO_BUILD)/synth.inputs
	@rm -rf $(ECO_BUILD)/synth_stages && mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	$(call run_stage,eco_synth,RTL_FILELIST=$(ECO_SRC)/rtl/files.f SYNTH_NETLIST=$@ \
	    SYNTH_STAGES=$(ECO_BUILD)/synth_stages REPORTS_DIR=$(ECO_BUILD)/reports \
	    SRAM_LIB=$(ECO_SRAM_LIB) SRAM_LEF=$(ECO_SRAM_LEF) $(SYNTHESIZE))
eco-synth: $(ECO_SYNTH)
.PHONY: eco-synth

# The patch starts from the routed 1.3 database, timed on the sign-off
# command's own parasitics of that layout.
$(eval $(call signoff_extraction,final))

ECO_ENV = RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_BUILD)/reports SRAM_LEF=$(ECO_SRAM_LEF) SRAM_LIB=$(ECO_SRAM_LIB)
$(eval $(call content_stamp,eco_patch,$(BUILD)/final.odb $(BUILD)/extract_final/signoff/parasitics/$(SLOW_CORNER).spef \
    eco/ro_error.tcl eco/ro_error_gates.tcl $(SHIFT_SDC_FILE) $(LIB_FAST) $(ECO_SRAM_LEF) $(FLOW_COMMON),$(SDC_FILE),$(ECO_BUILD)))
$(ECO_BUILD)/fill.odb $(ECO_BUILD)/eco.def &: $(ECO_BUILD)/eco_patch.inputs
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	cp $(BUILD)/final.odb $(ECO_BUILD)/base.odb
	$(call run_stage,eco_patch,$(ECO_ENV) SIGNOFF_SPEF_DIR=$(BUILD)/extract_final/signoff/parasitics $(LAYOUT) eco/ro_error.tcl)

# final views of the ECO, by the base flow's final stage and GDS merge
$(eval $(call content_stamp,final,$(ECO_BUILD)/fill.odb flow/final.tcl $(FLOW_COMMON),$(SDC_FILE),$(ECO_BUILD)))
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: $(ECO_BUILD)/final.inputs
	$(call run_stage,eco_final,$(ECO_ENV) $(LAYOUT) flow/final.tcl)

$(eval $(call content_stamp,gds,$(ECO_BUILD)/final.def flow/gds.py $(KIT_CELL_GDS) $(KIT_SRAM_GDS) $(ECO_SRAM_LEF),,$(ECO_BUILD)))
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.inputs
	$(call run_stage,eco_gds,$(MERGE_GDS) flow/gds.py -rd def_file=$(ECO_BUILD)/final.def -rd out=$@ \
	    -rd tech_lef=$(TECH_LEF) -rd cell_lef=$(SC_LEF) -rd sram_lef=$(ECO_SRAM_LEF) \
	    -rd layer_map=$(PLATFORM_DIR)/sky130hd.lyt -rd cell_gds=$(KIT_CELL_GDS) -rd sram_gds=$(KIT_SRAM_GDS))

eco-ro-error: $(ECO_BUILD)/final.gds $(ECO_SYNTH) $(ECO_BUILD)/design.json
.PHONY: eco-ro-error

# The ECO leaves the power grid as it is, so its feed points must be the
# ones that the configurations share.
$(eval $(call content_stamp,power_sources,$(ECO_BUILD)/final.odb flow/power_sources.tcl $(FLOW_COMMON),,$(ECO_BUILD)))
$(ECO_BUILD)/power_sources.toml: $(ECO_BUILD)/power_sources.inputs
	$(call run_stage,eco_power_sources,$(ECO_ENV) SOURCES_DB=$(ECO_BUILD)/final.odb SOURCES_OUT=$@ \
	    $(LAYOUT) flow/power_sources.tcl)
eco-power-sources-current: $(ECO_BUILD)/power_sources.toml
	@cmp -s $< $(POWER_SOURCES) || { echo "$(POWER_SOURCES) does not match the ECO layout"; exit 1; }
.PHONY: eco-power-sources-current

# The routing that the patch changed, per layer, against the 1.3 layout
$(ECO_BUILD)/reports/layer_diff.txt: $(BUILD)/final.def $(ECO_BUILD)/final.def eco/layer_diff.py
	python3 eco/layer_diff.py $(BUILD)/final.def $(ECO_BUILD)/final.def > $@.new && mv $@.new $@
eco-layers: $(ECO_BUILD)/reports/layer_diff.txt
	@cat $<
.PHONY: eco-layers

# the new nets' lengths and the timing through them, on the parasitics of
# the ECO's sign-off run
ECO_SIGNOFF_OUT = $(ECO_BUILD)/signoff
ECO_SPEF_DIR ?= $(ECO_SIGNOFF_OUT)/parasitics
eco-report: $(ECO_BUILD)/final.odb
	@[ -s $(ECO_SPEF_DIR)/$(SLOW_CORNER).spef ] || { echo "eco-report: no sign-off parasitics in $(ECO_SPEF_DIR)"; exit 1; }
	$(call run_stage,eco_report,$(ECO_ENV) SIGNOFF_SPEF_DIR=$(ECO_SPEF_DIR) $(LAYOUT) eco/ro_error_report.tcl)
	@cat $(ECO_BUILD)/reports/eco_spares.txt $(ECO_BUILD)/reports/eco_paths.txt
.PHONY: eco-report

# the project's own checks, on the ECO layout and the patched RTL; the
# scan chains are 1.3's, since the patch touches none
ECO_CHECK_VARS = ROUTED_DEF=$(ECO_BUILD)/final.def ROUTED_NETLIST=$(ECO_BUILD)/final.v \
    XCHECK_RTL="$(ECO_RTL_SOURCES)" FLOORPLAN_ROUTED_DB=$(ECO_BUILD)/final.odb OWN_BUILD=$(ECO_BUILD)/own \
    SPARE_ECO_GATES=eco/ro_error_gates.tcl SPARE_ECO_USED=$(ECO_BUILD)/reports/eco_spares.txt
eco-own-checks: eco-ro-error
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS)
.PHONY: eco-own-checks

# the sign-off command on the ECO's configuration, then the own checks, the
# used-spare rules on their bad inputs, and the ECO's own reports
eco-signoff: eco-ro-error eco-power-sources-current
	@status=0; \
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory check-floorplan-eco-bad || status=1; \
	$(MAKE) --no-print-directory eco-report eco-layers || status=1; \
	exit $$status
.PHONY: eco-signoff

# The hand-off set is the ECO layout's, under the ECO's verdict.
handoff: eco-ro-error
	$(MAKE) --no-print-directory views VIEW_LAYOUT=$(ECO_BUILD) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)
	$(MAKE) --no-print-directory handoff-set VIEW_LAYOUT=$(ECO_BUILD) HANDOFF_CONFIG=$(ECO_NAME) \
	    SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) OWN_BUILD=$(ECO_BUILD)/own
.PHONY: handoff

# The README's picture, drawn from the ECO layout with the used spares marked
eco-readme-picture: $(ECO_SRAM_LEF) flow/unit_picture.py
	$(PYTHON_EXE) flow/unit_picture.py --def $(ECO_BUILD)/final.def --lef $(SC_LEF) --lef $(ECO_SRAM_LEF) \
	    --used-spares $(ECO_BUILD)/reports/eco_spares.txt --width 800 --out $(UNIT_PICTURE)
.PHONY: eco-readme-picture
