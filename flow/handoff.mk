# Hand-off of both levels

# Hand-off views of each level
# Each level gets its GDS, abstract LEF, Liberty at three corners, netlist, SPEF and the
# constraints of both modes as the timer reads them, with a list of checksums.
HANDOFF := $(LAYOUT_BUILD)/handoff

define handoff_rules
$(LAYOUT_BUILD)/$(1)/handoff/$(1)_$(2).sdc: $(LAYOUT_BUILD)/$(1)/final/$(1).odb $$($(1)_SDC) flow/handoff.tcl
	$$(call run_layout,$(1),handoff,handoff_$(2),FLOW_MODE=$(2))
endef

$(foreach level,fbc_engine fbc_top,$(foreach mode,func shift,$(eval $(call handoff_rules,$(level),$(mode)))))

HANDOFF_fbc_engine := $(addprefix $(LAYOUT_BUILD)/fbc_engine/final/fbc_engine.,gds v spef) \
  $(ENGINE_ABSTRACT)/fbc_engine.lef $(foreach corner,slow typical fast,$(ENGINE_ABSTRACT)/fbc_engine_$(corner).lib) \
  $(foreach mode,func shift,$(LAYOUT_BUILD)/fbc_engine/handoff/fbc_engine_$(mode).sdc)
HANDOFF_fbc_top := $(addprefix $(LAYOUT_BUILD)/fbc_top/final/fbc_top.,gds v spef) \
  $(TOP_ABSTRACT)/fbc_top.lef $(foreach corner,slow typical fast,$(TOP_ABSTRACT)/fbc_top_$(corner).lib) \
  $(foreach mode,func shift,$(LAYOUT_BUILD)/fbc_top/handoff/fbc_top_$(mode).sdc)

handoff: $(HANDOFF_fbc_engine) $(HANDOFF_fbc_top)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/fbc_engine $(HANDOFF)/fbc_top
	cp $(HANDOFF_fbc_engine) $(HANDOFF)/fbc_engine/
	cp $(HANDOFF_fbc_top) $(HANDOFF)/fbc_top/
	cp flow/fbc_top.bumps.csv $(HANDOFF)/fbc_top/
	cd $(HANDOFF) && sha256sum fbc_engine/* fbc_top/* > SHA256SUMS
	@echo "hand-off views in $(HANDOFF)"; cat $(HANDOFF)/SHA256SUMS

