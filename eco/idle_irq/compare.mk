# Release 1.3 RTL against the patched copy, cycle by cycle

IDLE_IRQ_COMPARE_OUT ?= $(BUILD)/eco/idle_irq/compare
IDLE_IRQ_COMPARE_FAULTS ?= status irq enable_bit1 enable_bit0 enable_stuck idle
IDLE_IRQ_COMPARE_THREADS ?= 4
IDLE_IRQ_COMPARE_TIMEOUT ?=
PYTHON ?= python3
VERILATOR ?= verilator
IDLE_IRQ_COMPARE = $(PYTHON) eco/idle_irq/compare/idle_irq_compare.py --out $(IDLE_IRQ_COMPARE_OUT) \
  --threads $(IDLE_IRQ_COMPARE_THREADS) --verilator "$(VERILATOR)" \
  $(if $(IDLE_IRQ_COMPARE_TIMEOUT),--timeout $(IDLE_IRQ_COMPARE_TIMEOUT))

.PHONY: idle-irq-compare idle-irq-compare-fault

idle-irq-compare: idle-irq-sources
	@$(IDLE_IRQ_COMPARE)

# Run each fault in its own run
# The script passes only if every fault outside the exemption gives a mismatch and the fault
# inside it gives none.
idle-irq-compare-fault: idle-irq-sources
	@$(IDLE_IRQ_COMPARE) $(foreach fault,$(IDLE_IRQ_COMPARE_FAULTS),--fault $(fault))
