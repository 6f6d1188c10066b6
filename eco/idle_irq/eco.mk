# Interrupt on IDLE, a change in the metal layers of the release 1.3 top

IDLE_IRQ := eco/idle_irq
IDLE_IRQ_BUILD := $(BUILD)/eco/idle_irq
IDLE_IRQ_RTL := $(IDLE_IRQ_BUILD)/src/rtl

# Patched copies of the RTL and the bench
$(IDLE_IRQ_RTL)/fbc_top.sv: $(RTL) $(IDLE_IRQ)/rtl.patch
	@rm -rf $(IDLE_IRQ_BUILD)/src && mkdir -p $(IDLE_IRQ_BUILD)/src
	cp -r rtl $(IDLE_IRQ_BUILD)/src/rtl
	patch -d $(IDLE_IRQ_BUILD)/src -p1 --no-backup-if-mismatch < $(IDLE_IRQ)/rtl.patch
	ln -s $(abspath constraints) $(IDLE_IRQ_BUILD)/src/constraints
	ln -s $(abspath tools) $(IDLE_IRQ_BUILD)/src/tools

$(IDLE_IRQ_BUILD)/tb/fbc_top_tb.sv: tb/fbc_top_tb.sv $(IDLE_IRQ)/tb.patch
	@rm -rf $(IDLE_IRQ_BUILD)/tb && mkdir -p $(IDLE_IRQ_BUILD)/tb/tb
	cp tb/fbc_top_tb.sv $(IDLE_IRQ_BUILD)/tb/tb/
	patch -d $(IDLE_IRQ_BUILD)/tb -p1 --no-backup-if-mismatch < $(IDLE_IRQ)/tb.patch
	mv $(IDLE_IRQ_BUILD)/tb/tb/fbc_top_tb.sv $@ && rmdir $(IDLE_IRQ_BUILD)/tb/tb

idle-irq-sources: $(IDLE_IRQ_RTL)/fbc_top.sv $(IDLE_IRQ_BUILD)/tb/fbc_top_tb.sv

# Lock, design and bench checks of the change, as continuous integration runs them
signoff-ci-idle-irq: idle-irq-sources views
	signoff run signoff/fbc_top_idle_irq.toml --only lock,design,bench

# Synthesis of the patched RTL, which sign-off proves the changed layout against
$(IDLE_IRQ_BUILD)/synth/fbc_top.v: $(IDLE_IRQ_RTL)/fbc_top.sv constraints/fbc_top.sdc $(SYNTH_INPUTS)
	@mkdir -p $(@D)
	cd $(IDLE_IRQ_BUILD)/src && LIBERTY="$(SLOW_CELL_LIBS) $(TOP_MEMORY_LIBS)" $(abspath $(SYNTHESIZE)) fbc_top $(abspath $(@D))

.PHONY: idle-irq-sources signoff-ci-idle-irq

include $(IDLE_IRQ)/settings.mk

