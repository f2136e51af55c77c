# Tool command lines for the flow, included by the top Makefile

# synthesis: gatesyn with our own script
SYNTHESIZE = gatesyn --run-record $(REPORTS_DIR)/synth.run.json tools/synth.tcl

# layout stages and the floorplan check: laypnr runs the OpenROAD scripts
LAYOUT = laypnr -exit

# laypnr's tree builder may copy a clock gate after the tree is built
# (-clone_clock_gates), where a copy beside a cluster of its registers
# shortens a branch that the tree measured as late. Release 1.2 used it on
# gates that our flow did not split (294 copies; core_clk insertion at ss
# 3.553 to 3.417 ns). Since release 1.3 our flow splits every gate whose
# registers spread over 300 um before the tree, and the option is left
# off: with it the excess of the global route after the tree was 4,992 and
# 4,127 tracks on placer seeds 1 and 2, without it 3,608 and 3,062.
export CTS_ARGS =

# pictures: OpenROAD itself, since laypnr draws none and reads no other .odb
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# equivalence of the placed, scan-stitched netlist against the RTL
EQ_DIR = $(BUILD)/eqcheck
EQ_REFERENCE = $(EQ_DIR)/inputs/reference.v
EQ_NETLIST = $(EQ_DIR)/inputs/netlist.v
EQ_WALL_SECONDS = 3600

$(EQ_REFERENCE): $(BUILD)/synth.inputs $(SRAM_LIB)
	@mkdir -p $(dir $@)
	gatesyn ref --top $(DESIGN_NAME) --lib $(LIB_SLOW) --lib $(SRAM_LIB) \
	    --blackbox $(SRAM_MASTER) --remove-port scan_out \
	    --findings $(EQ_DIR)/inputs/findings.txt -o $@ -f $(RTL_FILELIST)

# scan_out is taken off a copy of the netlist, as it is off the reference
$(EQ_NETLIST): $(BUILD)/place.v tools/eqcheck/drop_port.tcl
	@mkdir -p $(dir $@)
	tclsh tools/eqcheck/drop_port.tcl $< scan_out $@

$(EQ_DIR)/job.yaml: tools/eqcheck/job.yaml.in $(EQ_REFERENCE) $(EQ_NETLIST)
	sed -e 's|@TOP@|$(DESIGN_NAME)|g' \
	    -e 's|@LIB_SLOW@|$(realpath $(LIB_SLOW))|g' \
	    -e 's|@SRAM_LIB@|$(realpath $(SRAM_LIB))|g' \
	    -e 's|@STAGES@|$(realpath $(SYNTH_STAGES))|g' \
	    -e 's|@THREADS@|$(NUM_CORES)|g' \
	    -e 's|@WALL@|$(EQ_WALL_SECONDS)|g' $< > $@

# eqcheck refuses inputs in its working folder and paths through a link,
# so it runs in the real folder with its inputs one folder below.
equivalence-run: $(EQ_DIR)/job.yaml
	cd $(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status

.PHONY: equivalence-run

# every tool that the flow and CI call
REQUIRED_TOOLS = signoff gatesyn laypnr eqcheck poppy openroad verilator python3 tclsh
check-tools:
	@missing=0; for tool in $(REQUIRED_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; missing=1; }; \
	done; \
	for dir in $(PDK_ROOT)/sky130A $(PLATFORM_DIR); do \
	    [ -d "$$dir" ] || { echo "missing folder: $$dir"; missing=1; }; \
	done; \
	exit $$missing
.PHONY: check-tools

# Own checks: four-state simulation of the RTL and of netlists with the kit's
# functional cell models. Flops switch one unit after their clock, since the
# models give clock buffers no delay and a tree would otherwise race its data.
simulate = poppy sim -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify --threads $(NUM_CORES) --top $(1) $(2)
