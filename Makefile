# Troilite-MTS implementation
#
#   make synth-part floorplan-part place-part views-part check-part picture-part cts-part
#   make ci-part equiv-part grt-part route-part eco-part final-part
#   make synth-top floorplan-top place-top cts-top grt-top route-top eco-top final-top picture-top
#   make check-test
#   make signoff (both revisions, every level from the sources through sign-off), handoff, views-top
#   make extract-part extract-top signoff-views-part signoff-timing-part signoff-timing-top
#   make flat-record flat-pins (flat timing against each level's sign-off, for the record)
#   make area-part area-top (area by unit and by cause, for the record)
#   make final/TARGET (any target above, for the final revision)
#
# A stage reruns when the content of its inputs changes: each has a stamp file holding a
# hash of its input files and settings, rewritten only when that hash moves.

PROJECT_ROOT := $(abspath .)

# Revision: base, or final (make final/TARGET). The final revision builds in build/final
# from a copy of the sources with eco/final's patches applied, on the base's floorplan.
REVISION ?= base
BASE_BUILD := $(PROJECT_ROOT)/build
ifeq ($(REVISION),base)
BUILD := $(BASE_BUILD)
SRC :=
SIGNOFF_NAME :=
else
BUILD := $(BASE_BUILD)/$(REVISION)
SRC := $(BUILD)/src/
SIGNOFF_NAME := _$(REVISION)
endif
export MTS_BUILD := $(BUILD)
export MTS_SOURCES := $(if $(SRC),$(SRC),$(PROJECT_ROOT)/)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
export PROJECT_ROOT FLOW_HOME NUM_CORES

include tools/flow.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.PHONY: FORCE
FORCE:

# Stamp of inputs: $(1) files, $(2) settings
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; cat $(1) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# The stock flow, with its results under build/LEVEL: $(1) level, $(2) targets and settings
define orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
	    FLOW_VARIANT=base $(ORFS_TOOLS) NUM_CORES=$(NUM_CORES) \
	    DONT_USE_CELLS='$(DONT_USE_CELLS)' $(2)
endef

# Report of a stage: $(1) level, $(2) stage, $(3) DEF, $(4) log
define report
	@mkdir -p $(BUILD)/$(1)/reports
	$(call orfs,$(1),run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=$(2)_report \
	    REPORT_STAGE=$(2) PLACED_DEF=$(3) PLACED_REPORTS=$(BUILD)/$(1)/reports) > $(4) 2>&1 \
	    || { tail -30 $(4); exit 1; }
endef

# Picture of a DEF: $(1) DEF, $(2) PNG, $(3) macro LEFs
define picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
	    PICTURE_LEFS="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(3)" \
	    $(IMAGE_EXE) -exit -no_init flow/common/picture.tcl > $(2:.png=.log) 2>&1
endef

OPENROAD ?= /usr/local/bin/openroad

# Parasitics of a routed level as the sign-off extracts them: $(1) DEF, $(2) LEFs beside the
# technology's, $(3) SPEF, $(4) log. The router's own extraction reads about 14% more
# capacitance than the sign-off's (tools/README.rst), so views, the final reports in sign-off
# terms and the hand-off take these.
define extract
	EXTRACT_DEF=$(1) EXTRACT_LEFS="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(2)" EXTRACT_SPEF=$(3).new \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/extract.tcl > $(4) 2>&1 \
	    || { tail -20 $(4); exit 1; }
	mv $(3).new $(3)
endef

