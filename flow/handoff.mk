# Hand-off of both levels

# Hand-off views of each level
# Each level gets its final database and DEF, GDS, abstract LEF, Liberty of functional mode at
# three corners and of shift mode at SS and FF, netlist, SPEF at three corners, the constraints of
# both modes as the timer reads them and its scan chain list. The hand-off folder also holds the
# timing reports, a manifest and a list of checksums. The manifest fails when the level folders
# differ from the files that the integration guide's Views table names.
HANDOFF := $(LAYOUT_BUILD)/handoff
HANDOFF_GUIDE := doc/integration.rst

define handoff_rules
$(LAYOUT_BUILD)/$(1)/handoff/$(1)_$(2).sdc: $(LAYOUT_BUILD)/$(1)/final/$(1).odb $(LAYOUT_BUILD)/$(1)/final/$(1).spef \
  $$($(1)_SDC) flow/handoff.tcl
	$$(call run_layout,$(1),handoff,handoff_$(2),FLOW_MODE=$(2))
endef

$(foreach level,fbc_engine fbc_top,$(foreach mode,func shift,$(eval $(call handoff_rules,$(level),$(mode)))))

# Parasitics for the hand-off
# These are sign-off's own extraction, the one that its timing passed on. Sign-off extracts with
# the kit's single rules file and via resistances, so its SS, TT and FF files are alike, and each
# is handed off under its corner's name. The final stage extracts the same way for the abstracts.
# Sign-off's files are taken only when its last run read the final DEF that the build holds now
# and passed, and the hand-off fails otherwise.
HANDOFF_CORNERS := slow:SS typical:TT fast:FF

define handoff_spef_rules
$(LAYOUT_BUILD)/$(1)/handoff/$(1)_$(2).spef: $(LAYOUT_BUILD)/$(1)/final/$(1).def $(wildcard $(LAYOUT_BUILD)/signoff/$(1)/report.json) \
  scripts/signoff_layout.py
	@mkdir -p $$(@D)
	@folder=$$$$($(PYTHON) scripts/signoff_layout.py --build $(LAYOUT_BUILD) --passed $(1)) || \
	  { echo "hand-off: no SPEF for $(1): its final layout has no passing sign-off run"; exit 1; }; \
	cp $$$$folder/parasitics/$(3).spef $$@ && echo "hand-off: $$@ from $$$$folder/parasitics/$(3).spef"
endef

$(foreach level,fbc_engine fbc_top,$(foreach pair,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_spef_rules,$(level),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))))

HANDOFF_fbc_engine := $(addprefix $(LAYOUT_BUILD)/fbc_engine/final/fbc_engine.,odb def gds v) \
  $(ENGINE_ABSTRACT)/fbc_engine.lef $(foreach corner,slow typical fast,$(ENGINE_ABSTRACT)/fbc_engine_$(corner).lib) \
  $(foreach corner,slow fast,$(ENGINE_ABSTRACT)/fbc_engine_shift_$(corner).lib) \
  $(foreach mode,func shift,$(LAYOUT_BUILD)/fbc_engine/handoff/fbc_engine_$(mode).sdc) \
  $(foreach corner,slow typical fast,$(LAYOUT_BUILD)/fbc_engine/handoff/fbc_engine_$(corner).spef) \
  $(LAYOUT_BUILD)/fbc_engine/handoff/fbc_engine_chains.txt
HANDOFF_fbc_top := $(addprefix $(LAYOUT_BUILD)/fbc_top/final/fbc_top.,odb def gds v) \
  $(TOP_ABSTRACT)/fbc_top.lef $(foreach corner,slow typical fast,$(TOP_ABSTRACT)/fbc_top_$(corner).lib) \
  $(foreach corner,slow fast,$(TOP_ABSTRACT)/fbc_top_shift_$(corner).lib) \
  $(foreach mode,func shift,$(LAYOUT_BUILD)/fbc_top/handoff/fbc_top_$(mode).sdc) \
  $(foreach corner,slow typical fast,$(LAYOUT_BUILD)/fbc_top/handoff/fbc_top_$(corner).spef) \
  $(LAYOUT_BUILD)/fbc_top/handoff/fbc_top_chains.txt

# Layout runs that the manifest names, for example "run 12 from commit 74a846c"
LAYOUT_RUN_fbc_engine ?= run 39
LAYOUT_RUN_fbc_top ?= run 47

