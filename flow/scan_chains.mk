# Scan chains of the routed levels for the hand-off

SCAN_CHAINS_fbc_engine := $(LAYOUT_BUILD)/fbc_engine/handoff/fbc_engine_chains.txt
SCAN_CHAINS_fbc_top := $(LAYOUT_BUILD)/fbc_top/handoff/fbc_top_chains.txt
SCAN_CHAINS_THREADS ?= 4

.PHONY: scan-chains

scan-chains: $(SCAN_CHAINS_fbc_engine) $(SCAN_CHAINS_fbc_top)

# Trace each level's chains in its final database
# The trace only reads the database, so it takes fewer threads than the stages. The setting is
# private, so that a stage rebuilt on the way keeps its own thread count. The top's chains pass
# through the engines, whose own chain file gives their order inside.
$(SCAN_CHAINS_fbc_engine) $(SCAN_CHAINS_fbc_top): private LAYOUT_THREADS = $(SCAN_CHAINS_THREADS)

$(SCAN_CHAINS_fbc_engine): $(LAYOUT_BUILD)/fbc_engine/final/fbc_engine.odb scripts/scan_chains.tcl $(LAYOUT_COMMON)
	$(call run_layout,fbc_engine,../scripts/scan_chains,scan_chains)

$(SCAN_CHAINS_fbc_top): $(LAYOUT_BUILD)/fbc_top/final/fbc_top.odb $(SCAN_CHAINS_fbc_engine) scripts/scan_chains.tcl \
  $(LAYOUT_COMMON)
	$(call run_layout,fbc_top,../scripts/scan_chains,scan_chains,SCAN_BLOCK_CHAINS=$(abspath $(SCAN_CHAINS_fbc_engine)))
