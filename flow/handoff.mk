# Hand-off views of both steppings

# Folders
# Each stepping's views go to a folder of their own. Logs, stamps and the
# constraints for the timing models stay in work/, out of the manifest.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_STEPPINGS := base eco
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func scan_shift
library_corner.slow := SS
library_corner.typical := TT
library_corner.fast := FF
# The layout stages' stamps hold THREADS, so another count on the command line
# would redo the whole base. The top's views take their count from here.
HANDOFF_THREADS ?= $(THREADS)

# Sources of each stepping
handoff_result.base = $(BUILD)/$(1)/final/final.$(2)
handoff_result.eco = $(BUILD)/$(1)/eco/eco.$(2)
handoff_views.base = $(BUILD)/$(1)/views
handoff_views.eco = $(BUILD)/$(1)/eco_views
handoff_sdc.base = constraints/$(1).$(2).sdc
handoff_sdc.eco = constraints/$(1).eco.$(2).sdc
handoff_text.base := first stepping
handoff_text.eco := second stepping, an ECO on the routed first stepping
handoff_from.base := build/LEVEL/final
handoff_from.eco := build/LEVEL/eco

# Copied files
# A level's files as name=source pairs, the name within the stepping's folder.
# The kit has one set of extraction rules, so every corner gets the same SPEF.
handoff_copies = gds/$(module.$(2)).gds=$(call handoff_result.$(1),$(2),gds) \
  netlist/$(module.$(2)).v=$(call handoff_result.$(1),$(2),v) \
  $(foreach corner,$(HANDOFF_CORNERS),spef/$(module.$(2))_$(corner).spef=$(call handoff_result.$(1),$(2),spef)) \
  $(if $(filter-out top,$(2)),$(call handoff_partition_copies,$(1),$(2)))
handoff_partition_copies = lef/$(module.$(2)).lef=$(call handoff_views.$(1),$(2))/$(module.$(2)).lef \
  $(foreach corner,$(HANDOFF_CORNERS),lib/$(module.$(2))_$(corner).lib=$(call handoff_views.$(1),$(2))/$(module.$(2))_$(corner).lib)
handoff_name = $(firstword $(subst =, ,$(1)))
handoff_source = $(lastword $(subst =, ,$(1)))
handoff_sources = $(sort $(foreach pair,$(1),$(call handoff_source,$(pair))))

define handoff_level
$(HANDOFF_WORK)/$(1)/$(2)/copies.stamp: always $(call handoff_sources,$(call handoff_copies,$(1),$(2)))
	$$(call stamp,$(call handoff_sources,$(call handoff_copies,$(1),$(2))),'$(call handoff_copies,$(1),$(2))')

$(foreach pair,$(call handoff_copies,$(1),$(2)),$(HANDOFF)/$(1)/$(call handoff_name,$(pair))) &: $(HANDOFF_WORK)/$(1)/$(2)/copies.stamp
	@mkdir -p $(addprefix $(HANDOFF)/$(1)/,gds netlist spef sdc lef lib)
	@$(foreach pair,$(call handoff_copies,$(1),$(2)),cp $(call handoff_source,$(pair)) $(HANDOFF)/$(1)/$(call handoff_name,$(pair));)
	@echo "handoff $(1): $(words $(call handoff_copies,$(1),$(2))) files of $(module.$(2)) copied"
endef
$(foreach stepping,$(HANDOFF_STEPPINGS),$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(stepping),$(level)))))

# Constraints
# Each mode's SDC with the project's files that it sources written in place,
# so that it stands alone, and each partition's input drivers beside it. They
# are rewritten on every run and replaced only when their text changes, since
# a stepping's SDC may source another.
handoff_sdc_pairs = $(foreach mode,$(HANDOFF_MODES),sdc/$(module.$(2)).$(mode).sdc=$(call handoff_sdc.$(1),$(module.$(2)),$(mode))) \
  $(if $(filter-out top,$(2)),sdc/$(module.$(2)).drive.sdc=$(drive.$(2)))

define handoff_constraints
$(HANDOFF)/$(1)/$(call handoff_name,$(3)): always scripts/handoff_sdc.py $(call handoff_source,$(3))
	@mkdir -p $$(@D)
	@python3 scripts/handoff_sdc.py $(call handoff_source,$(3)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach stepping,$(HANDOFF_STEPPINGS),$(foreach level,$(LEVELS),$(foreach pair,$(call handoff_sdc_pairs,$(stepping),$(level)),\
  $(eval $(call handoff_constraints,$(stepping),$(level),$(pair))))))

# Top views
# An abstract from the top's final database and a timing model per corner,
# each corner in a session of its own, from the func constraints without
# their driving cells. The partitions' models of the same corner, as
# handed off, stand in for the blocks.
handoff_top_lef = $(HANDOFF)/$(1)/lef/$(module.top).lef
handoff_top_lib = $(HANDOFF)/$(1)/lib/$(module.top)_$(2).lib
handoff_block_libs = $(foreach level,bank overflow,$(HANDOFF)/$(1)/lib/$(module.$(level))_$(2).lib)
handoff_view_inputs = $(call handoff_result.$(1),top,odb) $(call handoff_result.$(1),top,spef) \
  $(HANDOFF_WORK)/$(1)/$(module.top).views.sdc flow/handoff.tcl flow/lib.tcl flow/scan.tcl $(PNR_HOOKS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_block_libs,$(1),$(corner)))

