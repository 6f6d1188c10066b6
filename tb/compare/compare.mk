# RTL of the work tree against a revision's RTL

RTL_COMPARE_BASE ?= 0c82a10
RTL_COMPARE_OUT ?= $(BUILD)/rtl_compare
RTL_COMPARE_FAULT ?= coef
RTL_COMPARE_THREADS ?= 4
RTL_COMPARE_TIMEOUT ?=
VERILATOR ?= verilator
PYTHON ?= python3
RTL_COMPARE = $(PYTHON) tb/compare/rtl_compare.py --base $(RTL_COMPARE_BASE) --threads $(RTL_COMPARE_THREADS) \
  --verilator "$(VERILATOR)" $(if $(RTL_COMPARE_TIMEOUT),--timeout $(RTL_COMPARE_TIMEOUT))

.PHONY: rtl-compare rtl-compare-fault

rtl-compare:
	@$(RTL_COMPARE) --out $(RTL_COMPARE_OUT)

# Run the workload with a fault in the new copy
# The comparison must fail on a mismatch (exit status 1). A build failure or an unjudged run
# (exit status 2) does not count.
rtl-compare-fault:
	@$(RTL_COMPARE) --out $(RTL_COMPARE_OUT) --fault $(RTL_COMPARE_FAULT); status=$$?; \
	if [ $$status = 1 ]; then echo "rtl-compare-fault: the $(RTL_COMPARE_FAULT) fault failed the comparison, as it must"; \
	else echo "rtl-compare-fault: FAIL: the $(RTL_COMPARE_FAULT) fault did not fail the comparison on a mismatch (exit status $$status)"; exit 1; fi
