# Hand-off views of each routed level: make handoff
#   build/handoff/LEVEL/ holds LEVEL.gds, LEVEL.def, LEVEL.lef, LEVEL_{slow,typical,fast}.lib,
#   LEVEL.v, LEVEL.spef and LEVEL_{func,shift}_{slow,typical,fast}.sdc, with a list of their
#   checksums. Views and parasitics are those of the sign-off's extraction.

HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
TOP_VIEWS := $(TOP_BUILD)/views

.PHONY: handoff handoff-part handoff-top views-top
handoff: handoff-part handoff-top
handoff-part: $(HANDOFF)/mts_part/SHA256SUMS
handoff-top: $(HANDOFF)/troilite_mts/SHA256SUMS
views-top: $(TOP_VIEWS)/troilite_mts.lef

# The top's own abstract and timing views, one corner a session as for the partition, on the
# sign-off's extraction and the partition's views of the same
$(TOP_STAMPS)/views: FORCE $(TOP_SIGNED_FINAL)/troilite_mts.spef $(PART_SIGNOFF_VIEWS)/mts_part.lef
	$(call stamp,$(TOP_SIGNED_RESULTS)/6_final.odb $(TOP_SIGNED_FINAL)/troilite_mts.spef $(TOP_SETUP) \
	    $(addprefix $(PART_SIGNOFF_VIEWS)/mts_part_,slow.lib fast.lib typical.lib) flow/common/views.tcl,)

$(TOP_VIEWS)/troilite_mts.lef: $(TOP_STAMPS)/views
	@rm -rf $(@D)
	@mkdir -p $(@D)
	for corner in typical fast slow; do \
	    $(call top_signed_run,flow/common/views.tcl,views_$$corner, \
	        VIEW_CORNER=$$corner VIEW_STAGE=6_final VIEW_DIR=$(@D) \
	        VIEW_SPEF=$(TOP_SIGNED_FINAL)/troilite_mts.spef PART_VIEWS=$(PART_SIGNOFF_VIEWS) \
	        VIEW_TYPICAL_LIBS=$(PART_SIGNOFF_VIEWS)/mts_part_typical.lib); \
	done

# One folder a level: $(1) level, $(2) views folder, $(3) step runner, $(4) final folder,
# $(5) results folder
define handoff_level
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp $(4)/$(1).gds $(4)/$(1).def $(@D)/
	cp $(2)/$(1).lef $(2)/$(1)_slow.lib $(2)/$(1)_typical.lib $(2)/$(1)_fast.lib $(@D)/
	cp $(5)/6_final.v $(@D)/$(1).v
	cp $(4)/$(1).spef $(@D)/$(1).spef
	for mode in $(HANDOFF_MODES); do for role in slow typical fast; do \
	    $(call $(3),flow/common/write_sdc.tcl,handoff_sdc_$${mode}_$$role, \
	        SDC_MODE=$$mode SDC_ROLE=$$role SDC_OUT=$(@D)/$(1)_$${mode}_$$role.sdc) || exit 1; \
	done; done
	cd $(@D) && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	@cat $@
endef

$(HANDOFF)/mts_part/SHA256SUMS: $(PART_FINAL)/mts_part.spef $(PART_SIGNOFF_VIEWS)/mts_part.lef \
                                 flow/common/write_sdc.tcl constraints/mts_part.sdc constraints/mts_part_budgets.sdc
	$(call handoff_level,mts_part,$(PART_SIGNOFF_VIEWS),part_run,$(PART_FINAL),$(PART_RESULTS))

$(HANDOFF)/troilite_mts/SHA256SUMS: $(TOP_SIGNED_FINAL)/troilite_mts.spef $(TOP_VIEWS)/troilite_mts.lef \
                                     flow/common/write_sdc.tcl constraints/troilite_mts.sdc
	$(call handoff_level,troilite_mts,$(TOP_VIEWS),top_signed_run,$(TOP_SIGNED_FINAL),$(TOP_SIGNED_RESULTS))
