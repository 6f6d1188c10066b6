# Layout stages from floorplan to the final database and GDS

# The layout tool takes OpenROAD's command line. Pictures come from OpenROAD
# itself, which reads the DEF of a stage.
LAYOUT_THREADS ?= 8
LAYOUT_TOOL = $(or $(PNR),openroad) -exit -no_splash -threads $(LAYOUT_THREADS)
PICTURE_TOOL = openroad -exit -no_init -no_splash -threads $(LAYOUT_THREADS)

# Stages extract their layout with OpenROAD's extractor, as sign-off does
EXTRACT_TOOL = openroad -exit -no_init -no_splash -threads $(LAYOUT_THREADS)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_BUILD ?= build

fbc_engine_NETLIST ?= $(LAYOUT_BUILD)/fbc_engine/synth/fbc_engine.v
fbc_engine_SDC ?= constraints/fbc_engine.sdc
fbc_top_NETLIST ?= $(LAYOUT_BUILD)/fbc_top/synth/fbc_top.v
fbc_top_SDC ?= constraints/fbc_top.sdc

LAYOUT_COMMON := flow/setup.tcl flow/common.cfg.tcl flow/extract.tcl
ENGINE_ABSTRACT := $(LAYOUT_BUILD)/fbc_engine/abstract

# Cell views for the GDS stream
# The fake memories have no layout and stay empty cells. The engine's GDS
# takes the place of its abstract in the top's.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
fbc_engine_GDS_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
fbc_engine_GDS_CELLS =
fbc_top_GDS_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(ENGINE_ABSTRACT)/fbc_engine.lef
fbc_top_GDS_CELLS = $(LAYOUT_BUILD)/fbc_engine/final/fbc_engine.gds

# Run one stage script of one level
# $(1) level, $(2) stage script, $(3) log name, $(4) extra environment
define run_layout
	@mkdir -p $(LAYOUT_BUILD)/$(1)/logs
	@echo "layout: $(1) $(3)"
	@FLOW_DESIGN=$(1) FLOW_RESULTS=$(abspath $(LAYOUT_BUILD)/$(1)) \
	  FLOW_NETLIST=$(abspath $($(1)_NETLIST)) FLOW_SDC=$(abspath $($(1)_SDC)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_ABSTRACTS=$(abspath $(ENGINE_ABSTRACT)) \
	  FLOW_HOOKS=$(if $(LAYOUT_HOOKS),$(abspath $(LAYOUT_HOOKS))) FLOW_EXTRACTOR="$(EXTRACT_TOOL)" FLOW_SETTINGS=$(FLOW_SETTINGS) $(4) \
	  $(LAYOUT_TOOL) flow/$(2).tcl > $(LAYOUT_BUILD)/$(1)/logs/$(3).log 2>&1 \
	  && tail -n 12 $(LAYOUT_BUILD)/$(1)/logs/$(3).log \
	  || { tail -n 40 $(LAYOUT_BUILD)/$(1)/logs/$(3).log; false; }
endef

# Stage chain of one level
define layout_rules
$(LAYOUT_BUILD)/$(1)/floorplan/$(1).odb: $$($(1)_NETLIST) $$($(1)_SDC) flow/floorplan.tcl flow/$(1).cfg.tcl $(LAYOUT_COMMON) $(2)
	$$(call run_layout,$(1),floorplan,floorplan)

$(LAYOUT_BUILD)/$(1)/macros/$(1).odb: $(LAYOUT_BUILD)/$(1)/floorplan/$(1).odb flow/macros.tcl
	$$(call run_layout,$(1),macros,macros)

$(LAYOUT_BUILD)/$(1)/pins/$(1).odb: $(LAYOUT_BUILD)/$(1)/macros/$(1).odb flow/pins.tcl $(wildcard flow/$(1).pins.txt)
	$$(call run_layout,$(1),pins,pins)

$(LAYOUT_BUILD)/$(1)/pdn/$(1).odb: $(LAYOUT_BUILD)/$(1)/pins/$(1).odb flow/pdn.tcl $(3)
	$$(call run_layout,$(1),pdn,pdn)

$(LAYOUT_BUILD)/$(1)/scan/$(1).odb: $(LAYOUT_BUILD)/$(1)/pdn/$(1).odb flow/scan.tcl
	$$(call run_layout,$(1),scan,scan)

$(LAYOUT_BUILD)/$(1)/place/$(1).odb: $(LAYOUT_BUILD)/$(1)/scan/$(1).odb flow/place.tcl flow/chains.tcl
	$$(call run_layout,$(1),place,place)

$(LAYOUT_BUILD)/$(1)/place/$(1).png: $(LAYOUT_BUILD)/$(1)/place/$(1).odb flow/picture.tcl
	$$(call run_picture,$(1))

$(LAYOUT_BUILD)/$(1)/cts/$(1).odb: $(LAYOUT_BUILD)/$(1)/place/$(1).odb flow/cts.tcl flow/stage_report.tcl $(LAYOUT_HOOKS)
	$$(call run_layout,$(1),cts,cts)

$(LAYOUT_BUILD)/$(1)/route/$(1).odb: $(LAYOUT_BUILD)/$(1)/cts/$(1).odb flow/route.tcl
	$$(call run_layout,$(1),route,route)

$(LAYOUT_BUILD)/$(1)/eco/$(1).odb: $(LAYOUT_BUILD)/$(1)/route/$(1).odb flow/eco.tcl
	$$(call run_layout,$(1),eco,eco)

$(LAYOUT_BUILD)/$(1)/final/$(1).odb: $(LAYOUT_BUILD)/$(1)/eco/$(1).odb flow/final.tcl
	$$(call run_layout,$(1),final,final)

$(LAYOUT_BUILD)/$(1)/final/$(1).def $(LAYOUT_BUILD)/$(1)/final/$(1).v: $(LAYOUT_BUILD)/$(1)/final/$(1).odb ;

$(LAYOUT_BUILD)/$(1)/final/$(1).gds: $(LAYOUT_BUILD)/$(1)/final/$(1).def flow/gds.py $$($(1)_GDS_LEFS) $$($(1)_GDS_CELLS)
	@echo "layout: $(1) gds"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $$< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $$($(1)_GDS_LEFS),--lef $$(abspath $$(lef))) \
	  $$(foreach gds,$(CELL_GDS) $$($(1)_GDS_CELLS),--gds $$(abspath $$(gds))) \
	  --allow-empty 'fake.*' --out $$@ > $(LAYOUT_BUILD)/$(1)/logs/gds.log 2>&1 \
	  && cat $(LAYOUT_BUILD)/$(1)/logs/gds.log || { cat $(LAYOUT_BUILD)/$(1)/logs/gds.log; rm -f $$@; false; }

