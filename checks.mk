# Checks of our own, beyond what sign-off measures. Include at the end of the Makefile.
#
#   make check-scan-part check-reset-x check-slvt-part check-idle-power-part check-utilization-part
#   make check-scan-top check-slvt check-idle-power-top check-channels check-flat-timing
#   make check-view-flat   the top's sign-off against flat through every partition pin (after flat-pins)
#   make check-pins-top    the sides of the top's pins (the base's placed pins, the final revision's routed)
#   make checks        every check whose inputs exist, and a list of those left out
#   make checks-test   each check on damaged inputs, which it must fail
#   make final/check-frozen   the final revision on the base's floorplan
#   make final/check-xing     the final revision's crossings through short core resets
#
# Each check prints FIGURE lines and ends with PASS or FAIL. A check that cannot run (a
# missing file, a tool that fails) ends with FAIL too and exits with 2. Results go to
# build/checks.

CHECKS_BUILD := $(BUILD)/checks
TOP_FINAL_DEF := $(TOP_SIGNED_FINAL)/troilite_mts.def
PART_LEF := $(TOP_PART_VIEWS)/mts_part.lef

# Flat timing reads each level's netlist and parasitics as the sign-off command signed them
# (build/signoff/LEVEL/layout and parasitics). FLAT_ARGS can name others, such as the
# router's extraction: --top-spef slow=FILE --part-spef slow=FILE.
FLAT_ARGS ?=

# A check: $(1) name of its record in build/checks, $(2) command
define check_run
	@mkdir -p $(CHECKS_BUILD)
	$(2) 2>&1 | tee $(CHECKS_BUILD)/$(1).txt
endef

.PHONY: checks checks-part checks-top checks-test check-scan check-idle-power check-frozen \
        check-scan-part check-reset-x check-slvt-part check-idle-power-part check-utilization-part \
        check-scan-top check-slvt check-idle-power-top check-channels check-flat-timing check-xing check-pins-top

# Partition
check-scan-part: $(PART_FINAL)/mts_part.def
	$(call check_run,scan_part,python3 scripts/check_scan_shift.py mts_part)

check-slvt-part: $(PART_FINAL)/mts_part.def
	$(call check_run,slvt_part,python3 scripts/check_slvt.py $<)

check-idle-power-part: $(PART_FINAL)/mts_part.def
	$(call check_run,idle_power_part,python3 scripts/check_idle_power.py mts_part)

# The figure is the floorplan check's own, on the placed base netlist.
check-utilization-part: $(PART_REPORTS)/floorplan_check.txt
	@mkdir -p $(CHECKS_BUILD)
	@grep -E '^(FIGURE partition_utilization_pct|PASS|FAIL)' $< | tee $(CHECKS_BUILD)/utilization_part.txt
	@grep -q '^FIGURE partition_utilization_pct' $< && grep -qx PASS $< \
	    || { echo "cannot run: $< has no utilization figure"; echo FAIL; exit 2; }

# RTL
check-reset-x:
	$(call check_run,reset_x,bash scripts/check_reset_x.sh $(MTS_SOURCES)rtl $(CHECKS_BUILD)/reset_x)

# The final revision's crossings through short core resets. The sweep reads the sources
# alone, so final/check-xing does without the base's floorplan that final/% builds first.
check-xing:
ifeq ($(REVISION),base)
	@echo "cannot run: check-xing is for the final revision (make final/check-xing)"; echo FAIL; exit 2
else
	$(call check_run,xing,bash scripts/check_xing.sh $(MTS_SOURCES)rtl $(CHECKS_BUILD)/xing)
endif

ifeq ($(REVISION),base)
final/check-xing: $(FINAL_SRC)/patched
	$(MAKE) --no-print-directory REVISION=final check-xing
endif

# Top: these need the routed top and fail until it exists
check-scan-top:
	$(call check_run,scan_top,python3 scripts/check_scan_shift.py troilite_mts --netlist $(TOP_SIGNED_RESULTS)/6_final.v)

check-slvt:
	$(call check_run,slvt,python3 scripts/check_slvt.py $(PART_FINAL)/mts_part.def $(TOP_FINAL_DEF))

check-idle-power-top:
	$(call check_run,idle_power_top,python3 scripts/check_idle_power.py troilite_mts \
	    --netlist $(TOP_SIGNED_RESULTS)/6_final.v --spef $(TOP_SIGNED_RESULTS)/6_final.spef)

check-channels:
	$(call check_run,channels,python3 scripts/check_channels.py $(TOP_FINAL_DEF) $(PART_LEF))

check-flat-timing:
	$(call check_run,flat_timing,python3 scripts/check_flat_timing.py --signoff $(BASE_BUILD)/signoff \
	    --suffix '$(SIGNOFF_NAME)' $(FLAT_ARGS))