# Copy the views, build the timing reports, then list and sum every file
handoff: $(HANDOFF_fbc_engine) $(HANDOFF_fbc_top)
	@rm -rf $(HANDOFF)/fbc_engine $(HANDOFF)/fbc_top $(HANDOFF)/MANIFEST.txt $(HANDOFF)/SHA256SUMS
	@mkdir -p $(HANDOFF)/fbc_engine $(HANDOFF)/fbc_top
	cp $(HANDOFF_fbc_engine) $(HANDOFF)/fbc_engine/
	cp $(HANDOFF_fbc_top) $(HANDOFF)/fbc_top/
	cp flow/fbc_top.bumps.csv $(HANDOFF)/fbc_top/
	@status=0; \
	$(MAKE) --no-print-directory timing-reports || status=1; \
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --build $(LAYOUT_BUILD) --guide $(HANDOFF_GUIDE) \
	  --run fbc_engine="$(LAYOUT_RUN_fbc_engine)" --run fbc_top="$(LAYOUT_RUN_fbc_top)" || status=1; \
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS -printf '%P\n' | LC_ALL=C sort | xargs sha256sum > SHA256SUMS || status=1; \
	echo "hand-off views in $(HANDOFF): $$(wc -l < SHA256SUMS) files, see MANIFEST.txt"; exit $$status

# Timing reports of both modes
# Each level alone (the top with the engine's timing views) and the top flat with its four
# engines, in functional and shift mode at SS and FF, one sta session each, on sign-off's
# extraction where it belongs to the final layout.
TIMING_OUT := $(HANDOFF)/timing
TIMING_KIT := $(LAYOUT_BUILD)/timing_kit
TIMING_SCOPES := fbc_engine fbc_top flat
TIMING_RUNS := $(foreach scope,$(TIMING_SCOPES),$(foreach mode,func shift,$(foreach corner,SS FF,$(scope)/$(mode)_$(corner))))
TIMING_THREADS ?= $(THREADS)
TIMING_VIEWS := $(addprefix $(LAYOUT_BUILD)/views/,fakeregfile_64x64.lib fakeregfile_128x64.lib fakeram_256x128.lib)
TIMING_LEVEL_INPUTS = $(LAYOUT_BUILD)/$(1)/final/$(1).def $(LAYOUT_BUILD)/$(1)/final/$(1).v $(LAYOUT_BUILD)/$(1)/final/$(1).spef \
  $(wildcard $(LAYOUT_BUILD)/signoff/$(1)/report.json)
TIMING_INPUTS_fbc_engine := $(call TIMING_LEVEL_INPUTS,fbc_engine) constraints/fbc_engine.sdc
TIMING_INPUTS_fbc_top := $(call TIMING_LEVEL_INPUTS,fbc_top) constraints/fbc_top.sdc $(ENGINE_ABSTRACT)/fbc_engine_slow.lib \
  $(ENGINE_ABSTRACT)/fbc_engine_fast.lib
TIMING_INPUTS_flat := $(call TIMING_LEVEL_INPUTS,fbc_top) $(call TIMING_LEVEL_INPUTS,fbc_engine) constraints/fbc_top.sdc

