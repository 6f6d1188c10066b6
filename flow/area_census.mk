# Cell and area census of both levels

# The census reads the final DEF and not the database, because the layout tool writes a database
# schema newer than OpenROAD reads. Both come from the final stage. As with the shift comparison,
# no layout file is a prerequisite, so that make leaves an older hand-off build as it is. The
# script stops on any input that is missing.
AREA_CENSUS_OUT ?= $(BUILD)/area_census
AREA_CENSUS_THREADS ?= 4
AREA_CENSUS_TOOL = openroad -python -exit -no_splash -threads $(AREA_CENSUS_THREADS)
AREA_CENSUS_LEFS_fbc_engine = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
AREA_CENSUS_LEFS_fbc_top = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(ENGINE_ABSTRACT)/fbc_engine.lef

# Census of one level
# $(1) level, $(2) synthesized netlist, $(3) report
define area_census
$(PYTHON) scripts/area_census.py --level $(1) --netlist $(2) \
  --synth-report $(LAYOUT_BUILD)/$(1)/synth/units.txt --layout-summary $(LAYOUT_BUILD)/$(1)/final/summary.txt \
  --def $(LAYOUT_BUILD)/$(1)/final/$(1).def --place-def $(LAYOUT_BUILD)/$(1)/place/$(1).def \
  --liberty $(SLOW_CELL_LIBS) --lef $(TECH_LEF) $(CELL_LEFS) $(AREA_CENSUS_LEFS_$(1)) \
  --layout-tool "$(AREA_CENSUS_TOOL)" --out $(3)
endef

.PHONY: area-census area-census-broken

area-census:
	@mkdir -p $(AREA_CENSUS_OUT); status=0; \
	$(call area_census,fbc_engine,$(fbc_engine_NETLIST),$(AREA_CENSUS_OUT)/fbc_engine.txt) || status=1; \
	$(call area_census,fbc_top,$(fbc_top_NETLIST),$(AREA_CENSUS_OUT)/fbc_top.txt) || status=1; \
	echo "area census: $(AREA_CENSUS_OUT)"; exit $$status

# Census of the engine with one pin line of its netlist cut short
# The census must stop on that line, and the target fails if it does not.
AREA_CENSUS_BROKEN := $(AREA_CENSUS_OUT)/broken

area-census-broken:
	@mkdir -p $(AREA_CENSUS_BROKEN)
	@sed '0,/\.CLK(clk),/s//.CLK(clk,/' $(fbc_engine_NETLIST) > $(AREA_CENSUS_BROKEN)/fbc_engine.v
	@$(call area_census,fbc_engine,$(AREA_CENSUS_BROKEN)/fbc_engine.v,$(AREA_CENSUS_BROKEN)/fbc_engine.txt) \
	  > $(AREA_CENSUS_BROKEN)/census.log; echo $$? > $(AREA_CENSUS_BROKEN)/census.rc; cat $(AREA_CENSUS_BROKEN)/census.log; \
	if [ "$$(cat $(AREA_CENSUS_BROKEN)/census.rc)" = 1 ] && grep -q 'FAIL: unparsed netlist line .*\.CLK(clk,$$' $(AREA_CENSUS_BROKEN)/census.log; \
	then echo "area-census-broken: the census stopped on the cut line, as it must"; \
	else echo "area-census-broken: FAIL: the census did not stop on the cut line"; exit 1; fi
