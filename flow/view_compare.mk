# Liberty views against the netlists at the ports

# Each level, mode and corner is timed twice, once as its view of the hand-off in a wrapper and
# once as its netlists on the final stage's extraction, which the views were written from. The
# shift views are timed at the scan ports and the functional views at every port. Each side is
# an sta session of its own with one thread. The tables are remade on every run and name no
# layout file as a prerequisite, because make would otherwise try to remake a hand-off build whose
# dates look older than the work tree.
VIEW_COMPARE_MK := $(lastword $(MAKEFILE_LIST))
LAYOUT_BUILD ?= build
PYTHON ?= python3
TIMING_KIT ?= $(LAYOUT_BUILD)/timing_kit
VIEW_COMPARE_JOBS ?= 4
VIEW_COMPARE_LEVELS := fbc_engine fbc_top
VIEW_COMPARE_CORNERS := slow fast
SHIFT_COMPARE_OUT ?= $(LAYOUT_BUILD)/shift_compare
SHIFT_COMPARE_TOLERANCE ?= 2.0
FUNC_COMPARE_OUT ?= $(LAYOUT_BUILD)/func_compare
FUNC_COMPARE_TOLERANCE ?= 2.0
VIEW_COMPARE_CHAINS_shift = --chains $(LAYOUT_BUILD)/$$$${level}/handoff/$$$${level}_chains.txt
VIEW_COMPARE_CHAINS_func =

# Run the sub-make on this file alone, with the settings that it needs
VIEW_COMPARE_SESSIONS = $(MAKE) --no-print-directory -f $(VIEW_COMPARE_MK) -k LAYOUT_BUILD=$(LAYOUT_BUILD) \
  TIMING_KIT=$(TIMING_KIT) SHIFT_COMPARE_OUT=$(SHIFT_COMPARE_OUT) FUNC_COMPARE_OUT=$(FUNC_COMPARE_OUT) PYTHON=$(PYTHON)

# One session of a mode, level, corner and side
# VIEW_COMPARE_VIEW names another view file for the view side.
define view_compare_session
$($(2)_COMPARE_OUT)/$(3)_$(4)_$(5).txt: scripts/view_compare.tcl scripts/flat_design.tcl
	@mkdir -p $($(2)_COMPARE_OUT)/logs
	@echo "$(1) compare: $(3) $(4) $(5) started"
	@FLOW_HOME=$(abspath $(TIMING_KIT)) VIEW_COMPARE_LEVEL=$(3) VIEW_COMPARE_MODE=$(1) VIEW_COMPARE_CORNER=$(4) \
	  VIEW_COMPARE_SIDE=$(5) VIEW_COMPARE_BUILD=$(LAYOUT_BUILD) VIEW_COMPARE_TABLE=$$@ VIEW_COMPARE_VIEW=$(VIEW_COMPARE_VIEW) \
	  sta -no_splash -threads 1 -exit scripts/view_compare.tcl > $($(2)_COMPARE_OUT)/logs/$(3)_$(4)_$(5).log 2>&1; \
	  status=$$$$?; grep -v '^Warning' $($(2)_COMPARE_OUT)/logs/$(3)_$(4)_$(5).log; \
	  [ $$$$status = 0 ] && [ -f $$@ ] || { echo "$(1) compare: $(3) $(4) $(5): FAIL: session exited with $$$$status"; exit 1; }
endef

# Time every level, corner and side of a mode, then compare each pair
# A pair whose session failed is compared all the same, so that its missing table is reported.
define view_compare_rules
$(2)_COMPARE_TABLES := $(foreach level,$(VIEW_COMPARE_LEVELS),$(foreach corner,$(VIEW_COMPARE_CORNERS), \
  $($(2)_COMPARE_OUT)/$(level)_$(corner)_netlist.txt $($(2)_COMPARE_OUT)/$(level)_$(corner)_view.txt))
