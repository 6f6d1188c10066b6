# Shift views against the netlists at the scan ports

# Each level and corner is timed twice at its scan ports, once as its shift view in a wrapper and
# once as its netlists on the final stage's extraction, which the views were written from. Each
# side is an sta session of its own with one thread. The tables are remade on every run and name
# no layout file as a prerequisite, because make would otherwise try to remake a hand-off build
# whose dates look older than the work tree.
SHIFT_COMPARE_MK := $(lastword $(MAKEFILE_LIST))
LAYOUT_BUILD ?= build
PYTHON ?= python3
TIMING_KIT ?= $(LAYOUT_BUILD)/timing_kit
SHIFT_COMPARE_OUT ?= $(LAYOUT_BUILD)/shift_compare
SHIFT_COMPARE_JOBS ?= 4
SHIFT_COMPARE_TOLERANCE ?= 2.0
SHIFT_COMPARE_LEVELS := fbc_engine fbc_top
SHIFT_COMPARE_CORNERS := slow fast
SHIFT_COMPARE_TABLES := $(foreach level,$(SHIFT_COMPARE_LEVELS),$(foreach corner,$(SHIFT_COMPARE_CORNERS), \
  $(SHIFT_COMPARE_OUT)/$(level)_$(corner)_netlist.txt $(SHIFT_COMPARE_OUT)/$(level)_$(corner)_view.txt))
SHIFT_COMPARE_RESULTS := $(foreach level,$(SHIFT_COMPARE_LEVELS),$(foreach corner,$(SHIFT_COMPARE_CORNERS), \
  $(SHIFT_COMPARE_OUT)/$(level)_$(corner).txt)) $(SHIFT_COMPARE_OUT)/summary.txt

# Run the sub-make on this file alone, with the settings that it needs
SHIFT_COMPARE_SESSIONS = $(MAKE) --no-print-directory -f $(SHIFT_COMPARE_MK) -k LAYOUT_BUILD=$(LAYOUT_BUILD) \
  TIMING_KIT=$(TIMING_KIT) SHIFT_COMPARE_OUT=$(SHIFT_COMPARE_OUT) PYTHON=$(PYTHON)

# One session of a level, corner and side
define shift_compare_rules
$(SHIFT_COMPARE_OUT)/$(1)_$(2)_$(3).txt: scripts/shift_view_compare.tcl scripts/flat_design.tcl
	@mkdir -p $(SHIFT_COMPARE_OUT)/logs
	@echo "shift compare: $(1) $(2) $(3) started"
	@FLOW_HOME=$(abspath $(TIMING_KIT)) SHIFT_COMPARE_LEVEL=$(1) SHIFT_COMPARE_CORNER=$(2) SHIFT_COMPARE_SIDE=$(3) \
	  SHIFT_COMPARE_BUILD=$(LAYOUT_BUILD) SHIFT_COMPARE_TABLE=$$@ \
	  sta -no_splash -threads 1 -exit scripts/shift_view_compare.tcl > $(SHIFT_COMPARE_OUT)/logs/$(1)_$(2)_$(3).log 2>&1; \
	  status=$$$$?; grep -v '^Warning' $(SHIFT_COMPARE_OUT)/logs/$(1)_$(2)_$(3).log; \
	  [ $$$$status = 0 ] && [ -f $$@ ] || { echo "shift compare: $(1) $(2) $(3): FAIL: session exited with $$$$status"; exit 1; }
endef

$(foreach level,$(SHIFT_COMPARE_LEVELS),$(foreach corner,$(SHIFT_COMPARE_CORNERS),$(foreach side,view netlist, \
  $(eval $(call shift_compare_rules,$(level),$(corner),$(side))))))

.PHONY: shift-view-compare shift-view-compare-wrong-corner