# Sequential libraries that time the registers behind held clock gates
# The kit's clock gate gives its clock arc the condition "ENA or not ENA and SE", and OpenSTA
# then passes no clock through a gate whose enable or test enable is held high. In shift mode
# that left 18,121 of the engine's 20,098 endpoints untimed. The sessions read copies of the
# sequential libraries without that condition, and links to the kit's other libraries.
$(TIMING_KIT)/libraries.txt: $(wildcard $(NLDM)/asap7sc7p5t_SEQ_*.lib)
	@rm -rf $(TIMING_KIT) && mkdir -p $(TIMING_KIT)/platforms/asap7/lib/NLDM
	@for file in $(NLDM)/*; do \
	  case $$(basename $$file) in \
	    asap7sc7p5t_SEQ_*.lib) \
	      awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational_fall;/ { removed++; next } \
	        { previous = $$0; print } END { if (!removed) exit 1; print FILENAME ": " removed " conditions removed" > "/dev/stderr" }' \
	        $$file > $(TIMING_KIT)/platforms/asap7/lib/NLDM/$$(basename $$file) || \
	        { echo "timing reports: no clock gate condition found in $$file"; exit 1; } ;; \
	    *) ln -s $$file $(TIMING_KIT)/platforms/asap7/lib/NLDM/ ;; \
	  esac; \
	done 2> $(TIMING_KIT)/removed.txt
	@cat $(TIMING_KIT)/removed.txt
	@ls $(TIMING_KIT)/platforms/asap7/lib/NLDM > $@

# Timing views of shift mode at SS and FF
# One session a corner, on the final layout and its extraction as in the functional views, with
# the sequential libraries above so that no held clock gate stops a clock. The top's views read
# the engine's. A script of their own keeps the functional views, which the top's layout reads,
# up to date when the shift views change.
SHIFT_VIEW_CORNERS := slow fast

define shift_view_rules
$(2)/$(1)_shift_$(3).lib: $(LAYOUT_BUILD)/$(1)/final/$(1).odb $(LAYOUT_BUILD)/$(1)/final/$(1).spef $$($(1)_SDC) \
  flow/shift_views.tcl $(VIEW_ASYNC_SCRIPTS) $(TIMING_KIT)/libraries.txt $(4)
	$$(call run_layout,$(1),shift_views,shift_view_$(3),FLOW_CORNER=$(3) FLOW_TIMING_KIT=$(abspath $(TIMING_KIT)))
endef

$(foreach corner,$(SHIFT_VIEW_CORNERS), \
  $(eval $(call shift_view_rules,fbc_engine,$(ENGINE_ABSTRACT),$(corner),)) \
  $(eval $(call shift_view_rules,fbc_top,$(TOP_ABSTRACT),$(corner), \
    $(ENGINE_ABSTRACT)/fbc_engine_$(corner).lib $(ENGINE_ABSTRACT)/fbc_engine_shift_$(corner).lib)))

shift-views: $(foreach corner,$(SHIFT_VIEW_CORNERS),$(ENGINE_ABSTRACT)/fbc_engine_shift_$(corner).lib \
  $(TOP_ABSTRACT)/fbc_top_shift_$(corner).lib)

.PHONY: shift-views

# One session of a scope, mode and corner
# verdict.txt stands only when the session made every report and found no negative slack.
define timing_rules
$(TIMING_OUT)/$(1)/$(2)_$(3)/verdict.txt: $$(TIMING_INPUTS_$(1)) $(TIMING_KIT)/libraries.txt $(TIMING_VIEWS) \
  scripts/timing_reports.tcl scripts/flat_design.tcl scripts/signoff_layout.py
	@mkdir -p $(TIMING_OUT)/logs; rm -f $$@
	@echo "timing reports: $(1) $(2) $(3)"
	@{ FLOW_HOME=$(abspath $(TIMING_KIT)) TIMING_SCOPE=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_BUILD=$(LAYOUT_BUILD) \
	  TIMING_VIEWS=$(LAYOUT_BUILD)/views TIMING_OUT=$$(@D) \
	  sta -no_splash -threads $(TIMING_THREADS) -exit scripts/timing_reports.tcl; \
	  echo $$$$? > $(TIMING_OUT)/logs/$(1)_$(2)_$(3).rc; } 2>&1 | tee $(TIMING_OUT)/logs/$(1)_$(2)_$(3).log | grep --line-buffered -v '^Warning' || true
	@[ "$$$$(cat $(TIMING_OUT)/logs/$(1)_$(2)_$(3).rc)" = 0 ] || { rm -f $$@; exit 1; }
endef

$(foreach scope,$(TIMING_SCOPES),$(foreach mode,func shift,$(foreach corner,SS FF, \
  $(eval $(call timing_rules,$(scope),$(mode),$(corner))))))

.PHONY: timing-reports timing-excerpt

# Run every session, then gather the verdicts and summaries
# TIMING_JOBS sessions run at once.
TIMING_JOBS ?= 1

timing-reports:
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(TIMING_JOBS) $(foreach run,$(TIMING_RUNS),$(TIMING_OUT)/$(run)/verdict.txt) || status=1; \
	for run in $(TIMING_RUNS); do \
	  if [ -f $(TIMING_OUT)/$$run/verdict.txt ]; then cat $(TIMING_OUT)/$$run/verdict.txt; \
	  else grep -h ': FAIL' $(TIMING_OUT)/logs/$$(echo $$run | tr / _).log 2>/dev/null || echo "$$run: FAIL: no report"; status=1; fi; \
	done > $(TIMING_OUT)/verdicts.txt; \
	{ cat $(TIMING_OUT)/verdicts.txt; \
	  for run in $(TIMING_RUNS); do [ -f $(TIMING_OUT)/$$run/summary.txt ] && { echo; cat $(TIMING_OUT)/$$run/summary.txt; }; done; \
	} > $(TIMING_OUT)/summary.txt; \
	cat $(TIMING_OUT)/verdicts.txt; echo "timing reports: $(TIMING_OUT)/summary.txt"; exit $$status

# Excerpt of the timing reports for the run records
# TIMING_LAYOUTS names the layout runs that the reports read.
TIMING_LAYOUTS ?=

timing-excerpt:
	$(PYTHON) scripts/timing_excerpt.py --timing $(TIMING_OUT) --layouts "$(TIMING_LAYOUTS)" --out runs/timing_reports.txt
