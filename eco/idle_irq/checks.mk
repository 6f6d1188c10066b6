# Project checks of the changed top

IDLE_IRQ_CHECKS ?= $(IDLE_IRQ_BUILD)/checks
IDLE_IRQ_FINAL := $(IDLE_IRQ_BUILD)/fbc_top/final
IDLE_IRQ_SIGNOFF_FOLDER := fbc_top_idle_irq
IDLE_IRQ_SIGNOFF := $(BUILD)/signoff/$(IDLE_IRQ_SIGNOFF_FOLDER)
IDLE_IRQ_USED_SPARES := $(IDLE_IRQ_BUILD)/fbc_top/patch/spares_used.tsv
IDLE_IRQ_RUN_NUMBER := 41
IDLE_IRQ_RUN := run $(IDLE_IRQ_RUN_NUMBER)
IDLE_IRQ_THREADS ?= 4

# Shadow layout build
# Targets that read $(LAYOUT_BUILD) run in a folder of links, in which the top's final stage is
# the changed layout and its sign-off folder the change's. Every other stage, the engine and its
# sign-off are links to the release 1.3 build, so any rule that remade one of them would write
# into that build. idle-irq-layout-check therefore asks make whether any of those files is out
# of date, and every target that runs make on the shadow build stops when one is.
# The change writes its final DEF before its database, whereas the stage rules make the DEF from
# the database. Make on the shadow build takes the change's final files as old (-o), since it would
# otherwise plan to stream the GDS again. It takes scripts/signoff_layout.py as old too, whose
# choice among several DEFs of a run leaves the base's hand-off SPEF copies as they were.
IDLE_IRQ_LAYOUT := $(IDLE_IRQ_BUILD)/layout
IDLE_IRQ_BASE_STAGES := synth floorplan macros pins pdn scan place cts route eco
IDLE_IRQ_OWN_FOLDERS := abstract handoff correlation logs
IDLE_IRQ_LINKS := fbc_engine:$(abspath $(BUILD)/fbc_engine) views:$(abspath $(BUILD)/views) \
  timing_kit:$(abspath $(BUILD)/timing_kit) signoff/fbc_engine:$(abspath $(BUILD)/signoff/fbc_engine) \
  signoff/fbc_top:$(abspath $(IDLE_IRQ_SIGNOFF)) fbc_top/final:$(abspath $(IDLE_IRQ_FINAL)) \
  $(foreach stage,$(IDLE_IRQ_BASE_STAGES),fbc_top/$(stage):$(abspath $(BUILD)/fbc_top/$(stage)))

IDLE_IRQ_KEPT := $(foreach level,fbc_engine fbc_top, \
    $(foreach stage,floorplan macros pins pdn scan place cts route eco final,$(IDLE_IRQ_LAYOUT)/$(level)/$(stage)/$(level).odb) \
    $(addprefix $(IDLE_IRQ_LAYOUT)/$(level)/final/$(level).,def v gds)) \
  $(addprefix $(IDLE_IRQ_LAYOUT)/fbc_engine/abstract/fbc_engine,.lef _slow.lib _typical.lib _fast.lib _shift_slow.lib _shift_fast.lib) \
  $(addprefix $(IDLE_IRQ_LAYOUT)/fbc_engine/handoff/fbc_engine,_chains.txt _func.sdc _shift.sdc _slow.spef _typical.spef _fast.spef) \
  $(addprefix $(IDLE_IRQ_LAYOUT)/fbc_engine/correlation/endpoints_,func.txt shift.txt) \
  $(IDLE_IRQ_LAYOUT)/timing_kit/libraries.txt $(MEMORY_VIEWS)

IDLE_IRQ_FIXED := $(addprefix -o $(IDLE_IRQ_LAYOUT)/fbc_top/final/fbc_top.,odb def v gds spef) -o scripts/signoff_layout.py
IDLE_IRQ_SHADOW = $(MAKE) --no-print-directory $(IDLE_IRQ_FIXED) LAYOUT_BUILD=$(IDLE_IRQ_LAYOUT) \
  LAYOUT_THREADS=$(IDLE_IRQ_THREADS) LAYOUT_RUN_fbc_top="$(IDLE_IRQ_RUN)"

