# Second-stepping ECO on the routed base databases

# Settings
ECO_LEVELS := bank overflow top
eco_sdc = constraints/$(module.$(1)).eco.func.sdc $(drive.$(1))
eco_layout_sdc = $(call eco_sdc,$(1)) $(layout_scan.$(1))
eco_script.bank := flow/partition/eco.tcl
eco_script.overflow := flow/partition/eco.tcl
eco_script.top := flow/top/eco.tcl

# The ECO SDC reads the base SDC of its mode, so both are stamped.
eco_sdc_sources = constraints/$(module.$(1)).func.sdc $(call eco_layout_sdc,$(1))

# The top's ECO reads the views of the ECO'd partitions.
eco_view_dir = $(BUILD)/$(1)/eco_views
eco_view_files = $(call eco_view_dir,$(1))/$(module.$(1)).lef \
  $(foreach corner,slow typical fast,$(call eco_view_dir,$(1))/$(module.$(1))_$(corner).lib)
eco_block_views.top := $(call eco_view_files,bank) $(call eco_view_files,overflow)

# ECO stage
define eco_stage
$(BUILD)/$(1)/eco/inputs.stamp: always $(BUILD)/$(1)/final/final.odb $(BUILD)/$(1)/final/final.spef $(eco_block_views.$(1))
	$$(call stamp,$(call flow_scripts,$(1)) $(eco_script.$(1)) $(call eco_sdc_sources,$(1)) \
	  $(BUILD)/$(1)/final/final.odb $(BUILD)/$(1)/final/final.spef $(eco_block_views.$(1)) $(FAST_LIB_FILES) $(PNR_HOOKS),\
	  '$(THREADS)' '$(SLOW_LIBS) $(MACRO_LIBS)' '$(FAST_LIB_FILES)' '$(DONT_USE_CELLS)')

$(BUILD)/$(1)/eco/eco.odb: $(BUILD)/$(1)/eco/inputs.stamp
	LEVEL='$(1)' DESIGN='$(module.$(1))' STAGE='eco' STAGE_INPUT='$(BUILD)/$(1)/final/final.odb' \
	BASE_SPEF='$(BUILD)/$(1)/final/final.spef' SDC_FILES='$(call eco_layout_sdc,$(1))' \
	LIB_FILES='$(SLOW_LIBS) $(MACRO_LIBS)' MACRO_LEFS='$(MACRO_LEFS)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	RESULT_DIR='$(BUILD)/$(1)/eco' RESULT_DB='$$@' RESULT_DEF='$(BUILD)/$(1)/eco/eco.def' \
	RESULT_NETLIST='$(BUILD)/$(1)/eco/eco.v' RESULT_SPEF='$(BUILD)/$(1)/eco/eco.spef' \
	$(PNR) $(eco_script.$(1)) > $(BUILD)/$(1)/eco/eco.log 2>&1 || { tail -30 $(BUILD)/$(1)/eco/eco.log; exit 1; }
	@grep -E '^(corner|ECO cells|hold cells|pins over)' $(BUILD)/$(1)/eco/eco.log

$(BUILD)/$(1)/eco/eco.def $(BUILD)/$(1)/eco/eco.v $(BUILD)/$(1)/eco/eco.spef: $(BUILD)/$(1)/eco/eco.odb ;

.PHONY: eco-$(1)
eco-$(1): $(BUILD)/$(1)/eco/eco.odb

# Equivalence of the ECO netlist with the frozen RTL. The clock list is
# defined after this file is read, so it is expanded in the recipe.
.PHONY: equiv-eco-$(1)
equiv-eco-$(1): $(BUILD)/$(1)/eco/eco.v $(BUILD)/$(1)/synth/netlist.v
	$(EQUIV) --top $(module.$(1)) --netlist $(BUILD)/$(1)/eco/eco.v --stages $(BUILD)/$(1)/synth/stages \
	  --out $(BUILD)/$(1)/eco/equiv $$(foreach clock,$$(clocks.$(1)),--clock $$(clock)) \
	  $(foreach box,$(blackboxes.$(1)),--blackbox $(box)) $(foreach parameter,$(parameters.$(1)),--parameter $(parameter)) \
	  $(foreach library,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(library)) --threads $(THREADS) --rtl $(rtl.$(1))
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_stage,$(level))))

