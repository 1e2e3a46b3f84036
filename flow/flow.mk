# Layout flow: script stamps, partition views and floorplan checks

# Script stamps
# A stage also reruns when the shared procedures, the level's settings or a
# script that the stage sources change, not only its own stage script.
flow_scripts = flow/lib.tcl flow/scan.tcl flow/$(1)/setup.tcl
sourced.floorplan = flow/$(1)/pdn.tcl
view_files.bank := $(BUILD)/bank/views/l2p_bank.lef $(BUILD)/bank/views/l2p_bank_slow.lib
view_files.overflow := $(BUILD)/overflow/views/l2p_overflow.lef $(BUILD)/overflow/views/l2p_overflow_slow.lib
block_views.top := $(view_files.bank) $(view_files.overflow)

define flow_stamp
$(BUILD)/$(1)/$(2)/scripts.stamp: always $(block_views.$(1))
	$$(call stamp,$(call flow_scripts,$(1)) $(call sourced.$(2),$(1)) $(block_views.$(1)),'$(THREADS)')

$(BUILD)/$(1)/$(2)/$(2).odb: $(BUILD)/$(1)/$(2)/scripts.stamp
endef
$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call flow_stamp,$(level),$(stage)))))

# Partition views
# Abstract and timing models of a placed partition, read by the top. Each
# model is written in a session of its own corner, from the constraints
# without the input drivers.
corner_libs = $(foreach vt,$(VT_LIST),$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
view_corners := slow:SS typical:TT fast:FF

define partition_views
$(BUILD)/$(1)/views/inputs.stamp: always $(BUILD)/$(1)/place/place.odb
	$$(call stamp,$(call flow_scripts,$(1)) flow/views.tcl $(BUILD)/$(1)/place/place.odb constraints/$(module.$(1)).func.sdc,'$(THREADS)')

$(view_files.$(1)) $(BUILD)/$(1)/views/$(module.$(1))_typical.lib $(BUILD)/$(1)/views/$(module.$(1))_fast.lib &: $(BUILD)/$(1)/views/inputs.stamp
	rm -f $(BUILD)/$(1)/views/views.log
	$(foreach corner,$(view_corners),LEVEL='$(1)' DESIGN='$(module.$(1))' STAGE_INPUT='$(BUILD)/$(1)/place/place.odb' \
	  SDC_FILES='constraints/$(module.$(1)).func.sdc' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  LIB_FILES='$(call corner_libs,$(word 2,$(subst :, ,$(corner)))) $(MACRO_LIBS)' RESULT_DIR='$(BUILD)/$(1)/views' \
	  VIEW_LEF='$(if $(filter slow:%,$(corner)),$(word 1,$(view_files.$(1))))' \
	  VIEW_LIB='$(BUILD)/$(1)/views/$(module.$(1))_$(word 1,$(subst :, ,$(corner))).lib' \
	  $(PNR) flow/views.tcl >> $(BUILD)/$(1)/views/views.log 2>&1 || { tail -30 $(BUILD)/$(1)/views/views.log; exit 1; };)

.PHONY: views-$(1)
views-$(1): $(view_files.$(1))
endef
$(foreach level,bank overflow,$(eval $(call partition_views,$(level))))

# Floorplan checks
.PHONY: check-floorplan $(addprefix check-floorplan-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval check-floorplan-$(level): $(BUILD)/$(level)/place/place.odb ; python3 scripts/check_floorplan.py --level $(level)))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))
