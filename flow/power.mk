# Power grid figures of the routed levels

GRID_RECORD := flow/grid_digest.toml

# Runs whose grid met the IR margin, as level=run:layout commit
GRID_RUNS ?= fbc_engine=39:3818522 fbc_top=47:aea6484

# Hold the grid's inputs to those of the recorded runs
# GRID_COMMIT=REV checks a commit instead of the working tree.
GRID_COMMIT ?=

.PHONY: grid-check grid-record ir-maps ir-maps-runs

grid-check:
	$(PYTHON) scripts/grid_digest.py check --record $(GRID_RECORD) $(if $(GRID_COMMIT),--commit $(GRID_COMMIT))

# Record the grid of new runs on purpose, after their IR check has passed
grid-record:
	$(PYTHON) scripts/grid_digest.py record --record $(GRID_RECORD) --signoff $(BUILD)/signoff \
	  $(addprefix --run ,$(GRID_RUNS))

# Static drop maps of the recorded runs and the combined drop
# The specification allows 3 % per rail at 1.25 times peak power, both levels added.
IR_MAPS := $(BUILD)/ir_maps
IR_PEAK_FACTOR ?= 1.25
IR_LIMIT_PCT ?= 3.0

ir-maps:
	$(KLAYOUT_PYTHON) scripts/ir_maps.py --signoff $(BUILD)/signoff --record $(GRID_RECORD) \
	  --engine-lef $(ENGINE_ABSTRACT)/fbc_engine.lef \
	  --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --bumps flow/fbc_top.bumps.csv --sources signoff/fbc_top.bumps.toml --top-settings flow/fbc_top.cfg.tcl \
	  --limits fbc_engine=signoff/fbc_engine.limits.toml --limits fbc_top=signoff/fbc_top.limits.toml \
	  --peak-factor $(IR_PEAK_FACTOR) --limit-pct $(IR_LIMIT_PCT) --out $(IR_MAPS)

# Copy the maps into the run records
ir-maps-runs: ir-maps
	for map in $(IR_MAPS)/*.png; do cp $$map runs/ir_$$(basename $$map); done