.PHONY: idle-irq-layout idle-irq-layout-check

# Link the shadow build, refusing to replace a real folder by a link
idle-irq-layout:
	@mkdir -p $(IDLE_IRQ_LAYOUT)/signoff $(addprefix $(IDLE_IRQ_LAYOUT)/fbc_top/,$(IDLE_IRQ_OWN_FOLDERS))
	@for pair in $(IDLE_IRQ_LINKS); do \
	  link=$(IDLE_IRQ_LAYOUT)/$${pair%%:*}; target=$${pair#*:}; \
	  if [ -e $$link ] && [ ! -L $$link ]; then echo "idle-irq-layout: FAIL: $$link is a real folder"; exit 1; fi; \
	  [ -e $$target ] || { echo "idle-irq-layout: FAIL: no $$target"; exit 1; }; \
	  ln -sfn $$target $$link; \
	done
	@echo "idle-irq-layout: $(IDLE_IRQ_LAYOUT), top final stage from $(IDLE_IRQ_FINAL), top sign-off from $(IDLE_IRQ_SIGNOFF)"

# Stop where make would remake a layout file of either base level
idle-irq-layout-check: idle-irq-layout
	@if $(MAKE) -q --no-print-directory $(IDLE_IRQ_FIXED) LAYOUT_BUILD=$(IDLE_IRQ_LAYOUT) $(IDLE_IRQ_KEPT); then \
	  echo "idle-irq-layout-check: none of the $(words $(IDLE_IRQ_KEPT)) layout files of the shadow build would be remade"; \
	else \
	  echo "idle-irq-layout-check: FAIL: make would run these on the shadow build, which links the release 1.3 layouts:"; \
	  $(MAKE) -n --no-print-directory $(IDLE_IRQ_FIXED) LAYOUT_BUILD=$(IDLE_IRQ_LAYOUT) $(IDLE_IRQ_KEPT) 2>&1 \
	    | grep -v 'is up to date' | head -n 40; \
	  exit 1; \
	fi

# Sign-off of the change must have read its final DEF
IDLE_IRQ_SIGNED = $(PYTHON) scripts/signoff_layout.py --build $(IDLE_IRQ_LAYOUT) fbc_top > /dev/null \
  || { echo "$@: FAIL: $(IDLE_IRQ_SIGNOFF) did not read $(IDLE_IRQ_FINAL)/fbc_top.def"; exit 1; }

.PHONY: idle-irq-checks idle-irq-scan-shift idle-irq-four-state idle-irq-flat-timing idle-irq-figures idle-irq-handoff \
  idle-irq-view-compare idle-irq-census idle-irq-power-split idle-irq-used-spares-broken idle-irq-correlation \
  idle-irq-ir-maps idle-irq-grid-record

# Scan shift through every chain against the release 1.3 chain list
# The patch keeps the scan pins of the spare register it takes, so the chains are those of the base.
idle-irq-scan-shift:
	$(PYTHON) tb/scan/scan_shift.py fbc_top $(IDLE_IRQ_FINAL)/fbc_top.v --engine-netlist $(BUILD)/fbc_engine/final/fbc_engine.v \
	  --chains $(BUILD)/fbc_top/handoff/fbc_top_chains.txt --out $(IDLE_IRQ_CHECKS)/scan_shift --simulator $(SIMULATE)

# Four-state runs of the patched RTL and of the changed netlist
# The harness takes the testbench from tb/ alone, which is release 1.3's and checks IRQ_ENABLE bit
# 0 as a bit that reads 0. Only tests that leave bit 0 clear can run, so the workload test runs.
IDLE_IRQ_FOUR_STATE_TESTS ?= workload

idle-irq-four-state:
	@status=0; \
	$(PYTHON) tb/four_state/four_state.py --out $(IDLE_IRQ_CHECKS)/four_state --rtl $(IDLE_IRQ_RTL) \
	  $(addprefix --test ,$(IDLE_IRQ_FOUR_STATE_TESTS)) --simulator $(SIMULATE) || status=1; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_NETLIST=$(IDLE_IRQ_FINAL)/fbc_top.v \
	  FOUR_STATE_ENGINE_NETLIST=$(BUILD)/fbc_engine/final/fbc_engine.v FOUR_STATE_TESTS="$(IDLE_IRQ_FOUR_STATE_TESTS)" \
	  FOUR_STATE_OUT=$(IDLE_IRQ_CHECKS)/four_state_netlist || status=1; \
	exit $$status

# Flat timing on the change's sign-off export with the four engines
idle-irq-flat-timing: idle-irq-layout-check
	@$(IDLE_IRQ_SIGNED)
	$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(IDLE_IRQ_SIGNOFF) FLAT_ENGINE=$(BUILD)/signoff/fbc_engine \
	  FLAT_OUT=$(IDLE_IRQ_CHECKS)/flat_timing FLAT_JOBS=1 FLAT_THREADS=$(IDLE_IRQ_THREADS)

# Layout and clock figures of the changed top
idle-irq-figures: idle-irq-layout-check
	$(MAKE) --no-print-directory figures FIGURES_TOP=$(IDLE_IRQ_FINAL) FIGURES_OUT=$(IDLE_IRQ_CHECKS)/figures \
	  LAYOUT_THREADS=$(IDLE_IRQ_THREADS) THREADS=$(IDLE_IRQ_THREADS)

# Hand-off of release 1.4: the engine's views and the changed top's
# The hand-off target writes its manifest without a comparison, so the manifest is written again
# against release 1.3's hand-off, and the checksums after it. The engine's views, the top's abstract,
# its chain list and the bump map must equal release 1.3's.
IDLE_IRQ_HANDOFF := $(IDLE_IRQ_LAYOUT)/handoff
IDLE_IRQ_PREVIOUS_HANDOFF ?= $(BUILD)/handoff
IDLE_IRQ_UNCHANGED := fbc_engine/* fbc_top/fbc_top.lef fbc_top/fbc_top_chains.txt fbc_top/fbc_top.bumps.csv

idle-irq-handoff: idle-irq-layout-check
	@status=0; \
	$(IDLE_IRQ_SHADOW) -k handoff SCAN_CHAINS_THREADS=$(IDLE_IRQ_THREADS) TIMING_JOBS=1 TIMING_THREADS=$(IDLE_IRQ_THREADS) || status=1; \
	$(PYTHON) scripts/handoff_manifest.py --handoff $(IDLE_IRQ_HANDOFF) --build $(IDLE_IRQ_LAYOUT) --guide $(HANDOFF_GUIDE) \
	  --run fbc_engine="$(LAYOUT_RUN_fbc_engine)" --run fbc_top="$(IDLE_IRQ_RUN)" \
	  --previous $(IDLE_IRQ_PREVIOUS_HANDOFF) --previous-name "release 1.3" \
	  $(foreach pattern,$(IDLE_IRQ_UNCHANGED),--unchanged '$(pattern)') || status=1; \
	grep -A4 '^Views against' $(IDLE_IRQ_HANDOFF)/MANIFEST.txt; \
	cd $(IDLE_IRQ_HANDOFF) && find . -type f ! -name SHA256SUMS -printf '%P\n' | LC_ALL=C sort | xargs sha256sum > SHA256SUMS \
	  || status=1; \
	exit $$status

# Views of the hand-off above against the netlists, in shift and functional mode
idle-irq-view-compare: idle-irq-layout-check
	@status=0; \
	$(IDLE_IRQ_SHADOW) shift-view-compare SHIFT_COMPARE_OUT=$(IDLE_IRQ_CHECKS)/shift_compare || status=1; \
	$(IDLE_IRQ_SHADOW) func-view-compare FUNC_COMPARE_OUT=$(IDLE_IRQ_CHECKS)/func_compare || status=1; \
	exit $$status

# Census of the changed top, with the patch's spares in a class of their own
# Synthesis, placement and the noise cures are the base's, since the change adds and removes no cell.
IDLE_IRQ_CENSUS := $(IDLE_IRQ_CHECKS)/area_census
IDLE_IRQ_CENSUS_COMMAND = $(PYTHON) scripts/area_census.py --level fbc_top --netlist $(BUILD)/fbc_top/synth/fbc_top.v \
  --synth-report $(BUILD)/fbc_top/synth/units.txt --layout-summary $(IDLE_IRQ_FINAL)/summary.txt \
  --def $(IDLE_IRQ_FINAL)/fbc_top.def --place-def $(BUILD)/fbc_top/place/fbc_top.def \
  --liberty $(SLOW_CELL_LIBS) --lef $(TECH_LEF) $(CELL_LEFS) $(AREA_CENSUS_LEFS_fbc_top) \
  $(call noise_cure_lists,fbc_top) --run "$(IDLE_IRQ_RUN)" --layout-tool "$(AREA_CENSUS_TOOL)"

idle-irq-census:
	@mkdir -p $(IDLE_IRQ_CENSUS)
	@$(IDLE_IRQ_CENSUS_COMMAND) --used-spares $(IDLE_IRQ_USED_SPARES) --out $(IDLE_IRQ_CENSUS)/fbc_top.txt \
	  --rst $(IDLE_IRQ_CENSUS)/fbc_top.rst

# Power split of the change's sign-off, with the patch's spares apart
idle-irq-power-split: idle-irq-layout
	@$(IDLE_IRQ_SIGNED)
	@$(PYTHON) scripts/power_split.py --level fbc_top --signoff $(IDLE_IRQ_SIGNOFF) $(call noise_cure_lists,fbc_top) \
	  --used-spares $(IDLE_IRQ_USED_SPARES) --run "$(IDLE_IRQ_RUN)" --out $(IDLE_IRQ_CHECKS)/power_split/fbc_top.txt

# Census and split on bad lists of used spares
# A spare that the layout does not hold must stop the census, and a line cut short must stop the
# split, each with its own message. The target fails if either does not.
IDLE_IRQ_BROKEN := $(IDLE_IRQ_CHECKS)/used_spares_broken

idle-irq-used-spares-broken: idle-irq-layout
	@rm -rf $(IDLE_IRQ_BROKEN) && mkdir -p $(IDLE_IRQ_BROKEN)
	@sed 's/\tspare_c05_ao21_0\t/\tspare_c05_ao21_9\t/' $(IDLE_IRQ_USED_SPARES) > $(IDLE_IRQ_BROKEN)/unplaced.tsv
	@sed '3s/\t[^\t]*$$//' $(IDLE_IRQ_USED_SPARES) > $(IDLE_IRQ_BROKEN)/cut.tsv
	@status=0; \
	$(IDLE_IRQ_CENSUS_COMMAND) --used-spares $(IDLE_IRQ_BROKEN)/unplaced.tsv --out $(IDLE_IRQ_BROKEN)/census.txt \
	  > $(IDLE_IRQ_BROKEN)/census.log; echo $$? > $(IDLE_IRQ_BROKEN)/census.rc; tail -n 2 $(IDLE_IRQ_BROKEN)/census.log; \
	if [ "$$(cat $(IDLE_IRQ_BROKEN)/census.rc)" = 1 ] && \
	  grep -q 'FAIL: used spare spare_c05_ao21_9 (read_data) is not a placed spare cell' $(IDLE_IRQ_BROKEN)/census.log; \
	then echo "idle-irq-used-spares-broken: the census stopped on the spare that the layout does not hold, as it must"; \
	else echo "idle-irq-used-spares-broken: FAIL: the census did not stop on the spare that the layout does not hold"; status=1; fi; \
	$(PYTHON) scripts/power_split.py --level fbc_top --signoff $(IDLE_IRQ_SIGNOFF) $(call noise_cure_lists,fbc_top) \
	  --used-spares $(IDLE_IRQ_BROKEN)/cut.tsv --out $(IDLE_IRQ_BROKEN)/power.txt > $(IDLE_IRQ_BROKEN)/power.log; \
	echo $$? > $(IDLE_IRQ_BROKEN)/power.rc; cat $(IDLE_IRQ_BROKEN)/power.log; \
	if [ "$$(cat $(IDLE_IRQ_BROKEN)/power.rc)" = 1 ] && grep -q 'FAIL: unparsed used spare line .*cut.tsv:3: ' $(IDLE_IRQ_BROKEN)/power.log; \
	then echo "idle-irq-used-spares-broken: the split stopped on the cut line, as it must"; \
	else echo "idle-irq-used-spares-broken: FAIL: the split did not stop on the cut line"; status=1; fi; \
	exit $$status

# Flow slack against sign-off's for the changed top and the engine
# The placement and global route rows of the top are those of release 1.3, since the change
# kept its stages up to the ECO stage.
idle-irq-correlation: idle-irq-layout-check
	@$(IDLE_IRQ_SIGNED)
	$(IDLE_IRQ_SHADOW) correlation CORRELATION_OUT=$(IDLE_IRQ_CHECKS)/correlation.txt

# Drop maps and the combined drop of engine run 39 and the change's run
# The record must hold the change's run, which idle-irq-grid-record adds.
IDLE_IRQ_GRID_RECORD ?= $(GRID_RECORD)

idle-irq-ir-maps:
	$(KLAYOUT_PYTHON) scripts/ir_maps.py --signoff $(BUILD)/signoff --record $(IDLE_IRQ_GRID_RECORD) \
	  --folder fbc_top=$(IDLE_IRQ_SIGNOFF_FOLDER) --engine-lef $(ENGINE_ABSTRACT)/fbc_engine.lef \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --bumps flow/fbc_top.bumps.csv --sources signoff/fbc_top.bumps.toml --top-settings flow/fbc_top.cfg.tcl \
	  --limits fbc_engine=signoff/fbc_engine.limits.toml --limits fbc_top=signoff/fbc_top_idle_irq.limits.toml \
	  --peak-factor $(IR_PEAK_FACTOR) --limit-pct $(IR_LIMIT_PCT) --out $(IDLE_IRQ_CHECKS)/ir_maps

# Record the change's grid beside runs 39 and 40, after its IR check has passed
# IDLE_IRQ_LAYOUT_COMMIT is the commit that the changed layout was built from. Note that
# make grid-record alone writes runs 39 and 40 only, and so drops this run.
IDLE_IRQ_LAYOUT_COMMIT ?=

idle-irq-grid-record:
	@[ -n "$(IDLE_IRQ_LAYOUT_COMMIT)" ] || { echo "idle-irq-grid-record: FAIL: IDLE_IRQ_LAYOUT_COMMIT is not given"; exit 1; }
	$(MAKE) --no-print-directory grid-record GRID_RECORD=$(IDLE_IRQ_GRID_RECORD) \
	  GRID_RUNS="$(GRID_RUNS) fbc_top=$(IDLE_IRQ_RUN_NUMBER):$(IDLE_IRQ_LAYOUT_COMMIT):$(IDLE_IRQ_SIGNOFF_FOLDER)"

# Every check of the changed top
# Each step runs, and the target fails if any of them fails. The verdict of each step goes to
# summary.txt.
IDLE_IRQ_CHECK_STEPS := idle-irq-scan-shift idle-irq-four-state idle-irq-flat-timing idle-irq-figures idle-irq-handoff \
  idle-irq-view-compare idle-irq-census idle-irq-power-split idle-irq-used-spares-broken idle-irq-correlation grid-check \
  idle-irq-ir-maps

idle-irq-checks:
	@mkdir -p $(IDLE_IRQ_CHECKS); rm -f $(IDLE_IRQ_CHECKS)/summary.txt
	@status=0; \
	for step in $(IDLE_IRQ_CHECK_STEPS); do \
	  started=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$step: $$verdict after $$(( $$(date +%s) - started )) s" >> $(IDLE_IRQ_CHECKS)/summary.txt; \
	done; \
	cat $(IDLE_IRQ_CHECKS)/summary.txt; exit $$status