# Check the base layouts against their pinned digests
$(IDLE_IRQ_BUILD)/base/digests.txt: $(BUILD)/fbc_engine/final/fbc_engine.def $(BUILD)/fbc_top/final/fbc_top.def $(IDLE_IRQ)/settings.mk
	@mkdir -p $(@D)
	@status=0; \
	for pair in fbc_engine:$(IDLE_IRQ_BASE_ENGINE_SHA256) fbc_top:$(IDLE_IRQ_BASE_TOP_SHA256); do \
	  level=$${pair%%:*}; pinned=$${pair#*:}; \
	  built=$$(sha256sum $(BUILD)/$$level/final/$$level.def | cut -d' ' -f1); \
	  if [ "$$built" = "$$pinned" ]; then echo "idle-irq: base $$level DEF $$built, as pinned"; \
	  else echo "idle-irq: FAIL: base $$level DEF is $$built, the change is pinned to $$pinned"; status=1; fi; \
	done; \
	[ $$status = 0 ] && sha256sum $(BUILD)/fbc_engine/final/fbc_engine.def $(BUILD)/fbc_top/final/fbc_top.def > $@

# Layout steps of the change
# $(1) script, $(2) log name, $(3) extra environment
define run_idle_irq
	@mkdir -p $(IDLE_IRQ_BUILD)/logs
	@echo "idle-irq: $(2)"
	@FLOW_DESIGN=fbc_top FLOW_RESULTS=$(abspath $(IDLE_IRQ_BUILD)/fbc_top) FLOW_SDC=$(abspath constraints/fbc_top.sdc) \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_ABSTRACTS=$(abspath $(ENGINE_ABSTRACT)) \
	  FLOW_HOOKS=$(if $(LAYOUT_HOOKS),$(abspath $(LAYOUT_HOOKS))) FLOW_EXTRACTOR="$(EXTRACT_TOOL)" $(3) \
	  $(LAYOUT_TOOL) $(IDLE_IRQ)/$(1).tcl > $(IDLE_IRQ_BUILD)/logs/$(2).log 2>&1 \
	  && tail -n 12 $(IDLE_IRQ_BUILD)/logs/$(2).log \
	  || { tail -n 40 $(IDLE_IRQ_BUILD)/logs/$(2).log; false; }
endef

# Connect the spares on the base's final database
$(IDLE_IRQ_BUILD)/fbc_top/patch/fbc_top.def: $(IDLE_IRQ_BUILD)/base/digests.txt $(BUILD)/fbc_top/final/fbc_top.odb \
  $(IDLE_IRQ)/apply.tcl $(IDLE_IRQ)/patch.tcl
	$(call run_idle_irq,apply,patch,ECO_BASE_DB=$(abspath $(BUILD)/fbc_top/final/fbc_top.odb) \
	  ECO_OUT=$(abspath $(@D)))

$(IDLE_IRQ_BUILD)/fbc_top/patch/patch_nets.txt: $(IDLE_IRQ_BUILD)/fbc_top/patch/fbc_top.def ;

# Route the patch's nets alone and splice them into the patched DEF
$(IDLE_IRQ_BUILD)/fbc_top/patch_route/patch_routed.def: $(IDLE_IRQ_BUILD)/fbc_top/patch/fbc_top.def $(IDLE_IRQ)/route.tcl $(IDLE_IRQ)/settings.mk
	$(call run_idle_irq,route,route,ECO_PATCHED_DEF=$(abspath $<) ECO_PATCH_NETS=$(abspath $(IDLE_IRQ_BUILD)/fbc_top/patch/patch_nets.txt) \
	  ECO_SIGNAL_LAYERS=$(IDLE_IRQ_SIGNAL_LAYERS) ECO_OUT=$(abspath $(@D)))

$(IDLE_IRQ_BUILD)/fbc_top/final/fbc_top.def: $(IDLE_IRQ_BUILD)/fbc_top/patch_route/patch_routed.def $(IDLE_IRQ)/splice.py
	@mkdir -p $(@D)
	$(PYTHON) $(IDLE_IRQ)/splice.py --patched $(IDLE_IRQ_BUILD)/fbc_top/patch/fbc_top.def --routed $< \
	  --nets $(IDLE_IRQ_BUILD)/fbc_top/patch/patch_nets.txt --out $@

# Final database, netlist, checks and the patch's paths
$(IDLE_IRQ_BUILD)/fbc_top/final/fbc_top.odb: $(IDLE_IRQ_BUILD)/fbc_top/final/fbc_top.def $(IDLE_IRQ)/final.tcl
	$(call run_idle_irq,final,final,ECO_PATCH_NETS=$(abspath $(IDLE_IRQ_BUILD)/fbc_top/patch/patch_nets.txt))

$(IDLE_IRQ_BUILD)/fbc_top/final/fbc_top.v $(IDLE_IRQ_BUILD)/fbc_top/final/patch_paths.txt: $(IDLE_IRQ_BUILD)/fbc_top/final/fbc_top.odb ;

$(IDLE_IRQ_BUILD)/fbc_top/final/fbc_top.gds: $(IDLE_IRQ_BUILD)/fbc_top/final/fbc_top.def flow/gds.py $(fbc_top_GDS_LEFS) $(fbc_top_GDS_CELLS)
	@echo "idle-irq: gds"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(fbc_top_GDS_LEFS),--lef $(abspath $(lef))) \
	  $(foreach gds,$(CELL_GDS) $(fbc_top_GDS_CELLS),--gds $(abspath $(gds))) \
	  --allow-empty 'fake.*' --out $@ > $(IDLE_IRQ_BUILD)/logs/gds.log 2>&1 \
	  && cat $(IDLE_IRQ_BUILD)/logs/gds.log || { cat $(IDLE_IRQ_BUILD)/logs/gds.log; rm -f $@; false; }

