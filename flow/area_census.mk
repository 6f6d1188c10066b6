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

# Noise cure lists of the stages that run the cure step
# A layout from before the cure step has no lists. Set NO_CURE_LISTS=1 for such a build, since
# the census stops on a missing list.
NOISE_CURE_STAGES ?= place cts route eco
NO_CURE_LISTS ?=
noise_cure_lists = $(if $(NO_CURE_LISTS),--no-cure-lists,--cure-lists \
  $(foreach stage,$(NOISE_CURE_STAGES),$(LAYOUT_BUILD)/$(1)/$(stage)/noise_cures.tsv))

# Census of one level
# $(1) level, $(2) synthesized netlist, $(3) report, $(4) noise cure options if not the build's
define area_census
$(PYTHON) scripts/area_census.py --level $(1) --netlist $(2) \
  --synth-report $(LAYOUT_BUILD)/$(1)/synth/units.txt --layout-summary $(LAYOUT_BUILD)/$(1)/final/summary.txt \
  --def $(LAYOUT_BUILD)/$(1)/final/$(1).def --place-def $(LAYOUT_BUILD)/$(1)/place/$(1).def \
  --liberty $(SLOW_CELL_LIBS) --lef $(TECH_LEF) $(CELL_LEFS) $(AREA_CENSUS_LEFS_$(1)) \
  $(or $(4),$(call noise_cure_lists,$(1))) --run "$(LAYOUT_RUN_$(1))" \
  --layout-tool "$(AREA_CENSUS_TOOL)" --out $(3) --rst $(basename $(3)).rst
endef

.PHONY: area-census area-census-broken area-census-broken-cures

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
	@$(call area_census,fbc_engine,$(AREA_CENSUS_BROKEN)/fbc_engine.v,$(AREA_CENSUS_BROKEN)/fbc_engine.txt,--no-cure-lists) \
	  > $(AREA_CENSUS_BROKEN)/census.log; echo $$? > $(AREA_CENSUS_BROKEN)/census.rc; cat $(AREA_CENSUS_BROKEN)/census.log; \
	if [ "$$(cat $(AREA_CENSUS_BROKEN)/census.rc)" = 1 ] && grep -q 'FAIL: unparsed netlist line .*\.CLK(clk,$$' $(AREA_CENSUS_BROKEN)/census.log; \
	then echo "area-census-broken: the census stopped on the cut line, as it must"; \
	else echo "area-census-broken: FAIL: the census did not stop on the cut line"; exit 1; fi

# Census of the engine with a cure list that lost a field and with a list that is missing
# Both runs must stop with their own message, and the target fails if either does not.
area-census-broken-cures:
	@mkdir -p $(AREA_CENSUS_BROKEN)
	@printf '# noise cures of a cut list\nstep\tinstance\tmaster\nroute\tcure_cut\n' > $(AREA_CENSUS_BROKEN)/noise_cures.tsv
	@status=0; \
	$(call area_census,fbc_engine,$(fbc_engine_NETLIST),$(AREA_CENSUS_BROKEN)/fbc_engine_cures.txt,--cure-lists $(AREA_CENSUS_BROKEN)/noise_cures.tsv) \
	  > $(AREA_CENSUS_BROKEN)/cures_cut.log; echo $$? > $(AREA_CENSUS_BROKEN)/cures_cut.rc; cat $(AREA_CENSUS_BROKEN)/cures_cut.log; \
	if [ "$$(cat $(AREA_CENSUS_BROKEN)/cures_cut.rc)" = 1 ] && grep -q 'FAIL: unparsed noise cure line .*:3: route	cure_cut$$' $(AREA_CENSUS_BROKEN)/cures_cut.log; \
	then echo "area-census-broken-cures: the census stopped on the cut cure line, as it must"; \
	else echo "area-census-broken-cures: FAIL: the census did not stop on the cut cure line"; status=1; fi; \
	$(call area_census,fbc_engine,$(fbc_engine_NETLIST),$(AREA_CENSUS_BROKEN)/fbc_engine_cures.txt,--cure-lists $(AREA_CENSUS_BROKEN)/no_such_stage/noise_cures.tsv) \
	  > $(AREA_CENSUS_BROKEN)/cures_missing.log; echo $$? > $(AREA_CENSUS_BROKEN)/cures_missing.rc; cat $(AREA_CENSUS_BROKEN)/cures_missing.log; \
	if [ "$$(cat $(AREA_CENSUS_BROKEN)/cures_missing.rc)" = 1 ] && grep -q 'FAIL: missing noise cure list: .*/no_such_stage/noise_cures.tsv$$' $(AREA_CENSUS_BROKEN)/cures_missing.log; \
	then echo "area-census-broken-cures: the census stopped on the missing list, as it must"; \
	else echo "area-census-broken-cures: FAIL: the census did not stop on the missing list"; status=1; fi; \
	exit $$status
