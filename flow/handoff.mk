# Hand-off of both levels

# Hand-off views of each level
# Each level gets its final database and DEF, GDS, abstract LEF, Liberty at three corners,
# netlist, SPEF at three corners and the constraints of both modes as the timer reads them. The
# hand-off folder also holds a manifest and a list of checksums.
HANDOFF := $(LAYOUT_BUILD)/handoff

define handoff_rules
$(LAYOUT_BUILD)/$(1)/handoff/$(1)_$(2).sdc: $(LAYOUT_BUILD)/$(1)/final/$(1).odb $(LAYOUT_BUILD)/$(1)/final/$(1).spef \
  $$($(1)_SDC) flow/handoff.tcl
	$$(call run_layout,$(1),handoff,handoff_$(2),FLOW_MODE=$(2))
endef

$(foreach level,fbc_engine fbc_top,$(foreach mode,func shift,$(eval $(call handoff_rules,$(level),$(mode)))))

# Parasitics for the hand-off
# These are sign-off's own extraction, the one that its timing passed on. Sign-off extracts with
# the kit's single rules file and its own via resistances, so its SS, TT and FF files are alike,
# and each is handed off under its corner's name. The final stage's extraction, which the
# abstracts are timed on, lacks those via resistances. Sign-off's files are taken only when its
# last run read the final DEF that the build holds now and passed, and the hand-off fails
# otherwise.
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
  $(foreach mode,func shift,$(LAYOUT_BUILD)/fbc_engine/handoff/fbc_engine_$(mode).sdc) \
  $(foreach corner,slow typical fast,$(LAYOUT_BUILD)/fbc_engine/handoff/fbc_engine_$(corner).spef)
HANDOFF_fbc_top := $(addprefix $(LAYOUT_BUILD)/fbc_top/final/fbc_top.,odb def gds v) \
  $(TOP_ABSTRACT)/fbc_top.lef $(foreach corner,slow typical fast,$(TOP_ABSTRACT)/fbc_top_$(corner).lib) \
  $(foreach mode,func shift,$(LAYOUT_BUILD)/fbc_top/handoff/fbc_top_$(mode).sdc) \
  $(foreach corner,slow typical fast,$(LAYOUT_BUILD)/fbc_top/handoff/fbc_top_$(corner).spef)

# Layout runs that the manifest names, for example "run 12 from commit 74a846c"
LAYOUT_RUN_fbc_engine ?=
LAYOUT_RUN_fbc_top ?=

# Copy the views, then list and sum every file
handoff: $(HANDOFF_fbc_engine) $(HANDOFF_fbc_top)
	@rm -rf $(HANDOFF)/fbc_engine $(HANDOFF)/fbc_top $(HANDOFF)/MANIFEST.txt $(HANDOFF)/SHA256SUMS
	@mkdir -p $(HANDOFF)/fbc_engine $(HANDOFF)/fbc_top
	cp $(HANDOFF_fbc_engine) $(HANDOFF)/fbc_engine/
	cp $(HANDOFF_fbc_top) $(HANDOFF)/fbc_top/
	cp flow/fbc_top.bumps.csv $(HANDOFF)/fbc_top/
	@status=0; \
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --build $(LAYOUT_BUILD) \
	  --run fbc_engine="$(LAYOUT_RUN_fbc_engine)" --run fbc_top="$(LAYOUT_RUN_fbc_top)" || status=1; \
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS -printf '%P\n' | LC_ALL=C sort | xargs sha256sum > SHA256SUMS || status=1; \
	echo "hand-off views in $(HANDOFF): $$(wc -l < SHA256SUMS) files, see MANIFEST.txt"; exit $$status