$(IDLE_IRQ_BUILD)/fbc_top/final/fbc_top.png: $(IDLE_IRQ_BUILD)/fbc_top/final/fbc_top.def flow/picture.tcl
	@echo "idle-irq: picture"
	@FLOW_DESIGN=fbc_top FLOW_RESULTS=$(abspath $(IDLE_IRQ_BUILD)/fbc_top) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_ABSTRACTS=$(abspath $(ENGINE_ABSTRACT)) FLOW_STAGE=final QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) flow/picture.tcl > $(IDLE_IRQ_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(IDLE_IRQ_BUILD)/logs/picture.log; false; }

# The patch region alone: the patch's wiring over the placed cells, framed by its pins
$(IDLE_IRQ_BUILD)/fbc_top/final/patch_region.png: $(IDLE_IRQ_BUILD)/fbc_top/final/fbc_top.def \
  $(IDLE_IRQ_BUILD)/fbc_top/patch/patch_nets.txt $(IDLE_IRQ)/patch_picture.tcl
	@echo "idle-irq: patch picture"
	@FLOW_DESIGN=fbc_top FLOW_RESULTS=$(abspath $(IDLE_IRQ_BUILD)/fbc_top) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_ABSTRACTS=$(abspath $(ENGINE_ABSTRACT)) PATCH_NETS=$(abspath $(IDLE_IRQ_BUILD)/fbc_top/patch/patch_nets.txt) \
	  PATCH_PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) $(IDLE_IRQ)/patch_picture.tcl > $(IDLE_IRQ_BUILD)/logs/patch_picture.log 2>&1 \
	  || { tail -n 20 $(IDLE_IRQ_BUILD)/logs/patch_picture.log; false; }

idle-irq-patch-picture: $(IDLE_IRQ_BUILD)/fbc_top/final/patch_region.png
	cp $< runs/fbc_top_idle_irq_patch.png

.PHONY: idle-irq-patch-picture

idle-irq: $(IDLE_IRQ_BUILD)/fbc_top/final/fbc_top.odb $(IDLE_IRQ_BUILD)/fbc_top/final/fbc_top.gds $(IDLE_IRQ_BUILD)/fbc_top/final/fbc_top.png \
  $(IDLE_IRQ_BUILD)/synth/fbc_top.v idle-irq-sources

.PHONY: idle-irq

# Record of the change for the run records
IDLE_IRQ_RECORD ?= runs/idle_irq_record.txt

idle-irq-record: $(IDLE_IRQ_BUILD)/fbc_top/final/fbc_top.odb $(IDLE_IRQ)/record.py
	$(PYTHON) $(IDLE_IRQ)/record.py --base-def $(BUILD)/fbc_top/final/fbc_top.def \
	  --final-def $(IDLE_IRQ_BUILD)/fbc_top/final/fbc_top.def --nets $(IDLE_IRQ_BUILD)/fbc_top/patch/patch_nets.txt \
	  --spares $(IDLE_IRQ_BUILD)/fbc_top/patch/spares_used.tsv --paths $(IDLE_IRQ_BUILD)/fbc_top/final/patch_paths.txt \
	  --run-times $(IDLE_IRQ_BUILD)/fbc_top/patch/run_time.txt $(IDLE_IRQ_BUILD)/fbc_top/patch_route/run_time.txt \
	  --out $(IDLE_IRQ_RECORD)

.PHONY: idle-irq-record

include $(IDLE_IRQ)/checks.mk

# Cycle comparison of the patched RTL with the work tree's
include $(IDLE_IRQ)/compare.mk
