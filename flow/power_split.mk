# Power of spare cells, noise cures and clock pin buffers

# The split reads sign-off's power of each instance, from the sign-off run that read the build's
# final layout, and the same noise cure lists as the area census (noise_cure_lists in
# flow/area_census.mk, with NO_CURE_LISTS=1 for a layout without a cure step).
POWER_SPLIT_OUT ?= $(BUILD)/power_split

# Split of one level
# $(1) level, $(2) sign-off folder, $(3) report, $(4) noise cure options if not the build's
define power_split
$(PYTHON) scripts/power_split.py --level $(1) --signoff $(2) $(or $(4),$(call noise_cure_lists,$(1))) \
  --run "$(LAYOUT_RUN_$(1))" --out $(3)
endef

.PHONY: power-split power-split-broken

power-split:
	@mkdir -p $(POWER_SPLIT_OUT); status=0; \
	if folder=$$($(PYTHON) scripts/signoff_layout.py --build $(LAYOUT_BUILD) fbc_engine); \
	then $(call power_split,fbc_engine,$$folder,$(POWER_SPLIT_OUT)/fbc_engine.txt) || status=1; \
	else echo "power split: FAIL: fbc_engine: no sign-off run of the final layout"; status=1; fi; \
	if folder=$$($(PYTHON) scripts/signoff_layout.py --build $(LAYOUT_BUILD) fbc_top); \
	then $(call power_split,fbc_top,$$folder,$(POWER_SPLIT_OUT)/fbc_top.txt) || status=1; \
	else echo "power split: FAIL: fbc_top: no sign-off run of the final layout"; status=1; fi; \
	echo "power split: $(POWER_SPLIT_OUT)"; exit $$status

# Split of the engine on three bad inputs
# A power line cut short, a cure list line cut short and a missing power list must each stop the
# split with its own message, and the target fails if one does not.
POWER_SPLIT_BROKEN := $(POWER_SPLIT_OUT)/broken

power-split-broken:
	@folder=$$($(PYTHON) scripts/signoff_layout.py --build $(LAYOUT_BUILD) fbc_engine) \
	  || { echo "power-split-broken: FAIL: fbc_engine: no sign-off run of the final layout"; exit 1; }; \
	rm -rf $(POWER_SPLIT_BROKEN); mkdir -p $(POWER_SPLIT_BROKEN)/cut/power $(POWER_SPLIT_BROKEN)/missing; \
	cp $$folder/report.json $(POWER_SPLIT_BROKEN)/cut/; cp $$folder/report.json $(POWER_SPLIT_BROKEN)/missing/; \
	sed '2s/\t[^\t]*$$//' $$folder/power/instances.tsv > $(POWER_SPLIT_BROKEN)/cut/power/instances.tsv; \
	printf 'step\tinstance\tmaster\nroute\tcure_cut\n' > $(POWER_SPLIT_BROKEN)/noise_cures.tsv; \
	status=0; \
	$(call power_split,fbc_engine,$(POWER_SPLIT_BROKEN)/cut,$(POWER_SPLIT_BROKEN)/cut.txt,--no-cure-lists) \
	  > $(POWER_SPLIT_BROKEN)/cut.log; echo $$? > $(POWER_SPLIT_BROKEN)/cut.rc; cat $(POWER_SPLIT_BROKEN)/cut.log; \
	if [ "$$(cat $(POWER_SPLIT_BROKEN)/cut.rc)" = 1 ] && grep -q 'FAIL: unparsed power line .*instances.tsv:2: ' $(POWER_SPLIT_BROKEN)/cut.log; \
	then echo "power-split-broken: the split stopped on the cut power line, as it must"; \
	else echo "power-split-broken: FAIL: the split did not stop on the cut power line"; status=1; fi; \
	$(call power_split,fbc_engine,$$folder,$(POWER_SPLIT_BROKEN)/cures.txt,--cure-lists $(POWER_SPLIT_BROKEN)/noise_cures.tsv) \
	  > $(POWER_SPLIT_BROKEN)/cures.log; echo $$? > $(POWER_SPLIT_BROKEN)/cures.rc; cat $(POWER_SPLIT_BROKEN)/cures.log; \
	if [ "$$(cat $(POWER_SPLIT_BROKEN)/cures.rc)" = 1 ] && grep -q 'FAIL: unparsed noise cure line .*noise_cures.tsv:2: route	cure_cut$$' $(POWER_SPLIT_BROKEN)/cures.log; \
	then echo "power-split-broken: the split stopped on the cut cure line, as it must"; \
	else echo "power-split-broken: FAIL: the split did not stop on the cut cure line"; status=1; fi; \
	$(call power_split,fbc_engine,$(POWER_SPLIT_BROKEN)/missing,$(POWER_SPLIT_BROKEN)/missing.txt,--no-cure-lists) \
	  > $(POWER_SPLIT_BROKEN)/missing.log; echo $$? > $(POWER_SPLIT_BROKEN)/missing.rc; cat $(POWER_SPLIT_BROKEN)/missing.log; \
	if [ "$$(cat $(POWER_SPLIT_BROKEN)/missing.rc)" = 1 ] && grep -q 'FAIL: missing input: .*/missing/power/instances.tsv$$' $(POWER_SPLIT_BROKEN)/missing.log; \
	then echo "power-split-broken: the split stopped on the missing power list, as it must"; \
	else echo "power-split-broken: FAIL: the split did not stop on the missing power list"; status=1; fi; \
	exit $$status