$(LAYOUT_BUILD)/$(1)/final/$(1).png: $(LAYOUT_BUILD)/$(1)/final/$(1).def flow/picture.tcl
	$$(call run_picture,$(1),final)
endef

# Draw a level from the DEF of a stage
# $(1) level, $(2) stage, place by default
define run_picture
	@echo "layout: $(1) picture $(or $(2),place)"
	@FLOW_DESIGN=$(1) FLOW_RESULTS=$(abspath $(LAYOUT_BUILD)/$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_ABSTRACTS=$(abspath $(ENGINE_ABSTRACT)) FLOW_STAGE=$(or $(2),place) \
	  QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) flow/picture.tcl > $(LAYOUT_BUILD)/$(1)/logs/picture_$(or $(2),place).log 2>&1 \
	  || { tail -n 20 $(LAYOUT_BUILD)/$(1)/logs/picture_$(or $(2),place).log; false; }
endef

$(eval $(call layout_rules,fbc_engine,,))
$(eval $(call layout_rules,fbc_top,$(ENGINE_ABSTRACT)/fbc_engine.lef $(ENGINE_ABSTRACT)/fbc_engine_slow.lib,flow/bumps.tcl $(wildcard flow/fbc_top.bumps.csv)))

# The top's tree and repairs time the engines at every corner
$(LAYOUT_BUILD)/fbc_top/cts/fbc_top.odb: $(ENGINE_ABSTRACT)/fbc_engine_typical.lib $(ENGINE_ABSTRACT)/fbc_engine_fast.lib

# Abstract of a routed level, one corner a session
# The engine's is the top's view of it, and the top's goes to chip integration.
TOP_ABSTRACT := $(LAYOUT_BUILD)/fbc_top/abstract

# Each view is moved for the slews that the level's preset and clear arcs merge.
VIEW_ASYNC_SCRIPTS := scripts/view_async_slews.tcl scripts/view_async_slews.py

