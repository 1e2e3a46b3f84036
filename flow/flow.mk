# Layout flow: script stamps, partition views and floorplan checks

# Script stamps
# A stage also reruns when the shared procedures, the level's settings or a
# script that the stage sources change, not only its own stage script.
flow_scripts = flow/lib.tcl flow/scan.tcl flow/$(1)/setup.tcl
sourced.floorplan = flow/$(1)/pdn.tcl $(wildcard flow/$(1)/pins.txt)
partition_stage = $(if $(filter bank overflow,$(1)),flow/partition/$(2).tcl)
sourced.place = $(call partition_stage,$(1),place)
sourced.clock = $(call partition_stage,$(1),clock)
sourced.route = $(call partition_stage,$(1),route)
sourced.final = $(call partition_stage,$(1),final)
view_files.bank := $(BUILD)/bank/views/l2p_bank.lef $(BUILD)/bank/views/l2p_bank_slow.lib
view_files.overflow := $(BUILD)/overflow/views/l2p_overflow.lef $(BUILD)/overflow/views/l2p_overflow_slow.lib
block_views.top := $(view_files.bank) $(view_files.overflow) $(BUILD)/bank/views/l2p_bank_fast.lib \
  $(BUILD)/overflow/views/l2p_overflow_fast.lib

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

# A level with a final stage gives its views from the routed database and its
# extracted parasitics, any other from its placement.
view_source = $(if $(wildcard flow/$(1)/final.tcl),$(BUILD)/$(1)/final/final.odb,$(BUILD)/$(1)/place/place.odb)
view_parasitics = $(if $(wildcard flow/$(1)/final.tcl),$(BUILD)/$(1)/final/final.spef)

define partition_views
$(BUILD)/$(1)/views/inputs.stamp: always $(call view_source,$(1))
	$$(call stamp,$(call flow_scripts,$(1)) flow/views.tcl $(call view_source,$(1)) $(call view_parasitics,$(1)) constraints/$(module.$(1)).func.sdc,'$(THREADS)')

$(view_files.$(1)) $(BUILD)/$(1)/views/$(module.$(1))_typical.lib $(BUILD)/$(1)/views/$(module.$(1))_fast.lib &: $(BUILD)/$(1)/views/inputs.stamp
	rm -f $(BUILD)/$(1)/views/views.log
	$(foreach corner,$(view_corners),LEVEL='$(1)' DESIGN='$(module.$(1))' STAGE_INPUT='$(call view_source,$(1))' \
	  VIEW_SPEF='$(call view_parasitics,$(1))' SDC_FILES='constraints/$(module.$(1)).func.sdc' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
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

# Corners of the stages behind the placement
# Setup is repaired at the slow corner and hold at the slow and fast ones.
# The SRAM's one view serves both. These stages also rerun when the router's
# hook file changes.
export FAST_LIB_FILES := $(call corner_libs,FF) $(MACRO_LIBS)
CORNER_STAGES := clock route final

define corner_stamp
$(BUILD)/$(1)/$(2)/corners.stamp: always
	$$(call stamp,$(FAST_LIB_FILES) $(PNR_HOOKS),'$(FAST_LIB_FILES)')

$(BUILD)/$(1)/$(2)/$(2).odb: $(BUILD)/$(1)/$(2)/corners.stamp
endef
$(foreach level,$(LEVELS),$(foreach stage,$(CORNER_STAGES),$(eval $(call corner_stamp,$(level),$(stage)))))

# The final stage also writes the extracted parasitics for the views.
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/final/final.spef: $(BUILD)/$(level)/final/final.odb ;))

# GDS
# KLayout streams the final DEF with the kit's cell layouts. The SRAM has no
# layout in the kit, so it keeps the view that its LEF gives.
STREAM_CELL_GDS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

define stream_gds
$(BUILD)/$(1)/final/final.gds: $(BUILD)/$(1)/final/final.odb flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$(BUILD)/$(1)/final/final.def -rd gds_file=$$@ \
	  -rd top=$(module.$(1)) -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files='$(STREAM_LEFS) $(MACRO_LEFS)' -rd cell_gds='$(STREAM_CELL_GDS)' \
	  > $(BUILD)/$(1)/final/gds.log 2>&1 || { tail -30 $(BUILD)/$(1)/final/gds.log; exit 1; }

.PHONY: gds-$(1)
gds-$(1): $(BUILD)/$(1)/final/final.gds
signoff-$(1): $(BUILD)/$(1)/final/final.gds
endef
$(foreach level,bank overflow,$(eval $(call stream_gds,$(level))))

# Top GDS
# The partitions' own GDS stand in for their abstracts, so the top's GDS
# holds every level.
PARTITION_GDS := $(BUILD)/bank/final/final.gds $(BUILD)/overflow/final/final.gds

$(BUILD)/top/final/final.gds: $(BUILD)/top/final/final.odb $(PARTITION_GDS) flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$(BUILD)/top/final/final.def -rd gds_file=$@ \
	  -rd top=$(module.top) -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files='$(STREAM_LEFS) $(MACRO_LEFS) $(word 1,$(view_files.bank)) $(word 1,$(view_files.overflow))' -rd cell_gds='$(STREAM_CELL_GDS) $(PARTITION_GDS)' \
	  > $(BUILD)/top/final/gds.log 2>&1 || { tail -30 $(BUILD)/top/final/gds.log; exit 1; }

.PHONY: gds-top
gds-top: $(BUILD)/top/final/final.gds
signoff-top: $(BUILD)/top/final/final.gds

# Pictures
# The documents show each level's final layout, drawn from its DEF. The PNG
# files are generated and committed with this rule as their generator.
picture_lefs.top := $(BUILD)/bank/views/l2p_bank.lef $(BUILD)/overflow/views/l2p_overflow.lef
picture_width.top := 1800
picture_width.bank := 900
picture_width.overflow := 600

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),doc/images/$(module.$(level)).png)

$(foreach level,$(LEVELS),$(eval doc/images/$(module.$(level)).png: $(BUILD)/$(level)/final/final.odb ; \
  klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD)/$(level)/final/final.def -rd png=$$@ \
    -rd lefs="$(picture_lefs.$(level))" -rd width=$(picture_width.$(level))))