# Flat timing against each level's own sign-off set-up, path by path, with the partition's
# port budgets against the routed top and clk at each partition: figures for the run record,
# without a verdict. They read what the sign-off command signed.
.PHONY: flat-record
flat-record: $(SEQ_LIBS) $(PART_SIGNOFF_VIEWS)/mts_part.lef
	python3 scripts/flat_paths.py --revision $(REVISION) --signoff $(BASE_BUILD)/signoff \
	    --views $(PART_SIGNOFF_VIEWS) --out $(CHECKS_BUILD)/flat_record
	for table in paths parts budgets clocks; do \
	    python3 scripts/flat_tables.py $$table $(CHECKS_BUILD)/flat_record > $(CHECKS_BUILD)/flat_record/$$table.rst || exit 1; \
	done

# Every partition pin's worst path, flat and in the top's sign-off set-up (about 15 minutes)
.PHONY: flat-pins
flat-pins: $(SEQ_LIBS) $(PART_SIGNOFF_VIEWS)/mts_part.lef
	python3 scripts/flat_paths.py --revision $(REVISION) --signoff $(BASE_BUILD)/signoff \
	    --views $(PART_SIGNOFF_VIEWS) --out $(CHECKS_BUILD)/flat_pins --pins
	python3 scripts/flat_tables.py pins $(CHECKS_BUILD)/flat_pins > $(CHECKS_BUILD)/flat_pins/pins.rst
	@cat $(CHECKS_BUILD)/flat_pins/pins.rst

# The top's sign-off against flat timing through every partition pin, from flat-pins
.PHONY: check-view-flat
check-view-flat:
	$(call check_run,view_flat,python3 scripts/check_view_flat.py $(CHECKS_BUILD)/flat_pins/pins.json)

# Sides of the top's pins: the base's as placed, which the final revision keeps, and the
# final revision's as routed
ifeq ($(REVISION),base)
TOP_PINS_DEF := $(TOP_BUILD)/frozen/troilite_mts_frozen.def
check-pins-top: frozen-base
else
TOP_PINS_DEF := $(TOP_FINAL_DEF)
check-pins-top: $(TOP_FINAL_DEF)
endif
check-pins-top:
	$(call check_run,pins_top,python3 scripts/check_top_pins.py $(TOP_PINS_DEF))

# A later revision on the base's floorplan: outline, rows, pins, macros, taps and grid
check-frozen: $(PART_FINAL)/mts_part.def $(TOP_FINAL_DEF)
	$(call check_run,frozen_part,python3 scripts/check_frozen_floorplan.py \
	    $(BASE_BUILD)/mts_part/frozen/mts_part_frozen.def $(PART_FINAL)/mts_part.def)
	$(call check_run,frozen_top,python3 scripts/check_frozen_floorplan.py \
	    $(BASE_BUILD)/troilite_mts/frozen/troilite_mts_frozen.def $(TOP_FINAL_DEF))

# Groups
check-scan: check-scan-part check-scan-top

check-idle-power: check-idle-power-part check-idle-power-top

checks-part: check-reset-x check-utilization-part check-slvt-part check-scan-part check-idle-power-part
ifneq ($(REVISION),base)
checks-part: check-xing
endif

checks-top: check-pins-top check-channels check-slvt check-scan-top check-flat-timing check-idle-power-top

# The top's checks join once its final DEF exists. Until then they are listed as not run.
checks: checks-part
ifneq ($(wildcard $(TOP_FINAL_DEF)),)
checks: checks-top
else
	@echo "not run: check-pins-top check-channels check-slvt check-scan-top check-flat-timing check-idle-power-top"
	@echo "    ($(TOP_FINAL_DEF) is not built yet; make checks-top fails until it is)"
endif

# Each check on damaged inputs
checks-test: $(PART_FINAL)/mts_part.def $(PART_BUILD)/placed.def $(if $(filter base,$(REVISION)),frozen-base)
	bash scripts/test_check_reset_x.sh
	bash scripts/test_check_xing.sh
	bash scripts/test_check_utilization.sh $(PART_BUILD)/placed.def
	bash scripts/test_check_slvt.sh $(PART_FINAL)/mts_part.def
	bash scripts/test_check_scan_shift.sh $(PART_RESULTS)/6_final.v
	bash scripts/test_check_idle_power.sh
	bash scripts/test_check_channels.sh $(if $(wildcard $(TOP_FINAL_DEF)),$(TOP_FINAL_DEF),$(TOP_BUILD)/placed.def) $(PART_LEF)
	bash scripts/test_check_flat_timing.sh
	bash scripts/test_check_view_flat.sh $(CHECKS_BUILD)/flat_pins/pins.json
	bash scripts/test_check_top_pins.sh $(BASE_BUILD)/troilite_mts/frozen/troilite_mts_frozen.def
	bash scripts/test_check_frozen_floorplan.sh $(BASE_BUILD)/mts_part/frozen/mts_part_frozen.def \
	    $(BASE_BUILD)/mts_part/final/mts_part.def
