# Checks of every landing: function, the partition's flow through placement, equivalence,
# early sign-off of both levels and the floorplan rules
CI_BUILD := $(BUILD)/ci
SIGNOFF_CORES := 7

.PHONY: ci ci-model ci-function ci-flow ci-early ci-final
ci: ci-model ci-function ci-flow ci-early ci-final
	@echo "5 passed, 0 failed"

# The final revision: its bench, its crossings through short core resets and early sign-off of
# both levels. Its coverage and mutants run in the whole sign-off (make signoff), which keeps
# CI within 20 minutes.
ci-final: final/ci-function final/check-xing final/ci-early

ci-model:
	python3 -m pytest -q model/test_mts_model.py

# Both levels side by side: the bench, coverage and mutants of the top's draw and of the
# partition's (the bench alone for the final revision)
CI_FUNCTION_base := lock,design,bench,coverage,mutants
CI_FUNCTION_final := lock,design,bench
ci-function:
	@mkdir -p $(CI_BUILD)
	signoff run signoff/troilite_mts$(SIGNOFF_NAME).toml --only $(CI_FUNCTION_$(REVISION)) -j $(SIGNOFF_CORES) \
	    --out $(CI_BUILD)/troilite_mts_function > $(CI_BUILD)/troilite_mts_function.log 2>&1 & top=$$!; \
	signoff run signoff/mts_part$(SIGNOFF_NAME).toml --only $(CI_FUNCTION_$(REVISION)) -j $(SIGNOFF_CORES) \
	    --out $(CI_BUILD)/mts_part_function > $(CI_BUILD)/mts_part_function.log 2>&1 & part=$$!; \
	wait $$top; top_status=$$?; wait $$part; part_status=$$?; \
	tail -n 12 $(CI_BUILD)/troilite_mts_function.log $(CI_BUILD)/mts_part_function.log; \
	test $$top_status -eq 0 -a $$part_status -eq 0

ci-flow: ci-part equiv-part place-part check-part check-test check-pins-top check-pins-top-test

.PHONY: check-pins-top-test
check-pins-top-test: frozen-base
	bash scripts/test_check_top_pins.sh $(TOP_BUILD)/frozen/troilite_mts_frozen.def

ci-early: place-part views-part signoff-views-part $(TOP_SIGNED_SYNTH)
	signoff run signoff/mts_part$(SIGNOFF_NAME).toml --early $(PART_BUILD)/placed.def -j 8 --out $(CI_BUILD)/mts_part_early
	signoff run signoff/troilite_mts$(SIGNOFF_NAME).toml --early $(TOP_SIGNED_SYNTH) -j 8 --out $(CI_BUILD)/troilite_mts_early

# Layout pictures for the README, from the routed levels, and the partition's placement
# density with the fill of the rows above its SRAMs. The final revision's pictures
# (make final/doc-pictures) carry the prefix final_.
PICTURES := doc/images/$(if $(filter base,$(REVISION)),,$(REVISION)_)
.PHONY: doc-pictures
doc-pictures: $(PICTURES)mts_part.png $(PICTURES)troilite_mts.png $(PICTURES)mts_part_density.png
ifeq ($(REVISION),base)
endif

$(PICTURES)mts_part.png: $(PART_BUILD)/final/mts_part.def
	@mkdir -p $(@D) $(BUILD)/pictures
	PICTURE_WIDTH=640 $(call picture,$<,$(BUILD)/pictures/mts_part.png,$(PART_MACRO_LEF))
	cp $(BUILD)/pictures/mts_part.png $@

$(PICTURES)troilite_mts.png: $(TOP_SIGNED_FINAL)/troilite_mts.def
	@mkdir -p $(@D) $(BUILD)/pictures
	PICTURE_WIDTH=1200 $(call picture,$<,$(BUILD)/pictures/troilite_mts.png,$(TOP_MACRO_LEFS))
	cp $(BUILD)/pictures/troilite_mts.png $@

$(PICTURES)mts_part_density.png: $(PART_BUILD)/placed.def flow/common/density.tcl
	@mkdir -p $(@D) $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/pictures/mts_part_density.png PICTURE_WIDTH=900 \
	    PICTURE_LEFS="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(PART_MACRO_LEF)" \
	    $(IMAGE_EXE) -exit -no_init flow/common/density.tcl > $(BUILD)/pictures/mts_part_density.log 2>&1
	@grep '^band above' $(BUILD)/pictures/mts_part_density.log
	cp $(BUILD)/pictures/mts_part_density.png $@
