# Florissant-FBC build

.DEFAULT_GOAL := all
BUILD ?= build
THREADS ?= 4
export THREADS

# Thread counts of synthesis and layout
# Their results repeat exactly only at a fixed thread count, so these do not follow THREADS.
SYNTH_THREADS := 8
LAYOUT_THREADS := 8
export SYNTH_THREADS LAYOUT_THREADS

include tools/tools.mk

RTL := $(wildcard rtl/*.sv)

# Slow corner libraries
# LVT comes first and gives the flops and clock gates. SLVT is allowed for at most a quarter of the
# cells. The memories come last, since the first file sets the units.
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_CELL_LIBS := $(foreach vt,LVT SLVT, \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
ENGINE_MEMORY_LIBS := $(NLDM)/fakeregfile_64x64.lib $(NLDM)/fakeregfile_128x64.lib
TOP_MEMORY_LIBS := $(NLDM)/fakeram_256x128.lib

# Cells kept out of synthesis
# DFFHQx4 has no scan twin. Scan flops are swapped in after the floorplan, the design has no latch
# or falling-edge flop, and the fractional-drive cells are barred to ease routing congestion.
DONT_USE ?= DFFHQx4_* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*
export DONT_USE

# Timing view of the engine for the top, once its layout has written one
ENGINE_LIB ?=
export ENGINE_LIB

# Layout stages
-include flow/flow.mk

# RTL comparison with a revision
include tb/compare/compare.mk

# Netlists that the equivalence checks prove, and whether they hold scan chains
EQUIV_NETLIST_fbc_engine ?= $(BUILD)/fbc_engine/place/fbc_engine.v
EQUIV_NETLIST_fbc_top ?= $(BUILD)/fbc_top/synth/fbc_top.v
EQUIV_SCAN_fbc_engine ?= scan
EQUIV_SCAN_fbc_top ?=

.PHONY: views all synth synth-engine synth-top equiv equiv-engine equiv-top early early-engine early-top signoff-ci signoff-ci-engine signoff-ci-top ci ci-steps model-test script-test

all: synth

# Synthesis
synth: synth-engine synth-top
synth-engine: $(BUILD)/fbc_engine/synth/fbc_engine.v
synth-top: $(BUILD)/fbc_top/synth/fbc_top.v

$(BUILD)/fbc_engine/synth/fbc_engine.v: $(RTL) constraints/fbc_engine.sdc $(SYNTH_INPUTS)
	@LIBERTY="$(SLOW_CELL_LIBS) $(ENGINE_MEMORY_LIBS)" $(SYNTHESIZE) fbc_engine $(@D)

$(BUILD)/fbc_top/synth/fbc_top.v: $(RTL) constraints/fbc_top.sdc $(SYNTH_INPUTS) $(ENGINE_LIB)
	@LIBERTY="$(SLOW_CELL_LIBS) $(TOP_MEMORY_LIBS)" $(SYNTHESIZE) fbc_top $(@D)

# The placed netlist and DEF come with the placement checkpoint
$(BUILD)/fbc_engine/place/fbc_engine.v $(BUILD)/fbc_engine/place/fbc_engine.def: $(BUILD)/fbc_engine/place/fbc_engine.odb ;
$(BUILD)/fbc_top/place/fbc_top.v $(BUILD)/fbc_top/place/fbc_top.def: $(BUILD)/fbc_top/place/fbc_top.odb ;

# Equivalence of the last netlist with the RTL
equiv: equiv-engine equiv-top

equiv-engine: $(EQUIV_NETLIST_fbc_engine) $(EQUIV_INPUTS)
	@LIBERTY="$(SLOW_CELL_LIBS) $(ENGINE_MEMORY_LIBS)" $(PROVE_EQUAL) fbc_engine \
	  $(EQUIV_NETLIST_fbc_engine) $(BUILD)/fbc_engine/synth/stages $(BUILD)/fbc_engine/equiv $(EQUIV_SCAN_fbc_engine)

equiv-top: $(EQUIV_NETLIST_fbc_top) $(EQUIV_INPUTS)
	@LIBERTY="$(SLOW_CELL_LIBS) $(TOP_MEMORY_LIBS)" $(PROVE_EQUAL) fbc_top \
	  $(EQUIV_NETLIST_fbc_top) $(BUILD)/fbc_top/synth/stages $(BUILD)/fbc_top/equiv $(EQUIV_SCAN_fbc_top)

# Constraint checks of the sign-off command before routing
EARLY_INPUT_fbc_engine ?= $(BUILD)/fbc_engine/place/fbc_engine.def
EARLY_INPUT_fbc_top ?= $(BUILD)/fbc_top/place/fbc_top.def

early: early-engine early-top

early-engine: $(EARLY_INPUT_fbc_engine) views
	signoff run signoff/fbc_engine.toml --early $(EARLY_INPUT_fbc_engine)

early-top: $(EARLY_INPUT_fbc_top) views
	signoff run signoff/fbc_top.toml --early $(EARLY_INPUT_fbc_top)

# Memory views for sign-off, the kit's timing without its placeholder power
MEMORY_VIEWS := $(addprefix $(BUILD)/views/,fakeregfile_64x64.lib fakeregfile_128x64.lib fakeram_256x128.lib)

views: $(MEMORY_VIEWS)

$(BUILD)/views/%.lib: $(NLDM)/%.lib scripts/macro_power_views.py
	python3 scripts/macro_power_views.py $(@D) $<

# Sign-off checks of the RTL and bench
# Coverage joins them from RTL freeze on.
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage

signoff-ci: signoff-ci-engine signoff-ci-top

signoff-ci-engine: views
	signoff run signoff/fbc_engine.toml --only $(SIGNOFF_CI_CHECKS)

signoff-ci-top: views
	signoff run signoff/fbc_top.toml --only $(SIGNOFF_CI_CHECKS)

# Scan shift through every chain of a laid-out netlist
# Each run checks the netlist against its level's chain file from the routed database, so both
# default to the routed level. The top's run takes the engine's netlist for all four engines.
SCAN_NETLIST_fbc_engine ?= $(BUILD)/fbc_engine/final/fbc_engine.v
SCAN_NETLIST_fbc_top ?= $(BUILD)/fbc_top/final/fbc_top.v

.PHONY: scan-shift-engine scan-shift-top scan-shift-swapped four-state

scan-shift-engine: $(SCAN_NETLIST_fbc_engine) $(SCAN_CHAINS_fbc_engine)
	$(PYTHON) tb/scan/scan_shift.py fbc_engine $(SCAN_NETLIST_fbc_engine) --chains $(SCAN_CHAINS_fbc_engine) \
	  --out $(BUILD)/dft/fbc_engine --simulator $(SIMULATE)

scan-shift-top: $(SCAN_NETLIST_fbc_top) $(SCAN_NETLIST_fbc_engine) $(SCAN_CHAINS_fbc_top)
	$(PYTHON) tb/scan/scan_shift.py fbc_top $(SCAN_NETLIST_fbc_top) --engine-netlist $(SCAN_NETLIST_fbc_engine) \
	  --chains $(SCAN_CHAINS_fbc_top) --out $(BUILD)/dft/fbc_top --simulator $(SIMULATE)

# Scan shift of the engine on its chain file with two neighbouring flops of chain 1 exchanged
# The run must fail on exactly those two flops, and the target fails if it does not.
SCAN_SWAPPED := $(BUILD)/dft/bad/engine_swap

scan-shift-swapped: $(SCAN_NETLIST_fbc_engine) $(SCAN_CHAINS_fbc_engine)
	$(PYTHON) tb/scan/swap_flops.py $(SCAN_CHAINS_fbc_engine) $(SCAN_SWAPPED)/fbc_engine_chains.txt --chain chain1
	@$(PYTHON) tb/scan/scan_shift.py fbc_engine $(SCAN_NETLIST_fbc_engine) --chains $(SCAN_SWAPPED)/fbc_engine_chains.txt \
	  --out $(SCAN_SWAPPED)/run --simulator $(SIMULATE) | tee $(SCAN_SWAPPED)/scan_shift.txt; \
	if [ "$$(grep -c 'not at their listed position' $(SCAN_SWAPPED)/scan_shift.txt)" = 1 ] && \
	  grep -q '^chain 1 flops: 2 of ' $(SCAN_SWAPPED)/scan_shift.txt && grep -q '^SCAN FAIL: 1 of 4 chains' $(SCAN_SWAPPED)/scan_shift.txt; \
	then echo "scan-shift-swapped: the swapped flops failed the run, as they must"; \
	else echo "scan-shift-swapped: FAIL: the run did not fail on the two swapped flops alone"; exit 1; fi

# Testbench runs in four states with the unknown value monitor
# The RTL runs by default. With FOUR_STATE_NETLIST set to the top's laid-out netlist, the top and
# its engines run as netlists.
FOUR_STATE_TESTS ?= workload
FOUR_STATE_NETLIST ?=
FOUR_STATE_ENGINE_NETLIST ?= $(BUILD)/fbc_engine/final/fbc_engine.v
FOUR_STATE_OUT ?= $(BUILD)/four_state

four-state:
	$(PYTHON) tb/four_state/four_state.py --out $(FOUR_STATE_OUT) $(addprefix --test ,$(FOUR_STATE_TESTS)) \
	  $(if $(FOUR_STATE_NETLIST),--netlist $(FOUR_STATE_NETLIST) --engine-netlist $(FOUR_STATE_ENGINE_NETLIST)) \
	  --simulator $(SIMULATE)

# Continuous integration
# The tests of the model and of the flow's scripts, the bench and lock checks, synthesis of both
# levels, the engine's layout through placement, the proof of its last netlist and the constraint
# checks of both levels
CI_TARGETS ?= model-test script-test signoff-ci-engine signoff-ci-top synth place-engine equiv-engine early-engine \
  abstract-engine place-top early-top check-floorplan-engine check-floorplan-top
ci: $(CI_TARGETS)

ci-steps:
	@echo $(CI_TARGETS)

# Reference model tests, including the check that the committed vectors match the generator
model-test:
	python3 -m pytest -q model/tests

# Tests of the flow's scripts on small inputs
script-test:
	python3 -m pytest -q scripts/tests

# Flat timing of the routed top with its four engines, one session per mode and corner
# FLAT_JOBS sessions run at once with FLAT_THREADS threads each.
FLAT_TOP ?= $(BUILD)/signoff/fbc_top
FLAT_ENGINE ?= $(BUILD)/signoff/fbc_engine
FLAT_OUT ?= $(BUILD)/flat_timing
FLAT_RUNS := func-SS func-FF shift-SS shift-FF
FLAT_JOBS ?= 1
FLAT_THREADS ?= $(THREADS)

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing: views
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) $(addprefix flat-timing-,$(FLAT_RUNS)) || status=1; \
	cat $(foreach run,$(subst -,_,$(FLAT_RUNS)),$(FLAT_OUT)/$(run)/summary.txt) > $(FLAT_OUT)/summary.txt || status=1; \
	cat $(FLAT_OUT)/summary.txt; exit $$status

# The sessions read the sequential libraries whose clock gates pass the clock with a held enable,
# as the timing reports do.
$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: views $(TIMING_KIT)/libraries.txt
	@mkdir -p $(FLAT_OUT); rm -f $(FLAT_OUT)/$(subst -,_,$*)/summary.txt
	@{ FLOW_HOME=$(abspath $(TIMING_KIT)) FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_TOP=$(FLAT_TOP) \
	  FLAT_ENGINE=$(FLAT_ENGINE) FLAT_VIEWS=$(BUILD)/views FLAT_OUT=$(FLAT_OUT) \
	  sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl; \
	  echo $$? > $(FLAT_OUT)/$(subst -,_,$*).rc; } 2>&1 | tee $(FLAT_OUT)/$(subst -,_,$*).log
	@exit $$(cat $(FLAT_OUT)/$(subst -,_,$*).rc)

# Figures of the routed levels that sign-off does not give: threshold voltage mix, utilization,
# channels at the top and clock arrival at SS and FF with both levels read flat
FIGURES_TOP ?= $(BUILD)/fbc_top/final
FIGURES_ENGINE ?= $(BUILD)/fbc_engine/final
FIGURES_OUT ?= $(BUILD)/figures
FIGURES_ENGINES ?= u_engine0 u_engine1 u_engine2 u_engine3
# Outline targets of release 1.2: the engine's netlist cell area 10 % below release 1.1's at the
# starting utilization of 56 %, and the top's die that the floorplan builds around such an engine
FIGURES_ENGINE_AREA_MAX ?= 4741
FIGURES_TOP_DIE_MAX ?= 68800
FIGURES_UTILIZATION_BAND ?= 55.5 56.5
FIGURES_PENDING ?= signoff/pending
FIGURES_ENV = FIG_TOP=$(FIGURES_TOP) FIG_ENGINE=$(FIGURES_ENGINE) FIG_VIEWS=$(BUILD)/views FIG_OUT=$(FIGURES_OUT) \
  FIG_ENGINES="$(FIGURES_ENGINES)" FIG_ENGINE_AREA_MAX=$(FIGURES_ENGINE_AREA_MAX) FIG_TOP_DIE_MAX=$(FIGURES_TOP_DIE_MAX) \
  FIG_UTILIZATION_BAND="$(FIGURES_UTILIZATION_BAND)" FIG_PENDING=$(FIGURES_PENDING)

.PHONY: figures

figures: views
	@mkdir -p $(FIGURES_OUT); rm -f $(FIGURES_OUT)/summary.txt $(FIGURES_OUT)/*.rc
	@for level in fbc_engine fbc_top; do \
	  { $(FIGURES_ENV) FIG_LEVEL=$$level $(LAYOUT_TOOL) -no_init scripts/layout_figures.tcl; \
	    echo $$? > $(FIGURES_OUT)/layout_$$level.rc; } 2>&1 | tee $(FIGURES_OUT)/layout_$$level.log; \
	done
	@for corner in SS FF; do \
	  { $(FIGURES_ENV) FIG_CORNER=$$corner sta -no_splash -threads $(THREADS) -exit scripts/clock_figures.tcl; \
	    echo $$? > $(FIGURES_OUT)/clock_$$corner.rc; } 2>&1 | tee $(FIGURES_OUT)/clock_$$corner.log; \
	done
	@status=0; \
	for part in layout_fbc_engine layout_fbc_top clock_SS clock_FF; do \
	  if [ "$$(cat $(FIGURES_OUT)/$$part.rc)" = 0 ]; then cat $(FIGURES_OUT)/$$part.txt; \
	  else grep -h ': FAIL' $(FIGURES_OUT)/$$part.log || echo "$$part: FAIL: no verdict"; status=1; fi; \
	done > $(FIGURES_OUT)/summary.txt; \
	grep ': FAIL' $(FIGURES_OUT)/summary.txt && status=1; \
	echo "figures: $(FIGURES_OUT)/summary.txt"; exit $$status

# Whole sign-off of both levels from the sources, engine first, then the project's own checks on
# the routed netlists, the layout and clock figures, the register file markers, the grid's inputs
# and the hand-off views with their timing reports. Every step runs, and the target fails if any
# of them fails.
.PHONY: signoff

# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: views final-engine abstract-engine final-top
	@status=0; \
	signoff run signoff/fbc_engine.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/fbc_top.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory scan-shift-engine SCAN_NETLIST_fbc_engine=$(BUILD)/fbc_engine/final/fbc_engine.v || status=1; \
	$(MAKE) --no-print-directory scan-shift-top SCAN_NETLIST_fbc_top=$(BUILD)/fbc_top/final/fbc_top.v \
	  SCAN_NETLIST_fbc_engine=$(BUILD)/fbc_engine/final/fbc_engine.v || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_NETLIST=$(BUILD)/fbc_top/final/fbc_top.v \
	  FOUR_STATE_OUT=$(BUILD)/four_state_netlist || status=1; \
	$(MAKE) --no-print-directory flat-timing FLAT_JOBS=4 FLAT_THREADS=4 || status=1; \
	$(MAKE) --no-print-directory figures || status=1; \
	$(MAKE) --no-print-directory memory-markers || status=1; \
	$(MAKE) --no-print-directory grid-check || status=1; \
	$(MAKE) --no-print-directory ir-maps || status=1; \
	$(MAKE) --no-print-directory correlation || status=1; \
	$(MAKE) --no-print-directory area-census || status=1; \
	$(MAKE) --no-print-directory power-split || status=1; \
	$(MAKE) --no-print-directory handoff TIMING_JOBS=4 TIMING_THREADS=4 || status=1; \
	$(MAKE) --no-print-directory shift-view-compare || status=1; \
	$(MAKE) --no-print-directory func-view-compare || status=1; \
	exit $$status