define abstract_rules
$(2)/$(1).lef $(2)/$(1)_slow.lib &: $(LAYOUT_BUILD)/$(1)/final/$(1).odb flow/abstract.tcl $(VIEW_ASYNC_SCRIPTS)
	$$(call run_layout,$(1),abstract,abstract_slow,FLOW_CORNER=slow)

$(foreach corner,typical fast,
$(2)/$(1)_$(corner).lib: $(LAYOUT_BUILD)/$(1)/final/$(1).odb flow/abstract.tcl $(VIEW_ASYNC_SCRIPTS)
	$$(call run_layout,$(1),abstract,abstract_$(corner),FLOW_CORNER=$(corner))
)
endef

$(eval $(call abstract_rules,fbc_engine,$(ENGINE_ABSTRACT)))
$(eval $(call abstract_rules,fbc_top,$(TOP_ABSTRACT)))

# Take over the bump map that the top's grid stage generated, which that
# stage then holds the committed copy to
bump-map:
	cp $(LAYOUT_BUILD)/fbc_top/pdn/fbc_top.bumps.csv flow/fbc_top.bumps.csv
	python3 scripts/bump_sources.py flow/fbc_top.bumps.csv signoff/fbc_top.bumps.toml

floorplan-engine: $(LAYOUT_BUILD)/fbc_engine/scan/fbc_engine.odb
place-engine: $(LAYOUT_BUILD)/fbc_engine/place/fbc_engine.odb $(LAYOUT_BUILD)/fbc_engine/place/fbc_engine.png
abstract-engine: $(ENGINE_ABSTRACT)/fbc_engine.lef $(ENGINE_ABSTRACT)/fbc_engine_slow.lib $(ENGINE_ABSTRACT)/fbc_engine_typical.lib \
  $(ENGINE_ABSTRACT)/fbc_engine_fast.lib
floorplan-top: $(LAYOUT_BUILD)/fbc_top/scan/fbc_top.odb
place-top: $(LAYOUT_BUILD)/fbc_top/place/fbc_top.odb $(LAYOUT_BUILD)/fbc_top/place/fbc_top.png
cts-engine: $(LAYOUT_BUILD)/fbc_engine/cts/fbc_engine.odb
cts-top: $(LAYOUT_BUILD)/fbc_top/cts/fbc_top.odb
route-engine: $(LAYOUT_BUILD)/fbc_engine/route/fbc_engine.odb
route-top: $(LAYOUT_BUILD)/fbc_top/route/fbc_top.odb
eco-engine: $(LAYOUT_BUILD)/fbc_engine/eco/fbc_engine.odb
eco-top: $(LAYOUT_BUILD)/fbc_top/eco/fbc_top.odb
final-engine: $(LAYOUT_BUILD)/fbc_engine/final/fbc_engine.odb $(LAYOUT_BUILD)/fbc_engine/final/fbc_engine.gds \
  $(LAYOUT_BUILD)/fbc_engine/final/fbc_engine.png
final-top: $(LAYOUT_BUILD)/fbc_top/final/fbc_top.odb $(LAYOUT_BUILD)/fbc_top/final/fbc_top.gds \
  $(LAYOUT_BUILD)/fbc_top/final/fbc_top.png

# Hold cells of a routed level by what they repair
hold-classes-engine: $(LAYOUT_BUILD)/fbc_engine/final/fbc_engine.odb
	$(call run_layout,fbc_engine,../scripts/hold_classes,hold_classes)

hold-classes-top: $(LAYOUT_BUILD)/fbc_top/final/fbc_top.odb
	$(call run_layout,fbc_top,../scripts/hold_classes,hold_classes)

# Slack of the flow against sign-off's
# For each level and mode, the flow's slack on the final extraction at sign-off's worst 100 setup
# endpoints at SS and hold endpoints at FF, and the estimates after the tree and on global routes
# against the route stage's extraction. Sign-off's run must have read the final layout that the
# build holds.
define correlation_rules
$(LAYOUT_BUILD)/$(1)/correlation/endpoints_$(2).txt: $(LAYOUT_BUILD)/$(1)/final/$(1).odb scripts/endpoint_slacks.tcl
	$$(call run_layout,$(1),../scripts/endpoint_slacks,endpoints_$(2),FLOW_MODE=$(2))
endef

$(foreach level,fbc_engine fbc_top,$(foreach mode,func shift,$(eval $(call correlation_rules,$(level),$(mode)))))

CORRELATION_OUT ?= runs/correlation.txt