define handoff_top_views
$(HANDOFF_WORK)/$(1)/$(module.top).views.sdc: always scripts/handoff_sdc.py $(call handoff_sdc.$(1),$(module.top),func)
	@mkdir -p $$(@D)
	@python3 scripts/handoff_sdc.py --drop-driving-cells $(call handoff_sdc.$(1),$(module.top),func) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF_WORK)/$(1)/top/views.stamp: always $(call handoff_view_inputs,$(1))
	$$(call stamp,$(call handoff_view_inputs,$(1)),$(foreach corner,$(HANDOFF_CORNERS),'$(call corner_libs,$(library_corner.$(corner))) $(MACRO_LIBS)'))

$(call handoff_top_lef,$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_lib,$(1),$(corner))) &: $(HANDOFF_WORK)/$(1)/top/views.stamp
	@mkdir -p $(HANDOFF)/$(1)/lef $(HANDOFF)/$(1)/lib
	rm -f $(HANDOFF_WORK)/$(1)/top/views.log
	$(foreach corner,$(HANDOFF_CORNERS),THREADS='$(HANDOFF_THREADS)' CORNER='$(corner)' LEVEL=top DESIGN='$(module.top)' \
	  STAGE_INPUT='$(call handoff_result.$(1),top,odb)' VIEW_SPEF='$(call handoff_result.$(1),top,spef)' \
	  SDC_FILES='$(HANDOFF_WORK)/$(1)/$(module.top).views.sdc' \
	  LIB_FILES='$(call corner_libs,$(library_corner.$(corner))) $(MACRO_LIBS)' BLOCK_LIBS='$(call handoff_block_libs,$(1),$(corner))' \
	  VIEW_LIB='$(call handoff_top_lib,$(1),$(corner))' VIEW_LEF='$(if $(filter slow,$(corner)),$(call handoff_top_lef,$(1)))' \
	  $(PNR) flow/handoff.tcl >> $(HANDOFF_WORK)/$(1)/top/views.log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(1)/top/views.log; exit 1; };)
	@grep -h '^corner\|^worst slack' $(HANDOFF_WORK)/$(1)/top/views.log
endef
$(foreach stepping,$(HANDOFF_STEPPINGS),$(eval $(call handoff_top_views,$(stepping))))

# Read-me
# The stepping's hold uncertainty and data transition are read from the top's
# func SDC as handed off, where the last setting of each is the one in force.
$(foreach stepping,$(HANDOFF_STEPPINGS),$(eval $(HANDOFF)/$(stepping)/README.txt: STEPPING := $(stepping)))
$(foreach stepping,$(HANDOFF_STEPPINGS),$(eval $(HANDOFF)/$(stepping)/README.txt: flow/handoff_readme.txt \
  $(HANDOFF)/$(stepping)/sdc/$(module.top).func.sdc))
$(foreach stepping,$(HANDOFF_STEPPINGS),$(HANDOFF)/$(stepping)/README.txt):
	@hold=$$(sed -n 's/^set_clock_uncertainty -hold \([0-9.]*\) .*/\1/p' $(word 2,$^) | tail -1); \
	transition=$$(sed -n 's/^set_max_transition \([0-9.]*\) \[current_design\].*/\1/p' $(word 2,$^) | tail -1); \
	if [ -z "$$hold" ] || [ -z "$$transition" ]; then \
	  echo "handoff: no hold uncertainty or data transition in $(word 2,$^)"; exit 1; fi; \
	sed -e 's|@STEPPING@|$(STEPPING)|g' -e 's|@DESCRIPTION@|$(handoff_text.$(STEPPING))|g' \
	  -e 's|@SOURCES@|$(handoff_from.$(STEPPING))|g' -e "s|@HOLD@|$$hold|g" -e "s|@TRANSITION@|$$transition|g" $< > $@

# Manifest
# Each level's abstract is held to the DEF of its database first.
handoff_generated = $(call handoff_top_lef,$(1))=$(call handoff_result.$(1),top,odb) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_lib,$(1),$(corner))=$(call handoff_result.$(1),top,odb))
handoff_pairs = $(foreach level,$(LEVELS),$(call handoff_copies,$(1),$(level)) $(call handoff_sdc_pairs,$(1),$(level))) \
  $(patsubst $(HANDOFF)/$(1)/%,%,$(call handoff_generated,$(1))) README.txt=flow/handoff_readme.txt

define handoff_manifest
$(HANDOFF)/$(1)/MANIFEST.txt: scripts/handoff_manifest.py scripts/handoff_check_lef.py $(HANDOFF)/$(1)/README.txt \
  $(foreach pair,$(call handoff_pairs,$(1)),$(HANDOFF)/$(1)/$(call handoff_name,$(pair))) \
  $(foreach level,$(LEVELS),$(call handoff_result.$(1),$(level),def))
	@$(foreach level,$(LEVELS),python3 scripts/handoff_check_lef.py --macro $(module.$(level)) \
	  --lef $(HANDOFF)/$(1)/lef/$(module.$(level)).lef --def $(call handoff_result.$(1),$(level),def);)
	@python3 scripts/handoff_manifest.py --folder $(HANDOFF)/$(1) --title 'l2p_engine hand-off, $(handoff_text.$(1))' \
	  $(call handoff_pairs,$(1))

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/MANIFEST.txt
endef
$(foreach stepping,$(HANDOFF_STEPPINGS),$(eval $(call handoff_manifest,$(stepping))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_STEPPINGS))
