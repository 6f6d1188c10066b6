# Power grid figures of the routed levels

GRID_RECORD := flow/grid_digest.toml

# Runs whose grid met the IR margin, as level=run:layout commit
GRID_RUNS ?= fbc_engine=10:4cd9be4 fbc_top=12:74a846c

# Hold the grid's inputs to those of the recorded runs
# GRID_COMMIT=REV checks a commit instead of the working tree.
GRID_COMMIT ?=

.PHONY: grid-check grid-record

grid-check:
	$(PYTHON) scripts/grid_digest.py check --record $(GRID_RECORD) $(if $(GRID_COMMIT),--commit $(GRID_COMMIT))

# Record the grid of new runs on purpose, after their IR check has passed
grid-record:
	$(PYTHON) scripts/grid_digest.py record --record $(GRID_RECORD) --signoff $(BUILD)/signoff \
	  $(addprefix --run ,$(GRID_RUNS))