correlation: $(foreach level,fbc_engine fbc_top,$(foreach mode,func shift,$(LAYOUT_BUILD)/$(level)/correlation/endpoints_$(mode).txt))
	@{ echo "Flow slack against sign-off's, in ps, written by make correlation from layout $(LAYOUT_RUN_fbc_engine) (engine)"; \
	  echo "and $(LAYOUT_RUN_fbc_top) (top). Differences are flow minus reference; 'under' counts ends where the flow reads less."; \
	  echo; $(PYTHON) scripts/slack_correlation.py --header; \
	} > $(CORRELATION_OUT).tmp
	@for level in fbc_engine fbc_top; do \
	  folder=$$($(PYTHON) scripts/signoff_layout.py --build $(LAYOUT_BUILD) $$level) || exit 1; \
	  for mode in func shift; do \
	    $(PYTHON) scripts/slack_correlation.py --flow $(LAYOUT_BUILD)/$$level/correlation/endpoints_$$mode.txt \
	      --signoff $$folder/timing/$$mode/SS/sta.tsv $$folder/timing/$$mode/FF/sta.tsv --label "$$level $$mode" || exit 1; \
	  done; \
	  $(PYTHON) scripts/slack_correlation.py --flow $(LAYOUT_BUILD)/$$level/cts/endpoints_placement.txt \
	    --reference $(LAYOUT_BUILD)/$$level/route/endpoints_extracted.txt --label "$$level placement" || exit 1; \
	  $(PYTHON) scripts/slack_correlation.py --flow $(LAYOUT_BUILD)/$$level/route/endpoints_global.txt \
	    --reference $(LAYOUT_BUILD)/$$level/route/endpoints_extracted.txt --label "$$level global route" || exit 1; \
	done >> $(CORRELATION_OUT).tmp
	@mv $(CORRELATION_OUT).tmp $(CORRELATION_OUT) && cat $(CORRELATION_OUT)

.PHONY: correlation

# Placed cells of a routed level by unit, as the specification's Size section lists them
unit-cells-engine: $(LAYOUT_BUILD)/fbc_engine/final/fbc_engine.odb
	$(call run_layout,fbc_engine,../scripts/unit_cells,unit_cells)

unit-cells-top: $(LAYOUT_BUILD)/fbc_top/final/fbc_top.odb
	$(call run_layout,fbc_top,../scripts/unit_cells,unit_cells)

.PHONY: unit-cells-engine unit-cells-top

# Router markers of the engine that the 128x64 register file's own pins and
# supply stripes do not explain
memory-markers: $(LAYOUT_BUILD)/fbc_engine/final/fbc_engine.def
	$(PYTHON) scripts/check_memory_markers.py --report $(LAYOUT_BUILD)/fbc_engine/route/drc.rpt \
	  --def $(LAYOUT_BUILD)/fbc_engine/final/fbc_engine.def --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Hold the placed levels to the floorplan and scan targets
check-floorplan-engine: $(LAYOUT_BUILD)/fbc_engine/place/fbc_engine.odb
	$(call run_layout,fbc_engine,../scripts/check_floorplan,check_floorplan)

check-floorplan-top: $(LAYOUT_BUILD)/fbc_top/place/fbc_top.odb
	$(call run_layout,fbc_top,../scripts/check_floorplan,check_floorplan)

.PHONY: hold-classes-engine hold-classes-top memory-markers
.PHONY: handoff floorplan-engine place-engine abstract-engine floorplan-top place-top bump-map cts-engine cts-top route-engine route-top eco-engine eco-top final-engine final-top \
	check-floorplan-engine check-floorplan-top

# Hand-off views and reports, and the power grid's figures
include flow/handoff.mk
include flow/power.mk
include flow/scan_chains.mk
include flow/view_compare.mk
include flow/area_census.mk
include flow/power_split.mk

# Pin list of the top from a placed DEF, which the pins stage then keeps
# PIN_LIST_DEF names the DEF and PIN_LIST_SOURCE its run and commit, for the list's header.
PIN_LIST_DEF ?=
PIN_LIST_SOURCE ?=

.PHONY: pin-list-top

pin-list-top:
	$(PYTHON) scripts/pin_list.py --def $(PIN_LIST_DEF) --skip rs_data --skip axi_wdata \
	  --source "$(PIN_LIST_SOURCE)" --out flow/fbc_top.pins.txt