# The kit's sequential Liberty without the condition on the clock gates' falling arc from
# CLK to GCLK. With SE held at 1, as scan shift holds it, the timer passes no edge through a
# gate whose arc carries that condition, and the registers behind it go untimed; the
# sign-off times them. The reports in the sign-off's modes read this copy.
TIMING_LIBS := $(BASE_BUILD)/liberty
SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,$(TIMING_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(TIMING_LIBS)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	perl -0pe 's/(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*/$$1/g' $< > $@.new
	@test $$(grep -c 'timing_type : combinational_fall;' $@.new) -gt 0
	mv $@.new $@

# Timing of a routed level in the sign-off's modes at each corner, read as the sign-off reads
# it: $(1) DEF, $(2) LEFs beside the technology's, $(3) Liberty of the macros and blocks
# (%CORNER% stands for slow, typical or fast), $(4) SPEF, $(5) constraints, $(6) reports folder. The router's own report picks the ports'
# reference register by another procedure, which moved a port's hold slack by 11 ps.
define signoff_timing
	@mkdir -p $(6)/signoff_timing
	for mode in func shift; do for corner in slow typical fast; do \
	    REPORT_DEF=$(strip $(1)) REPORT_LEFS="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(strip $(2))" \
	        REPORT_LIBS="$(strip $(3))" REPORT_SPEF=$(strip $(4)) REPORT_SDC=$(strip $(5)) \
	        REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	        REPORT_OUT=$(6)/signoff_timing/$${mode}_$${corner}.txt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	        REPORT_SEQ_DIR=$(TIMING_LIBS) \
	        $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/signoff_timing.tcl \
	        > $(6)/signoff_timing/$${mode}_$${corner}.log 2>&1 \
	        || { tail -20 $(6)/signoff_timing/$${mode}_$${corner}.log; exit 1; }; \
	done; done
	cat $(6)/signoff_timing/{func,shift}_{slow,typical,fast}.txt > $(6)/signoff_timing.txt
	@cat $(6)/signoff_timing.txt
endef

# The platform's list, and flops without a scan twin, latches and asynchronous flops
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFL* DFFASRHQN* DHL* DLL*

RTL := $(SRC)rtl/mts_config_pkg.sv $(filter-out $(SRC)rtl/mts_config_pkg.sv,$(sort $(wildcard $(SRC)rtl/*.sv)))
COMMON_FLOW := $(wildcard flow/common/*.tcl)
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# mts_part
PART_BUILD := $(BUILD)/mts_part
PART_RESULTS := $(PART_BUILD)/results/asap7/mts_part/base
PART_LOGS := $(PART_BUILD)/logs/asap7/mts_part/base
PART_REPORTS := $(PART_BUILD)/reports
PART_STAMPS := $(PART_BUILD)/stamps
PART_VIEWS := $(PART_BUILD)/views
PART_FINAL := $(PART_BUILD)/final
PART_SOURCES := $(SRC)rtl/mts_config_pkg.sv $(sort $(wildcard $(SRC)rtl/mts_part*.sv)) $(SRC)rtl/mts_icg.sv \
                $(SRC)rtl/mts_sram_256x128.sv
export PART_BUILD PART_VIEWS

# Inputs of each stage beside the database before it
PART_SETUP := flow/mts_part/config.mk flow/mts_part/outline.mk constraints/mts_part.sdc tools/flow.mk
PART_FLOORPLAN_FLOW := $(PART_SETUP) flow/mts_part/floorplan.tcl flow/mts_part/pdn.tcl flow/mts_part/pdn_trim.tcl \
                       flow/common/scan_swap.tcl
PART_GPLACE_FLOW := $(PART_SETUP) flow/mts_part/pins.tcl flow/common/scan_stitch.tcl
PART_CTS_FLOW := $(PART_SETUP) flow/common/pre_cts.tcl flow/common/post_cts.tcl
PART_CI_FLOW := $(PART_SETUP) flow/common/check_constraints.tcl flow/common/check_layout.tcl
PART_MACRO_LEF := $(ASAP7_LEF)/fakeram_256x128.lef

# A later revision starts its floorplan from the base's outline, rows and macros, and
# takes every pin's place from the base. Taps and grid come from the same scripts.
ifeq ($(REVISION),base)
PART_FLOORPLAN_SETTINGS :=
PART_PIN_SETTINGS :=
PART_FROZEN_INPUTS :=
else
PART_FROZEN := $(BASE_BUILD)/mts_part/frozen
PART_FLOORPLAN_SETTINGS := FLOORPLAN_DEF=$(PART_FROZEN)/mts_part_floorplan.def DIE_AREA= CORE_AREA=
PART_PIN_SETTINGS := PRE_IO_PLACEMENT_TCL=$(PROJECT_ROOT)/flow/common/frozen_pins.tcl \
                     FROZEN_PINS=$(PART_FROZEN)/mts_part_pins.tcl
PART_FROZEN_INPUTS := $(PART_FROZEN)/mts_part_floorplan.def $(PART_FROZEN)/mts_part_pins.tcl \
                      flow/common/frozen_pins.tcl flow/common/port_buffers.tcl
# In release 1.2's partition the timing-driven global placement took the port buffers
# off cfg_wdata[18] and cfg_wdata[19], which the sign-off's electrical check fails.
PART_PIN_SETTINGS += POST_GLOBAL_PLACE_TCL=$(PROJECT_ROOT)/flow/common/port_buffers.tcl
endif

# A step of the flow run as a script of its own: $(1) script, $(2) log name, $(3) settings
define part_run
	$(call orfs,mts_part,run RUN_SCRIPT=$(PROJECT_ROOT)/$(1) RUN_LOG_NAME_STEM=$(2) $(3)) \
	    > /dev/null 2>&1 || { tail -30 $(PART_LOGS)/$(2).log; exit 1; }
endef

.PHONY: synth-part floorplan-part place-part views-part check-part picture-part cts-part check-test \
        ci-part equiv-part grt-part route-part eco-part final-part
synth-part: $(PART_BUILD)/synth/mts_part.v
floorplan-part: $(PART_RESULTS)/2_floorplan.odb
place-part: $(PART_REPORTS)/placed_timing.txt
views-part: $(PART_VIEWS)/mts_part.lef
check-part: $(PART_REPORTS)/floorplan_check.txt
picture-part: $(PART_BUILD)/placed.png
cts-part: $(PART_REPORTS)/4_cts_timing.txt
ci-part: $(PART_BUILD)/ci/checks.txt
equiv-part: $(PART_BUILD)/equiv/equiv.txt
grt-part: $(PART_REPORTS)/5_1_grt_timing.txt
route-part: $(PART_RESULTS)/5_2_route.odb
eco-part: $(PART_RESULTS)/5_4_eco.odb
final-part: $(PART_REPORTS)/final_timing.txt

# Synthesis
# Constraints that name nothing fail the run, and the netlist goes with it.
$(PART_STAMPS)/synth: FORCE
	$(call stamp,$(PART_SOURCES) tools/synth.tcl constraints/mts_part.sdc,$(SYNTH_EXE) $(NUM_CORES))

$(PART_BUILD)/synth/mts_part.v: $(PART_STAMPS)/synth
	@rm -rf $(@D)
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) MACRO_LIBS=$(ASAP7_NLDM)/fakeram_256x128.lib \
	    $(SYNTH_CMD) mts_part $(@D) constraints/mts_part.sdc $(PART_SOURCES) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }
	$(call synth_sdc_check,$(@D)/synth.log) || { rm -f $@; exit 1; }
	@grep -E "FLOW-040" $(@D)/synth.log

# Floorplan, grid and scan swap
$(PART_STAMPS)/floorplan: FORCE $(PART_BUILD)/synth/mts_part.v
	$(call stamp,$(PART_BUILD)/synth/mts_part.v $(PART_FLOORPLAN_FLOW) $(PART_FROZEN_INPUTS),$(DONT_USE_CELLS))

$(PART_RESULTS)/2_floorplan.odb: $(PART_STAMPS)/floorplan
	@mkdir -p $(PART_RESULTS)
	cp $(PART_BUILD)/synth/mts_part.v $(PART_RESULTS)/1_2_yosys.v
	cp constraints/mts_part.sdc $(PART_RESULTS)/1_2_yosys.sdc
	$(call orfs,mts_part,$(PART_FLOORPLAN_SETTINGS) do-1_synth do-floorplan)

# Global placement, pins and scan stitch
$(PART_STAMPS)/gplace: FORCE $(PART_RESULTS)/2_floorplan.odb
	$(call stamp,$(PART_RESULTS)/2_floorplan.odb $(PART_GPLACE_FLOW) $(PART_FROZEN_INPUTS),$(DONT_USE_CELLS))

$(PART_RESULTS)/3_3_place_gp.odb: $(PART_STAMPS)/gplace
	$(call orfs,mts_part,$(PART_PIN_SETTINGS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# Placement repair and legalization
$(PART_STAMPS)/place: FORCE $(PART_RESULTS)/3_3_place_gp.odb
	$(call stamp,$(PART_RESULTS)/3_3_place_gp.odb $(PART_SETUP),$(DONT_USE_CELLS))

$(PART_RESULTS)/3_place.odb: $(PART_STAMPS)/place
	$(call orfs,mts_part,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

$(PART_STAMPS)/placed: FORCE $(PART_RESULTS)/3_place.odb
	$(call stamp,$(PART_RESULTS)/3_place.odb $(PART_SETUP) flow/common/report_placed.tcl,$(DONT_USE_CELLS))

$(PART_REPORTS)/placed_timing.txt: $(PART_STAMPS)/placed
	$(call report,mts_part,3_place,$(PART_BUILD)/placed.def,$(PART_REPORTS)/placed.log)
	@cat $@

$(PART_BUILD)/placed.def: $(PART_REPORTS)/placed_timing.txt

# CI: constraints of every mode, macros and supplies after global placement
# Each mode's constraints must leave no endpoint untimed and name nothing that is missing.
$(PART_STAMPS)/ci: FORCE $(PART_RESULTS)/3_3_place_gp.odb
	$(call stamp,$(PART_RESULTS)/3_3_place_gp.odb $(PART_CI_FLOW),)

$(PART_BUILD)/ci/checks.txt: $(PART_STAMPS)/ci
	@rm -rf $(@D)
	@mkdir -p $(@D)
	for mode in func shift flow; do \
	    $(call part_run,flow/common/check_constraints.tcl,ci_constraints_$$mode, \
	        CHECK_MODE=$$mode CHECK_STAGE=3_3_place_gp CHECK_REPORTS=$(@D)); \
	    $(call pnr_sdc_check,$(PART_LOGS)/ci_constraints_$$mode.log); \
	done
	$(call part_run,flow/common/check_layout.tcl,ci_layout,CHECK_STAGE=3_3_place_gp CHECK_REPORTS=$(@D))
	{ for mode in func shift flow; do echo "$$mode: check_setup clean, every constraint matched"; done; \
	  cat $(@D)/layout.txt; } > $@.new
	mv $@.new $@
	@cat $@

# Equivalence of the placed and stitched netlist with the RTL
$(PART_STAMPS)/equiv: FORCE $(PART_RESULTS)/3_3_place_gp.odb $(PART_BUILD)/synth/mts_part.v
	$(call stamp,$(PART_RESULTS)/3_3_place_gp.odb $(PART_BUILD)/synth/mts_part.v $(PART_SOURCES) \
	    flow/common/netlist.tcl tools/equiv.sh tools/flow.mk,$(DONT_USE_CELLS))

$(PART_BUILD)/equiv/equiv.txt: $(PART_STAMPS)/equiv
	@rm -rf $(@D)
	@mkdir -p $(@D)/inputs
	$(call part_run,flow/common/netlist.tcl,equiv_netlist, \
	    NETLIST_STAGE=3_3_place_gp NETLIST_DIR=$(@D)/inputs NETLIST_REMOVE_PORTS='scan_out*')
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) MACRO_LIBS=$(ASAP7_NLDM)/fakeram_256x128.lib \
	    EQUIV_CLOCKS=clk EQUIV_REMOVE_PORTS=scan_out EQUIV_CONSTANTS='scan_en: 0' \
	    $(EQUIV_CMD) mts_part $(@D) $(@D)/inputs/mts_part_functional.v $(PART_BUILD)/synth \
	    $(PART_SOURCES) > $(@D)/equiv.log 2>&1 || { tail -20 $(@D)/equiv.log; exit 1; }
	grep -E "^(== |Verdict: )" $(@D)/equiv.log > $@
	@cat $@

# Floorplan and scan rules
$(PART_STAMPS)/check: FORCE $(PART_BUILD)/placed.def
	$(call stamp,$(PART_BUILD)/placed.def scripts/check_floorplan.py $(PART_SETUP),)

$(PART_REPORTS)/floorplan_check.txt: $(PART_STAMPS)/check
	python3 scripts/check_floorplan.py flow/mts_part $(PART_BUILD)/placed.def $(CELL_LEFS) \
	    $(PART_MACRO_LEF) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	@cat $@

check-test: $(PART_BUILD)/placed.def
	bash scripts/test_check_floorplan.sh $<

$(PART_BUILD)/placed.png: $(PART_STAMPS)/check
	$(call picture,$(PART_BUILD)/placed.def,$@,$(PART_MACRO_LEF))

# Clock tree, with timing repair after it
$(PART_STAMPS)/cts: FORCE $(PART_RESULTS)/3_place.odb
	$(call stamp,$(PART_RESULTS)/3_place.odb $(PART_CTS_FLOW),$(DONT_USE_CELLS))

$(PART_RESULTS)/4_cts.odb: $(PART_STAMPS)/cts
	$(call orfs,mts_part,do-cts)

$(PART_REPORTS)/4_cts_timing.txt: $(PART_RESULTS)/4_cts.odb
	$(call report,mts_part,4_cts,$(PART_BUILD)/cts.def,$(PART_REPORTS)/cts.log)
	@cat $@

# Global route and its repair
# Detailed routing starts only from a global route without overflow whose timing is within
# the gate of flow/common/report_grt.tcl.
$(PART_STAMPS)/grt: FORCE $(PART_RESULTS)/4_cts.odb
	$(call stamp,$(PART_RESULTS)/4_cts.odb $(PART_SETUP) flow/mts_part/grt.tcl,$(DONT_USE_CELLS))

$(PART_RESULTS)/5_1_grt.odb: $(PART_STAMPS)/grt
	rm -f $(PART_BUILD)/reports/asap7/mts_part/base/congestion*.rpt
	$(call orfs,mts_part,do-5_1_grt)

$(PART_STAMPS)/grt_report: FORCE $(PART_RESULTS)/5_1_grt.odb
	$(call stamp,$(PART_RESULTS)/5_1_grt.odb $(PART_SETUP) flow/common/report_grt.tcl,)

$(PART_REPORTS)/5_1_grt_timing.txt: $(PART_STAMPS)/grt_report
	$(call part_run,flow/common/report_grt.tcl,5_1_grt_report,GRT_REPORTS=$(PART_REPORTS))
	@cat $@

# Detailed route
$(PART_STAMPS)/route: FORCE $(PART_REPORTS)/5_1_grt_timing.txt
	$(call stamp,$(PART_RESULTS)/5_1_grt.odb $(PART_SETUP),$(DONT_USE_CELLS))

$(PART_RESULTS)/5_2_route.odb: $(PART_STAMPS)/route
	$(call orfs,mts_part,do-5_2_route)

# ECO on the routed database
$(PART_STAMPS)/eco: FORCE $(PART_RESULTS)/5_2_route.odb
	$(call stamp,$(PART_RESULTS)/5_2_route.odb $(PART_SETUP) flow/common/eco.tcl,$(DONT_USE_CELLS))

$(PART_RESULTS)/5_4_eco.odb: $(PART_STAMPS)/eco
	$(call part_run,flow/common/eco.tcl,5_4_eco,ECO_REPORTS=$(PART_REPORTS))

# Fill, final database, GDS and the DEF for sign-off
$(PART_STAMPS)/final: FORCE $(PART_RESULTS)/5_4_eco.odb
	$(call stamp,$(PART_RESULTS)/5_4_eco.odb $(PART_SETUP) flow/common/fill.tcl flow/common/final.tcl,)

$(PART_FINAL)/mts_part.def: $(PART_STAMPS)/final
	$(call part_run,flow/common/fill.tcl,5_5_fill,)
	$(call orfs,mts_part,do-5_route.sdc do-finish do-gds)
	@mkdir -p $(@D)
	cp $(PART_RESULTS)/6_final.gds $(@D)/mts_part.gds
	$(call part_run,flow/common/final.tcl,6_final_def,FINAL_DEF=$@.new FINAL_REPORTS=$(PART_REPORTS))
	mv $@.new $@

$(PART_FINAL)/mts_part.gds: $(PART_FINAL)/mts_part.def

$(PART_REPORTS)/final_timing.txt: $(PART_FINAL)/mts_part.def
	@cat $@

# Abstract and timing views of the routed partition for the top, one corner a session
# The slow session also writes the abstract, so it runs last and the LEF stands for all three.
$(PART_STAMPS)/views: FORCE $(PART_FINAL)/mts_part.def
	$(call stamp,$(PART_RESULTS)/6_final.odb $(PART_SETUP) flow/common/views.tcl,)

$(PART_VIEWS)/mts_part.lef: $(PART_STAMPS)/views
	@rm -rf $(@D)
	@mkdir -p $(@D)
	for corner in typical fast slow; do \
	    $(call part_run,flow/common/views.tcl,views_$$corner, \
	        VIEW_CORNER=$$corner VIEW_STAGE=6_final VIEW_DIR=$(@D)); \
	done

# The routed partition in the sign-off's extraction: its parasitics, the timing views that
# the top's sign-off, flat timing and the hand-off read, and the final report in the
# sign-off's modes. The top's layout keeps the views above, written from the router's
# extraction, so that its released layouts rebuild as they were.
PART_SIGNOFF_VIEWS := $(PART_BUILD)/signoff_views

.PHONY: extract-part signoff-views-part signoff-timing-part
extract-part: $(PART_FINAL)/mts_part.spef
signoff-views-part: $(PART_SIGNOFF_VIEWS)/mts_part.lef
signoff-timing-part: $(PART_REPORTS)/signoff_timing.txt

$(PART_STAMPS)/extract: FORCE $(PART_FINAL)/mts_part.def
	$(call stamp,$(PART_FINAL)/mts_part.def flow/common/extract.tcl,$(OPENROAD))

$(PART_FINAL)/mts_part.spef: $(PART_STAMPS)/extract
	$(call extract,$(PART_FINAL)/mts_part.def,$(CELL_LEFS) $(PART_MACRO_LEF),$@,$(PART_BUILD)/extract.log)

# Each view's input pins take their hold checks from a second view written with the input
# ports' inner nets ideal (flow/common/view_hold.py).
$(PART_STAMPS)/signoff_views: FORCE $(PART_FINAL)/mts_part.spef
	$(call stamp,$(PART_RESULTS)/6_final.odb $(PART_FINAL)/mts_part.spef $(PART_SETUP) flow/common/views.tcl \
	    flow/common/view_hold.py,)

$(PART_SIGNOFF_VIEWS)/mts_part.lef: $(PART_STAMPS)/signoff_views
	@rm -rf $(@D)
	@mkdir -p $(@D)/whole $(@D)/hold
	python3 flow/common/view_hold.py spef $(PART_FINAL)/mts_part.spef $(@D)/hold/mts_part.spef
	for corner in typical fast slow; do \
	    $(call part_run,flow/common/views.tcl,signoff_views_$$corner, \
	        VIEW_CORNER=$$corner VIEW_STAGE=6_final VIEW_DIR=$(@D)/whole VIEW_SPEF=$(PART_FINAL)/mts_part.spef); \
	    $(call part_run,flow/common/views.tcl,signoff_views_hold_$$corner, \
	        VIEW_CORNER=$$corner VIEW_STAGE=6_final VIEW_DIR=$(@D)/hold VIEW_SPEF=$(@D)/hold/mts_part.spef); \
	    python3 flow/common/view_hold.py merge $(@D)/whole/mts_part_$$corner.lib $(@D)/hold/mts_part_$$corner.lib \
	        $(@D)/mts_part_$$corner.lib || exit 1; \
	done
	mv $(@D)/whole/mts_part.lef $(@D)/mts_part.lef

$(PART_STAMPS)/signoff_timing: FORCE $(PART_FINAL)/mts_part.spef
	$(call stamp,$(PART_FINAL)/mts_part.def $(PART_FINAL)/mts_part.spef constraints/mts_part.sdc \
	    constraints/mts_part_budgets.sdc flow/common/signoff_timing.tcl,$(OPENROAD))

$(PART_REPORTS)/signoff_timing.txt: $(PART_STAMPS)/signoff_timing $(SEQ_LIBS)
	$(call signoff_timing,$(PART_FINAL)/mts_part.def,$(CELL_LEFS) $(PART_MACRO_LEF), \
	    $(ASAP7_NLDM)/fakeram_256x128.lib,$(PART_FINAL)/mts_part.spef,constraints/mts_part.sdc,$(PART_REPORTS))

# troilite_mts
TOP_BUILD := $(BUILD)/troilite_mts
TOP_RESULTS := $(TOP_BUILD)/results/asap7/troilite_mts/base
TOP_LOGS := $(TOP_BUILD)/logs/asap7/troilite_mts/base
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_FINAL := $(TOP_BUILD)/final
TOP_SOURCES := $(RTL)
# The top is laid out against the partition's views from the sign-off's extraction, which its
# sign-off reads too.
TOP_PART_VIEWS := $(PART_SIGNOFF_VIEWS)
TOP_MACROS := $(TOP_PART_VIEWS)/mts_part.lef $(TOP_PART_VIEWS)/mts_part_slow.lib $(TOP_PART_VIEWS)/mts_part_fast.lib
TOP_MACRO_LEFS := $(ASAP7_LEF)/fakeram7_64x256.lef $(TOP_PART_VIEWS)/mts_part.lef
export TOP_BUILD

include tools/top.mk

# The stock flow for the top, with the settings of the tools' own: $(1) targets and settings
define top_orfs
	$(call orfs,troilite_mts,PART_VIEWS=$(TOP_PART_VIEWS) $(TOP_TOOL_SETTINGS) $(1))
endef

# Inputs of each stage beside the database before it
TOP_SETUP := flow/troilite_mts/config.mk flow/troilite_mts/outline.mk constraints/troilite_mts.sdc tools/flow.mk \
             tools/top.mk tools/top_parts.tcl tools/repair_hold.tcl $(TOP_MACROS)
TOP_FLOORPLAN_FLOW := $(TOP_SETUP) flow/troilite_mts/floorplan.tcl flow/troilite_mts/pdn.tcl flow/common/scan_swap.tcl
TOP_PLACE_FLOW := $(TOP_SETUP) flow/troilite_mts/pins.tcl flow/troilite_mts/place_syncs.tcl flow/common/scan_stitch.tcl
TOP_CTS_FLOW := $(TOP_SETUP) flow/troilite_mts/pre_cts.tcl flow/common/post_cts.tcl
TOP_REPORT_FLOW := $(TOP_SETUP) flow/troilite_mts/report_corners.tcl

ifeq ($(REVISION),base)
TOP_FLOORPLAN_SETTINGS :=
TOP_PIN_SETTINGS :=
TOP_FROZEN_INPUTS :=
else
TOP_FROZEN := $(BASE_BUILD)/troilite_mts/frozen
TOP_FLOORPLAN_SETTINGS := FLOORPLAN_DEF=$(TOP_FROZEN)/troilite_mts_floorplan.def DIE_AREA= CORE_AREA=
TOP_PIN_SETTINGS := PRE_IO_PLACEMENT_TCL=$(PROJECT_ROOT)/flow/common/frozen_pins.tcl \
                    FROZEN_PINS=$(TOP_FROZEN)/troilite_mts_pins.tcl
TOP_FROZEN_INPUTS := $(TOP_FROZEN)/troilite_mts_floorplan.def $(TOP_FROZEN)/troilite_mts_pins.tcl \
                     flow/common/frozen_pins.tcl
endif

# A step of the flow run as a script of its own: $(1) script, $(2) log name, $(3) settings
define top_run
	$(call top_orfs,run RUN_SCRIPT=$(PROJECT_ROOT)/$(1) RUN_LOG_NAME_STEM=$(2) $(3)) \
	    > /dev/null 2>&1 || { tail -30 $(TOP_LOGS)/$(2).log; exit 1; }
endef

# Timing at both corners and the clock against the partitions': $(1) stage, $(2) parasitics
define top_corners
	$(call top_run,flow/troilite_mts/report_corners.tcl,$(1)_corners, \
	    REPORT_STAGE=$(1) REPORT_PARASITICS=$(2) REPORT_DIR=$(TOP_REPORTS))
	@cat $(TOP_REPORTS)/$(1)_corners.txt
endef

.PHONY: synth-top floorplan-top place-top picture-top cts-top grt-top route-top eco-top final-top
synth-top: $(TOP_BUILD)/synth/troilite_mts.v
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_REPORTS)/placed_timing.txt $(TOP_REPORTS)/3_place_corners.txt
picture-top: $(TOP_BUILD)/placed.png $(TOP_BUILD)/final.png
cts-top: $(TOP_REPORTS)/4_cts_corners.txt
grt-top: $(TOP_REPORTS)/5_1_grt_timing.txt
route-top: $(TOP_RESULTS)/5_2_route.odb
eco-top: $(TOP_RESULTS)/5_4_eco.odb
final-top: $(TOP_REPORTS)/final_timing.txt

# The partition's views, routed GDS and sign-off are read as they stand: views-part and
# final-part make them, and no target here rebuilds the partition.

# Synthesis, with the partitions as black boxes
$(TOP_STAMPS)/synth: FORCE $(TOP_PART_VIEWS)/mts_part.lef
	$(call stamp,$(TOP_SOURCES) tools/synth.tcl constraints/troilite_mts.sdc $(TOP_PART_VIEWS)/mts_part_slow.lib,$(SYNTH_EXE) $(NUM_CORES))

$(TOP_BUILD)/synth/troilite_mts.v: $(TOP_STAMPS)/synth
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) BLACKBOXES=mts_part \
	    MACRO_LIBS="$(ASAP7_NLDM)/fakeram7_64x256.lib $(TOP_PART_VIEWS)/mts_part_slow.lib" \
	    $(SYNTH_CMD) troilite_mts $(@D) constraints/troilite_mts.sdc $(TOP_SOURCES) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(@D)/synth.log

# Floorplan, grid and scan swap
$(TOP_STAMPS)/floorplan: FORCE $(TOP_BUILD)/synth/troilite_mts.v
	$(call stamp,$(TOP_BUILD)/synth/troilite_mts.v $(TOP_FLOORPLAN_FLOW) $(TOP_FROZEN_INPUTS),$(DONT_USE_CELLS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth/troilite_mts.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/troilite_mts.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call top_orfs,$(TOP_FLOORPLAN_SETTINGS) do-1_synth do-floorplan)

# Placement, with the reset synchronizers fixed beside their pins, then a timing repair
# on the legal placement, which takes its place
$(TOP_STAMPS)/place: FORCE $(TOP_RESULTS)/2_floorplan.odb
	$(call stamp,$(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_FLOW) $(TOP_FROZEN_INPUTS),$(DONT_USE_CELLS))

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place
	$(call top_orfs,$(TOP_PIN_SETTINGS) do-place do-3_6_place_repair_timing)
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $@

$(TOP_STAMPS)/placed: FORCE $(TOP_RESULTS)/3_place.odb
	$(call stamp,$(TOP_RESULTS)/3_place.odb $(TOP_SETUP) flow/common/report_placed.tcl,$(DONT_USE_CELLS))

$(TOP_REPORTS)/placed_timing.txt: $(TOP_STAMPS)/placed
	$(call report,troilite_mts,3_place,$(TOP_BUILD)/placed.def,$(TOP_REPORTS)/placed.log)
	@cat $@

$(TOP_BUILD)/placed.def: $(TOP_REPORTS)/placed_timing.txt

$(TOP_STAMPS)/place_corners: FORCE $(TOP_RESULTS)/3_place.odb
	$(call stamp,$(TOP_RESULTS)/3_place.odb $(TOP_REPORT_FLOW),)

$(TOP_REPORTS)/3_place_corners.txt: $(TOP_STAMPS)/place_corners
	$(call top_corners,3_place,placement)

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def
	$(call picture,$<,$@,$(TOP_MACRO_LEFS))

# Clock tree, with timing repair after it
$(TOP_STAMPS)/cts: FORCE $(TOP_RESULTS)/3_place.odb
	$(call stamp,$(TOP_RESULTS)/3_place.odb $(TOP_CTS_FLOW),$(DONT_USE_CELLS))

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts
	$(call top_orfs,do-cts)

$(TOP_STAMPS)/cts_corners: FORCE $(TOP_RESULTS)/4_cts.odb
	$(call stamp,$(TOP_RESULTS)/4_cts.odb $(TOP_REPORT_FLOW),)

$(TOP_REPORTS)/4_cts_corners.txt: $(TOP_STAMPS)/cts_corners
	$(call top_corners,4_cts,placement)

# Global route and its repair
# Detailed routing starts only from a global route without overflow whose timing is within
# the gate of flow/common/report_grt.tcl.
$(TOP_STAMPS)/grt: FORCE $(TOP_RESULTS)/4_cts.odb
	$(call stamp,$(TOP_RESULTS)/4_cts.odb $(TOP_SETUP) flow/troilite_mts/grt.tcl,$(DONT_USE_CELLS))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt
	rm -f $(TOP_BUILD)/reports/asap7/troilite_mts/base/congestion*.rpt
	$(call top_orfs,do-5_1_grt)

$(TOP_STAMPS)/grt_report: FORCE $(TOP_RESULTS)/5_1_grt.odb
	$(call stamp,$(TOP_RESULTS)/5_1_grt.odb $(TOP_SETUP) flow/common/report_grt.tcl,)

$(TOP_REPORTS)/5_1_grt_timing.txt: $(TOP_STAMPS)/grt_report
	$(call top_run,flow/common/report_grt.tcl,5_1_grt_report,GRT_REPORTS=$(TOP_REPORTS))
	@cat $@

# Detailed route
$(TOP_STAMPS)/route: FORCE $(TOP_REPORTS)/5_1_grt_timing.txt
	$(call stamp,$(TOP_RESULTS)/5_1_grt.odb $(TOP_SETUP),$(DONT_USE_CELLS))

$(TOP_RESULTS)/5_2_route.odb: $(TOP_STAMPS)/route
	$(call top_orfs,do-5_2_route)

# ECO on the routed database
$(TOP_STAMPS)/eco: FORCE $(TOP_RESULTS)/5_2_route.odb
	$(call stamp,$(TOP_RESULTS)/5_2_route.odb $(TOP_SETUP) flow/common/eco.tcl,$(DONT_USE_CELLS))

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_STAMPS)/eco
	$(call top_run,flow/common/eco.tcl,5_4_eco,ECO_REPORTS=$(TOP_REPORTS))

# Fill, final database, GDS with the partitions' merged in, and the DEF for sign-off
$(TOP_STAMPS)/final: FORCE $(TOP_RESULTS)/5_4_eco.odb
	$(call stamp,$(TOP_RESULTS)/5_4_eco.odb $(PART_FINAL)/mts_part.gds $(TOP_SETUP) flow/common/fill.tcl \
	    flow/common/final.tcl flow/troilite_mts/final_rc.tcl,)

$(TOP_FINAL)/troilite_mts.def: $(TOP_STAMPS)/final
	$(call top_run,flow/common/fill.tcl,5_5_fill,)
	$(call top_orfs,do-5_route.sdc do-finish do-gds)
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.gds $(@D)/troilite_mts.gds
	$(call top_run,flow/common/final.tcl,6_final_def,FINAL_DEF=$@.new FINAL_REPORTS=$(TOP_REPORTS))
	mv $@.new $@

$(TOP_FINAL)/troilite_mts.gds: $(TOP_FINAL)/troilite_mts.def

$(TOP_STAMPS)/final_corners: FORCE $(TOP_FINAL)/troilite_mts.def
	$(call stamp,$(TOP_RESULTS)/6_final.odb $(TOP_REPORT_FLOW),)

$(TOP_REPORTS)/6_final_corners.txt: $(TOP_STAMPS)/final_corners
	$(call top_corners,6_final,extraction)

$(TOP_REPORTS)/final_timing.txt: $(TOP_FINAL)/troilite_mts.def $(TOP_REPORTS)/6_final_corners.txt
	@cat $@

$(TOP_BUILD)/final.png: $(TOP_FINAL)/troilite_mts.def
	$(call picture,$<,$@,$(TOP_MACRO_LEFS))

# The top's signed-off layout is the flow's own in both revisions. Checks, hand-off views and
# sign-off read it. Release 1.0's base RTL (eco/release-1.0) and release 1.1's ECO on its
# routed top (flow/troilite_mts/eco_release_1_1.tcl) are kept for the record and are not
# built; they run at commit 40b2d37.
TOP_SIGNED_SYNTH := $(TOP_BUILD)/synth/troilite_mts.v
TOP_SIGNED_RESULTS := $(TOP_RESULTS)
TOP_SIGNED_FINAL := $(TOP_FINAL)
top_signed_run = $(call top_run,$(1),$(2),$(3))

# The signed top in the sign-off's extraction, timed with the partition's views of the same
# extraction: parasitics and the final report in the sign-off's modes
TOP_SIGNED_REPORTS := $(TOP_REPORTS)
TOP_SIGNED_BUILD := $(TOP_BUILD)

.PHONY: extract-top signoff-timing-top
extract-top: $(TOP_SIGNED_FINAL)/troilite_mts.spef
signoff-timing-top: $(TOP_SIGNED_REPORTS)/signoff_timing.txt

$(TOP_STAMPS)/extract: FORCE $(TOP_SIGNED_FINAL)/troilite_mts.def
	$(call stamp,$(TOP_SIGNED_FINAL)/troilite_mts.def $(TOP_PART_VIEWS)/mts_part.lef flow/common/extract.tcl,$(OPENROAD))

$(TOP_SIGNED_FINAL)/troilite_mts.spef: $(TOP_STAMPS)/extract
	$(call extract,$(TOP_SIGNED_FINAL)/troilite_mts.def,$(CELL_LEFS) $(TOP_MACRO_LEFS),$@,$(TOP_SIGNED_BUILD)/extract.log)

$(TOP_STAMPS)/signoff_timing: FORCE $(TOP_SIGNED_FINAL)/troilite_mts.spef $(PART_SIGNOFF_VIEWS)/mts_part.lef
	$(call stamp,$(TOP_SIGNED_FINAL)/troilite_mts.def $(TOP_SIGNED_FINAL)/troilite_mts.spef constraints/troilite_mts.sdc \
	    $(PART_SIGNOFF_VIEWS)/mts_part_slow.lib $(PART_SIGNOFF_VIEWS)/mts_part_fast.lib flow/common/signoff_timing.tcl,$(OPENROAD))

$(TOP_SIGNED_REPORTS)/signoff_timing.txt: $(TOP_STAMPS)/signoff_timing $(SEQ_LIBS)
	$(call signoff_timing,$(TOP_SIGNED_FINAL)/troilite_mts.def,$(CELL_LEFS) $(TOP_MACRO_LEFS), \
	    $(ASAP7_NLDM)/fakeram7_64x256.lib $(PART_SIGNOFF_VIEWS)/mts_part_%CORNER%.lib, \
	    $(TOP_SIGNED_FINAL)/troilite_mts.spef,constraints/troilite_mts.sdc,$(TOP_SIGNED_REPORTS))

# The base's floorplan, which the final revision keeps: outline, rows, pins, macros, taps and
# grid, read from the database after pin placement
ifeq ($(REVISION),base)
.PHONY: frozen-base
frozen-base: $(PART_BUILD)/frozen/mts_part_frozen.def $(TOP_BUILD)/frozen/troilite_mts_frozen.def

$(PART_STAMPS)/frozen: FORCE $(PART_RESULTS)/3_3_place_gp.odb
	$(call stamp,$(PART_RESULTS)/2_1_floorplan.odb $(PART_RESULTS)/3_2_place_iop.odb flow/common/frozen_export.tcl,)

$(PART_BUILD)/frozen/mts_part_frozen.def: $(PART_STAMPS)/frozen
	$(call part_run,flow/common/frozen_export.tcl,frozen_export,FROZEN_DIR=$(@D) FROZEN_PART=frozen)
	$(call part_run,flow/common/frozen_export.tcl,floorplan_export,FROZEN_DIR=$(@D) FROZEN_PART=floorplan)

$(TOP_STAMPS)/frozen: FORCE $(TOP_RESULTS)/3_place.odb
	$(call stamp,$(TOP_RESULTS)/2_1_floorplan.odb $(TOP_RESULTS)/3_2_place_iop.odb flow/common/frozen_export.tcl,)

$(TOP_BUILD)/frozen/troilite_mts_frozen.def: $(TOP_STAMPS)/frozen
	$(call top_run,flow/common/frozen_export.tcl,frozen_export,FROZEN_DIR=$(@D) FROZEN_PART=frozen)
	$(call top_run,flow/common/frozen_export.tcl,floorplan_export,FROZEN_DIR=$(@D) FROZEN_PART=floorplan)

# The final revision's sources: a copy with eco/final's patches applied
FINAL_SRC := $(BUILD)/final/src
$(BUILD)/final/stamps/src: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/* sim/models/*.sv)) $(wildcard eco/final/*.patch),)

$(FINAL_SRC)/patched: $(BUILD)/final/stamps/src
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb sim $(@D)/
	cd $(@D) && patch -p1 -s --no-backup-if-mismatch < $(PROJECT_ROOT)/eco/final/rtl.patch
	cd $(@D) && patch -p1 -s --no-backup-if-mismatch < $(PROJECT_ROOT)/eco/final/tb.patch
	touch $@

# make final/TARGET runs TARGET for the final revision.
final/%: frozen-base $(FINAL_SRC)/patched
	$(MAKE) --no-print-directory REVISION=final $*
endif

# Area record: synthesis with each unit kept in place, by unit, and the placed and routed
# partition and the routed top by what put each cell there. Figures only, no verdict.
PART_UNITS := mts_part_ingress mts_part_history mts_part_correlator mts_part_scale \
              mts_part_accumulator mts_part_sequencing mts_icg \
              $(if $(wildcard $(SRC)rtl/mts_part_correction.sv),mts_part_correction)
TOP_UNITS := mts_top_apb mts_top_cfg_xing mts_top_cfg_write mts_top_collect mts_top_link \
             mts_top_reset mts_top_retime mts_top_round mts_top_seq mts_top_status_xing \
             mts_icg mts_sync mts_reset_sync
AREA_LEFS := $(CELL_LEFS) $(PART_MACRO_LEF)

.PHONY: area-part area-top
area-part: $(PART_BUILD)/placed.def $(PART_FINAL)/mts_part.def
	@rm -rf $(PART_BUILD)/area
	@mkdir -p $(PART_BUILD)/area
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) MACRO_LIBS=$(ASAP7_NLDM)/fakeram_256x128.lib \
	    KEEP_MODULES='$(PART_UNITS)' $(SYNTH_CMD) mts_part $(PART_BUILD)/area/synth \
	    constraints/mts_part.sdc $(PART_SOURCES) > $(PART_BUILD)/area/synth.log 2>&1
	python3 tools/area_by_unit.py $(PART_BUILD)/area/synth.log > $(PART_BUILD)/area/units.txt
	python3 scripts/area_by_cause.py $(PART_BUILD)/synth/mts_part.v $(PART_BUILD)/placed.def \
	    $(AREA_LEFS) > $(PART_BUILD)/area/placed.txt
	python3 scripts/area_by_cause.py $(PART_BUILD)/synth/mts_part.v $(PART_FINAL)/mts_part.def \
	    $(AREA_LEFS) > $(PART_BUILD)/area/routed.txt
	@cd $(PART_BUILD)/area && for f in units placed routed; do echo "== mts_part $$f"; cat $$f.txt; done

area-top: $(TOP_SIGNED_FINAL)/troilite_mts.def
	@rm -rf $(TOP_BUILD)/area
	@mkdir -p $(TOP_BUILD)/area
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) BLACKBOXES=mts_part KEEP_MODULES='$(TOP_UNITS)' \
	    MACRO_LIBS="$(ASAP7_NLDM)/fakeram7_64x256.lib $(TOP_PART_VIEWS)/mts_part_slow.lib" \
	    $(SYNTH_CMD) troilite_mts $(TOP_BUILD)/area/synth constraints/troilite_mts.sdc $(RTL) \
	    > $(TOP_BUILD)/area/synth.log 2>&1
	python3 tools/area_by_unit.py $(TOP_BUILD)/area/synth.log > $(TOP_BUILD)/area/units.txt
	python3 scripts/area_by_cause.py $(TOP_SIGNED_SYNTH) $(TOP_SIGNED_FINAL)/troilite_mts.def \
	    $(CELL_LEFS) $(TOP_MACRO_LEFS) > $(TOP_BUILD)/area/routed.txt
	@cd $(TOP_BUILD)/area && for f in units routed; do echo "== troilite_mts $$f"; cat $$f.txt; done

# Own checks, hand-off views and CI
-include checks.mk
include handoff.mk
include ci.mk

# Whole sign-off from the sources: both revisions, each level to GDS, the sign-off command on
# each, the own checks and their tests, and the hand-off views. Every step runs; any failure
# fails.
SIGNOFF_JOBS := 8
.PHONY: signoff signoff-revision signoff-part signoff-top
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-revision || status=1; \
	$(MAKE) --no-print-directory checks-test || status=1; \
	$(MAKE) --no-print-directory final/signoff-revision || status=1; \
	$(MAKE) --no-print-directory final/check-frozen || status=1; \
	exit $$status

signoff-revision:
	status=0; \
	$(MAKE) --no-print-directory signoff-part || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory signoff-timing-part signoff-timing-top || status=1; \
	$(MAKE) --no-print-directory checks-part checks-top || status=1; \
	$(MAKE) --no-print-directory flat-record flat-pins || status=1; \
	$(MAKE) --no-print-directory check-view-flat || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

signoff-part: final-part views-part
	signoff run signoff/mts_part$(SIGNOFF_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top: $(TOP_SIGNED_FINAL)/troilite_mts.def $(TOP_SIGNED_SYNTH) $(PART_SIGNOFF_VIEWS)/mts_part.lef
	signoff run signoff/troilite_mts$(SIGNOFF_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