$(2)_COMPARE_RESULTS := $(foreach level,$(VIEW_COMPARE_LEVELS),$(foreach corner,$(VIEW_COMPARE_CORNERS), \
  $($(2)_COMPARE_OUT)/$(level)_$(corner).txt)) $($(2)_COMPARE_OUT)/summary.txt

$(foreach level,$(VIEW_COMPARE_LEVELS),$(foreach corner,$(VIEW_COMPARE_CORNERS),$(foreach side,view netlist, \
  $(eval $(call view_compare_session,$(1),$(2),$(level),$(corner),$(side))))))

$(1)-view-compare:
	@rm -f $$($(2)_COMPARE_TABLES) $$($(2)_COMPARE_RESULTS)
	@status=0; started=$$$$(date +%s); \
	$$(VIEW_COMPARE_SESSIONS) -j$(VIEW_COMPARE_JOBS) $$($(2)_COMPARE_TABLES) || status=1; \
	for level in $(VIEW_COMPARE_LEVELS); do for corner in $(VIEW_COMPARE_CORNERS); do \
	  $(PYTHON) scripts/view_compare.py --view $($(2)_COMPARE_OUT)/$$$${level}_$$$${corner}_view.txt \
	    --netlist $($(2)_COMPARE_OUT)/$$$${level}_$$$${corner}_netlist.txt $(VIEW_COMPARE_CHAINS_$(1)) \
	    --tolerance $($(2)_COMPARE_TOLERANCE) --out $($(2)_COMPARE_OUT)/$$$${level}_$$$${corner}.txt || status=1; \
	done; done; \
	for level in $(VIEW_COMPARE_LEVELS); do for corner in $(VIEW_COMPARE_CORNERS); do \
	  cat $($(2)_COMPARE_OUT)/$$$${level}_$$$${corner}.txt 2>/dev/null || echo "$(1) compare: FAIL: no comparison of $$$$level $$$$corner"; \
	  echo; \
	done; done > $($(2)_COMPARE_OUT)/summary.txt; \
	grep -h '^view compare .*: \(PASS\|FAIL\),\|compare: FAIL: no comparison' $($(2)_COMPARE_OUT)/summary.txt; \
	echo "$(1) compare: $($(2)_COMPARE_OUT)/summary.txt after $$$$(( $$$$(date +%s) - started )) s"; exit $$$$status
endef

$(eval $(call view_compare_rules,shift,SHIFT))
$(eval $(call view_compare_rules,func,FUNC))

.PHONY: shift-view-compare shift-view-compare-wrong-corner func-view-compare func-view-compare-edited

# Compare the engine's SS shift view with its FF netlist
# Every SS delay to a scan_out bit is later than at FF, so the comparison must fail at least on
# the earliest delay of each scan_out bit, and only where the view is optimistic. Some scan_in
# setup figures fail too, because the longer SS clock tree lowers the setup time needed there. The
# target fails if the comparison does not fail in this way.
SHIFT_WRONG_CORNER := $(SHIFT_COMPARE_OUT)/wrong_corner