# Time every level, corner and side, then compare each pair
# A pair whose session failed is compared all the same, so that its missing table is reported.
shift-view-compare:
	@rm -f $(SHIFT_COMPARE_TABLES) $(SHIFT_COMPARE_RESULTS)
	@status=0; started=$$(date +%s); \
	$(SHIFT_COMPARE_SESSIONS) -j$(SHIFT_COMPARE_JOBS) $(SHIFT_COMPARE_TABLES) || status=1; \
	for level in $(SHIFT_COMPARE_LEVELS); do for corner in $(SHIFT_COMPARE_CORNERS); do \
	  $(PYTHON) scripts/shift_view_compare.py --view $(SHIFT_COMPARE_OUT)/$${level}_$${corner}_view.txt \
	    --netlist $(SHIFT_COMPARE_OUT)/$${level}_$${corner}_netlist.txt \
	    --chains $(LAYOUT_BUILD)/$$level/handoff/$${level}_chains.txt --tolerance $(SHIFT_COMPARE_TOLERANCE) \
	    --out $(SHIFT_COMPARE_OUT)/$${level}_$${corner}.txt || status=1; \
	done; done; \
	for level in $(SHIFT_COMPARE_LEVELS); do for corner in $(SHIFT_COMPARE_CORNERS); do \
	  cat $(SHIFT_COMPARE_OUT)/$${level}_$${corner}.txt 2>/dev/null || echo "shift compare: FAIL: no comparison of $$level $$corner"; \
	  echo; \
	done; done > $(SHIFT_COMPARE_OUT)/summary.txt; \
	grep -h '^shift compare .*: \(PASS\|FAIL\),' $(SHIFT_COMPARE_OUT)/summary.txt; \
	echo "shift compare: $(SHIFT_COMPARE_OUT)/summary.txt after $$(( $$(date +%s) - started )) s"; exit $$status

# Compare the engine's SS view with its FF netlist
# Every SS delay to a scan_out bit is later than at FF, so the comparison must fail at least on
# the earliest delay of each scan_out bit, and only where the view is optimistic. Some scan_in
# setup figures fail too, because the longer SS clock tree lowers the setup time needed there. The
# target fails if the comparison does not fail in this way.
SHIFT_WRONG_CORNER := $(SHIFT_COMPARE_OUT)/wrong_corner

shift-view-compare-wrong-corner:
	@rm -rf $(SHIFT_WRONG_CORNER) $(SHIFT_COMPARE_OUT)/fbc_engine_slow_view.txt $(SHIFT_COMPARE_OUT)/fbc_engine_fast_netlist.txt
	@mkdir -p $(SHIFT_WRONG_CORNER)
	@$(SHIFT_COMPARE_SESSIONS) -j2 $(SHIFT_COMPARE_OUT)/fbc_engine_slow_view.txt $(SHIFT_COMPARE_OUT)/fbc_engine_fast_netlist.txt
	@$(PYTHON) scripts/shift_view_compare.py --view $(SHIFT_COMPARE_OUT)/fbc_engine_slow_view.txt \
	  --netlist $(SHIFT_COMPARE_OUT)/fbc_engine_fast_netlist.txt --mixed-corners \
	  --chains $(LAYOUT_BUILD)/fbc_engine/handoff/fbc_engine_chains.txt --tolerance $(SHIFT_COMPARE_TOLERANCE) \
	  --out $(SHIFT_WRONG_CORNER)/comparison.txt > $(SHIFT_WRONG_CORNER)/compare.log; \
	echo $$? > $(SHIFT_WRONG_CORNER)/compare.rc; cat $(SHIFT_WRONG_CORNER)/compare.log; \
	bits=$$(grep -c '^scan_out\[[0-9]*\] ' $(SHIFT_COMPARE_OUT)/fbc_engine_slow_view.txt); \
	if [ "$$(cat $(SHIFT_WRONG_CORNER)/compare.rc)" = 1 ] && [ "$$bits" -gt 0 ] && \
	  [ "$$(grep -c ': FAIL: scan_out\[[0-9]*\] earliest: view optimistic by ' $(SHIFT_WRONG_CORNER)/compare.log)" = "$$bits" ] && \
	  ! grep ': FAIL: ' $(SHIFT_WRONG_CORNER)/compare.log | grep -qv ': view optimistic by '; \
	then echo "shift-view-compare-wrong-corner: the SS view failed against the FF netlist on its optimism alone, with the earliest delay of all $$bits scan_out bits, as it must"; \
	else echo "shift-view-compare-wrong-corner: FAIL: the comparison did not fail on the view's optimism alone, at every scan_out bit's earliest delay"; exit 1; fi