# Views of the ECO'd partitions
# As for the base, each corner's model is written in a session of its own,
# from the ECO's functional constraints without the input drivers.
define eco_views
$(call eco_view_dir,$(1))/inputs.stamp: always $(BUILD)/$(1)/eco/eco.odb
	$$(call stamp,$(call flow_scripts,$(1)) flow/views.tcl $(BUILD)/$(1)/eco/eco.odb $(BUILD)/$(1)/eco/eco.spef \
	  constraints/$(module.$(1)).func.sdc constraints/$(module.$(1)).eco.func.sdc,'$(THREADS)')

$(call eco_view_files,$(1)) &: $(call eco_view_dir,$(1))/inputs.stamp
	rm -f $(call eco_view_dir,$(1))/views.log
	$(foreach corner,$(view_corners),LEVEL='$(1)' DESIGN='$(module.$(1))' STAGE_INPUT='$(BUILD)/$(1)/eco/eco.odb' \
	  VIEW_SPEF='$(BUILD)/$(1)/eco/eco.spef' SDC_FILES='constraints/$(module.$(1)).eco.func.sdc' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  LIB_FILES='$(call corner_libs,$(word 2,$(subst :, ,$(corner)))) $(MACRO_LIBS)' RESULT_DIR='$(call eco_view_dir,$(1))' \
	  VIEW_LEF='$(if $(filter slow:%,$(corner)),$(call eco_view_dir,$(1))/$(module.$(1)).lef)' \
	  VIEW_LIB='$(call eco_view_dir,$(1))/$(module.$(1))_$(word 1,$(subst :, ,$(corner))).lib' \
	  $(PNR) flow/views.tcl >> $(call eco_view_dir,$(1))/views.log 2>&1 || { tail -30 $(call eco_view_dir,$(1))/views.log; exit 1; };)

.PHONY: eco-views-$(1)
eco-views-$(1): $(call eco_view_files,$(1))
endef
$(foreach level,bank overflow,$(eval $(call eco_views,$(level))))

# GDS
# The top's GDS takes the ECO'd partitions' own GDS for their abstracts.
eco_gds_lefs.top := $(call eco_view_dir,bank)/l2p_bank.lef $(call eco_view_dir,overflow)/l2p_overflow.lef
eco_gds_cells.top := $(BUILD)/bank/eco/eco.gds $(BUILD)/overflow/eco/eco.gds

define eco_gds
$(BUILD)/$(1)/eco/eco.gds: $(BUILD)/$(1)/eco/eco.odb $(eco_gds_cells.$(1)) $(eco_gds_lefs.$(1)) flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$(BUILD)/$(1)/eco/eco.def -rd gds_file=$$@ \
	  -rd top=$(module.$(1)) -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files='$(STREAM_LEFS) $(MACRO_LEFS) $(eco_gds_lefs.$(1))' -rd cell_gds='$(STREAM_CELL_GDS) $(eco_gds_cells.$(1))' \
	  > $(BUILD)/$(1)/eco/gds.log 2>&1 || { tail -30 $(BUILD)/$(1)/eco/gds.log; exit 1; }

.PHONY: eco-gds-$(1)
eco-gds-$(1): $(BUILD)/$(1)/eco/eco.gds
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_gds,$(level))))

.PHONY: eco
eco: $(addprefix eco-,$(ECO_LEVELS)) eco-views-bank eco-views-overflow $(addprefix eco-gds-,$(ECO_LEVELS)) \
  $(addprefix equiv-eco-,$(ECO_LEVELS))