shift-view-compare-wrong-corner:
	@rm -rf $(SHIFT_WRONG_CORNER) $(SHIFT_COMPARE_OUT)/fbc_engine_slow_view.txt $(SHIFT_COMPARE_OUT)/fbc_engine_fast_netlist.txt
	@mkdir -p $(SHIFT_WRONG_CORNER)
	@$(VIEW_COMPARE_SESSIONS) -j2 $(SHIFT_COMPARE_OUT)/fbc_engine_slow_view.txt $(SHIFT_COMPARE_OUT)/fbc_engine_fast_netlist.txt
	@$(PYTHON) scripts/view_compare.py --view $(SHIFT_COMPARE_OUT)/fbc_engine_slow_view.txt \
	  --netlist $(SHIFT_COMPARE_OUT)/fbc_engine_fast_netlist.txt --mixed-corners \
	  --chains $(LAYOUT_BUILD)/fbc_engine/handoff/fbc_engine_chains.txt --tolerance $(SHIFT_COMPARE_TOLERANCE) \
	  --out $(SHIFT_WRONG_CORNER)/comparison.txt > $(SHIFT_WRONG_CORNER)/compare.log; \
	echo $$? > $(SHIFT_WRONG_CORNER)/compare.rc; cat $(SHIFT_WRONG_CORNER)/compare.log; \
	bits=$$(grep -c '^scan_out\[[0-9]*\] .* earliest ' $(SHIFT_COMPARE_OUT)/fbc_engine_slow_view.txt); \
	if [ "$$(cat $(SHIFT_WRONG_CORNER)/compare.rc)" = 1 ] && [ "$$bits" -gt 0 ] && \
	  [ "$$(grep -c ': FAIL: scan_out\[[0-9]*\] earliest from clk: view optimistic by ' $(SHIFT_WRONG_CORNER)/compare.log)" = "$$bits" ] && \
	  ! grep ': FAIL: ' $(SHIFT_WRONG_CORNER)/compare.log | grep -qv ': view optimistic by '; \
	then echo "shift-view-compare-wrong-corner: the SS view failed against the FF netlist on its optimism alone, with the earliest delay of all $$bits scan_out bits, as it must"; \
	else echo "shift-view-compare-wrong-corner: FAIL: the comparison did not fail on the view's optimism alone, at every scan_out bit's earliest delay"; exit 1; fi

# Compare the engine's SS functional view, with the setup of in_valid lowered by 10 ps, with its
# SS netlist
# The comparison must fail on that one figure alone, with the view optimistic by 10 ps less the
# view's own pessimism there, and the target fails if it does not.
FUNC_EDITED := $(FUNC_COMPARE_OUT)/edited
FUNC_EDITED_SHIFT ?= -10

func-view-compare-edited:
	@rm -rf $(FUNC_EDITED) $(FUNC_COMPARE_OUT)/fbc_engine_slow_view.txt $(FUNC_COMPARE_OUT)/fbc_engine_slow_netlist.txt
	@mkdir -p $(FUNC_EDITED)
	@$(PYTHON) scripts/edit_view_arc.py $(LAYOUT_BUILD)/handoff/fbc_engine/fbc_engine_slow.lib $(FUNC_EDITED)/fbc_engine_slow.lib \
	  --pin in_valid --related clk --type setup_rising --shift $(FUNC_EDITED_SHIFT)
	@$(VIEW_COMPARE_SESSIONS) -j2 VIEW_COMPARE_VIEW=$(abspath $(FUNC_EDITED))/fbc_engine_slow.lib \
	  $(FUNC_COMPARE_OUT)/fbc_engine_slow_view.txt $(FUNC_COMPARE_OUT)/fbc_engine_slow_netlist.txt
	@$(PYTHON) scripts/view_compare.py --view $(FUNC_COMPARE_OUT)/fbc_engine_slow_view.txt \
	  --netlist $(FUNC_COMPARE_OUT)/fbc_engine_slow_netlist.txt --tolerance $(FUNC_COMPARE_TOLERANCE) \
	  --out $(FUNC_EDITED)/comparison.txt > $(FUNC_EDITED)/compare.log; \
	echo $$? > $(FUNC_EDITED)/compare.rc; cat $(FUNC_EDITED)/compare.log; \
	if [ "$$(cat $(FUNC_EDITED)/compare.rc)" = 1 ] && [ "$$(grep -c ': FAIL: ' $(FUNC_EDITED)/compare.log)" = 1 ] && \
	  grep -q ': FAIL: in_valid setup from clk: view optimistic by ' $(FUNC_EDITED)/compare.log; \
	then echo "func-view-compare-edited: the edited view failed at the setup of in_valid alone, as it must"; \
	else echo "func-view-compare-edited: FAIL: the comparison did not fail at the setup of in_valid alone"; exit 1; fi
