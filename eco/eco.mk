# Metal-only changes, included by the top Makefile

# The routing that a changed layout redraws, per layer, against the layout
# that it started from. ECO_DEF names the changed layout's final DEF.
ECO_BASE_DEF ?= $(BUILD)/final.def
ECO_DEF ?=
eco-layers: eco/layer_diff.py
	@[ -n "$(ECO_DEF)" ] || { echo "eco-layers: set ECO_DEF to the changed layout's final DEF"; exit 1; }
	python3 eco/layer_diff.py $(ECO_BASE_DEF) $(ECO_DEF)
.PHONY: eco-layers

# The comparison must give the counts of a small pair of layouts, and
# refuse a DEF whose net count does not match its records and one that is
# missing.
LAYER_CASES = $(BUILD)/cases/layer_diff
LAYER_DIFF = python3 eco/layer_diff.py tests/cases/layer_diff_before.def
eco-layers-bad: eco/layer_diff.py
	@rm -rf $(LAYER_CASES) && mkdir -p $(LAYER_CASES)
	@$(LAYER_DIFF) tests/cases/layer_diff_after.def > $(LAYER_CASES)/sound.log 2>&1 \
	    || { cat $(LAYER_CASES)/sound.log; echo "$@: the sound pair was refused"; exit 1; }
	@for line in '^NETS: 3 of 3 nets with other routing \(1 new, 1 gone\)$$' \
	    '^li1 +1 +1 +0$$' '^met2 +2 +1 +2$$' '^met3 +1 +0 +1$$' '^via2 +1 +0 +1$$' \
	    '^SPECIALNETS: 0 of 1 nets with other routing' '^no layer changed$$'; do \
	    grep -q -E "$$line" $(LAYER_CASES)/sound.log \
	        || { cat $(LAYER_CASES)/sound.log; echo "$@: no line matching '$$line'"; exit 1; }; \
	done
	@status=0; $(LAYER_DIFF) tests/cases/layer_diff_cut.def > $(LAYER_CASES)/cut.log 2>&1 || status=1; \
	$(call expect_failure,$(LAYER_CASES)/cut.log,'^layer_diff: .*layer_diff_cut.def: NETS declares 3 nets. 2 read$$')
	@status=0; $(LAYER_DIFF) $(LAYER_CASES)/absent.def > $(LAYER_CASES)/absent.log 2>&1 || status=1; \
	$(call expect_failure,$(LAYER_CASES)/absent.log,'^layer_diff: cannot read .*absent.def')
.PHONY: eco-layers-bad
