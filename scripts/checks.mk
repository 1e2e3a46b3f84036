# Own checks of the targets that sign-off does not measure

CHECKS := $(BUILD)/checks

# Stage whose files the checks read: place until the routed stages land,
# then final. The stage's files are read, never rebuilt, by these checks, so
# a missing file fails the check.
CHECK_STAGE ?= place
stage_file = $(BUILD)/$(1)/$(CHECK_STAGE)/$(CHECK_STAGE).$(2)

# The second stepping's checks (CHECK_STAGE=eco) read the ECO databases, the
# ECO's constraints, views and sign-off reports.
eco_stage = $(filter eco,$(CHECK_STAGE))
sdc_tag = $(if $(eco_stage),.eco)
signoff_name = $(module.$(1))$(if $(eco_stage),_eco)
partitions.top := bank overflow
chains.bank := 8
chains.overflow := 8
chains.top := 9
level_netlists = $(call stage_file,$(1),v) $(foreach level,$(partitions.$(1)),$(call stage_file,$(level),v))

.PHONY: checks check-targets check-flat-timing check-scan check-reset check-selftest
checks: check-targets check-flat-timing check-scan check-reset

# Targets per level
# The base database holds hold cells under 6% of cell area and the ECO
# database under 8%. Utilization is judged against its target since the
# outline was derived at RTL freeze; OUTLINE_DERIVED=no only prints it.
CHECK_DATABASE ?= $(if $(eco_stage),eco,base)
OUTLINE_DERIVED ?= yes
CELL_LEFS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(MACRO_LEFS)
view_folder = $(BUILD)/$(1)/$(if $(eco_stage),eco_views,views)
lefs.top = $(call view_folder,bank)/l2p_bank.lef $(call view_folder,overflow)/l2p_overflow.lef
target_arguments = --level $(1) --def $(call stage_file,$(1),def) $(foreach lef,$(CELL_LEFS) $(lefs.$(1)),--lef $(lef)) \
  --signoff-report $(BUILD)/signoff/$(call signoff_name,$(1))/report.json --database $(CHECK_DATABASE) \
  $(if $(filter yes,$(OUTLINE_DERIVED)),--outline-derived)

check-targets:
	@failed=0; $(foreach level,$(LEVELS),python3 scripts/check_targets.py $(call target_arguments,$(level)) || failed=1;) \
	  exit $$failed

# Flat timing
# Each corner and mode is timed in a session of its own. Placed levels get
# parasitics estimated from their placement, with ideal clocks. Routed levels
# read the SPEF that their stage extracted, the same at both corners, since
# the kit has one set of extraction rules.
flat_libs.slow := $(call corner_libs,SS) $(MACRO_LIBS)
flat_libs.fast := $(call corner_libs,FF) $(MACRO_LIBS)
FLAT_CORNERS := slow fast
FLAT_MODES := func scan_shift
ifeq ($(CHECK_STAGE),place)
flat_spef = $(CHECKS)/flat/$(1).spef
else
flat_spef = $(BUILD)/$(1)/$(CHECK_STAGE)/$(CHECK_STAGE).spef
endif

define estimated_parasitics
$(CHECKS)/flat/$(1).inputs.stamp: always
	$$(call stamp,$(BUILD)/$(1)/place/place.odb scripts/placed_parasitics.tcl,'$(SLOW_LIBS)')

$(CHECKS)/flat/$(1).spef: $(CHECKS)/flat/$(1).inputs.stamp
	STAGE_INPUT='$(BUILD)/$(1)/place/place.odb' SPEF_FILE='$$@' \
	  LIB_FILES='$(SLOW_LIBS) $(MACRO_LIBS) $(if $(filter top,$(1)),$(BUILD)/bank/views/l2p_bank_slow.lib $(BUILD)/overflow/views/l2p_overflow_slow.lib)' \
	  $(PNR) scripts/placed_parasitics.tcl > $(CHECKS)/flat/$(1).spef.log 2>&1 || { tail -20 $(CHECKS)/flat/$(1).spef.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call estimated_parasitics,$(level))))

# Flat timing takes each port budget's reference register from the top's
# sign-off run of the same stepping, mode and corner.
signoff_corner.slow := SS
signoff_corner.fast := FF
port_reference_sdc = $(BUILD)/signoff/$(call signoff_name,top)/timing/$(2)/$(signoff_corner.$(1))/effective.sdc
flat_environment = PORT_REFERENCE_SDC='$(call port_reference_sdc,$(1),$(2))' CORNER='$(1)' MODE='$(2)' LIB_FILES='$(flat_libs.$(1))' FLAT_TOP='$(module.top)' \
  NETLISTS='$(call level_netlists,top)' TOP_SPEF='$(call flat_spef,top,$(1))' \
  PARTITION_SPEFS='$(module.bank) $(call flat_spef,bank,$(1)) $(module.overflow) $(call flat_spef,overflow,$(1))' \
  SDC_FILES='constraints/$(module.top)$(sdc_tag).$(2).sdc' CLOCK_TREE='$(if $(filter place,$(CHECK_STAGE)),0,1)'
flat_log = $(CHECKS)/flat/$(1).$(2).log

check-flat-timing: $(if $(filter place,$(CHECK_STAGE)),$(foreach level,$(LEVELS),$(CHECKS)/flat/$(level).spef))
	@mkdir -p $(CHECKS)/flat
	@echo "flat timing of the $(CHECK_STAGE) netlists, $(if $(filter place,$(CHECK_STAGE)),parasitics estimated from placement and ideal clocks,extracted parasitics and propagated clocks)"
	@failed=0; $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES), \
	  $(call flat_environment,$(corner),$(mode)) $(PNR) scripts/flat_timing.tcl > $(call flat_log,$(corner),$(mode)) 2>&1 \
	    || failed=1; grep -E '^(flat|FLAT|drivers without)' $(call flat_log,$(corner),$(mode)) || true;)) \
	  exit $$failed

# Cell models
# Gate-level runs take the cells' function from the slow Liberty, the clock
# gate and SRAM from tb/models, and empty modules for the physical cells.
$(CHECKS)/models/cells.v: $(SLOW_LIBS)
	@mkdir -p $(@D)
	yosys -q -l $(CHECKS)/models/yosys.log -p '$(foreach library,$(SLOW_LIBS),read_liberty -ignore_miss_func -ignore_miss_dir $(library);) write_verilog -noattr $@.new'
	mv $@.new $@

$(CHECKS)/models/physical.v: $(CELL_LEFS)
	@mkdir -p $(@D)
	cat $(CELL_LEFS) | awk '/^MACRO (TAPCELL|FILLER|DECAP)/ { print "module " $$2 " ();\nendmodule" }' > $@

CELL_MODELS := $(CHECKS)/models/cells.v $(CHECKS)/models/physical.v tb/models/ICGx1_ASAP7_75t_R.sv tb/models/ICGx3_ASAP7_75t_R.sv \
  tb/models/fakeram_256x128.sv

# Scan shift
define scan_level
$(CHECKS)/scan/$(1)/inputs.stamp: always
	$$(call stamp,$(call level_netlists,$(1)) scripts/scan_chains.py tests/scan/scan_tb.sv,'$(CHECK_STAGE)')

$(CHECKS)/scan/$(1)/files.f: $(CHECKS)/scan/$(1)/inputs.stamp $(CELL_MODELS)
	python3 scripts/scan_chains.py --top $(module.$(1)) --chains $(chains.$(1)) --include $(CHECKS)/scan/$(1)/chains.svh \
	  $(if $(filter top,$(1)),--fabric-clock) $(call level_netlists,$(1)) | tee $(CHECKS)/scan/$(1)/chains.txt
	printf '%s\n' +incdir+$(CHECKS)/scan/$(1) $(CELL_MODELS) $(call level_netlists,$(1)) tests/scan/scan_tb.sv > $$@

$(CHECKS)/scan/$(1)/obj/bench: BENCH_TOP := scan_tb
$(CHECKS)/scan/$(1)/obj/bench: BENCH_FILES := $(CHECKS)/scan/$(1)/files.f
$(CHECKS)/scan/$(1)/obj/bench: $(CHECKS)/scan/$(1)/files.f
	rm -rf $(CHECKS)/scan/$(1)/obj
	$$(call SIM_BUILD,$(CHECKS)/scan/$(1)/obj) > $(CHECKS)/scan/$(1)/build.log 2>&1 \
	  || { tail -30 $(CHECKS)/scan/$(1)/build.log; exit 1; }

.PHONY: check-scan-$(1)
check-scan-$(1): $(CHECKS)/scan/$(1)/obj/bench
	@status=0; $(CHECKS)/scan/$(1)/obj/bench > $(CHECKS)/scan/$(1)/shift.log 2>&1 || status=$$$$?; \
	  grep -E '^chain|passed' $(CHECKS)/scan/$(1)/shift.log; \
	  test $$$$status -eq 0 && grep -qx 'SCAN PASS' $(CHECKS)/scan/$(1)/shift.log
endef
$(foreach level,$(LEVELS),$(eval $(call scan_level,$(level))))

check-scan: $(addprefix check-scan-,$(LEVELS))

# Reset
# The RTL top and its placed netlist start from unknown values in the
# four-state simulator.
$(CHECKS)/reset/rtl.f: always
	@mkdir -p $(@D)
	printf '%s\n' $(rtl.top) tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv tests/reset/reset_tb.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECKS)/reset/netlist.f: always $(CELL_MODELS)
	@mkdir -p $(@D)
	printf '%s\n' $(CELL_MODELS) $(call level_netlists,top) tests/reset/reset_tb.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define reset_run
.PHONY: check-reset-$(1)
check-reset-$(1): BENCH_TOP := reset_tb
check-reset-$(1): BENCH_FILES := $(CHECKS)/reset/$(1).f
check-reset-$(1): $(CHECKS)/reset/$(1).f
	@status=0; $$(call SIM4_RUN,$(CHECKS)/reset/$(1)_cache) > $(CHECKS)/reset/$(1).log 2>&1 || status=$$$$?; \
	  grep -E 'reset|unknown|passed|RESET' $(CHECKS)/reset/$(1).log; \
	  test $$$$status -eq 0 && grep -qx 'RESET PASS' $(CHECKS)/reset/$(1).log
endef
$(foreach run,rtl netlist,$(eval $(call reset_run,$(run))))

check-reset: check-reset-rtl check-reset-netlist

# Failing cases
# Each check is run on the inputs kept under tests/cases/CHECK and must fail
# there with the fault that the case names.
.PHONY: check-selftest-targets check-selftest-flat-timing check-selftest-scan check-selftest-reset
check-selftest: check-selftest-targets check-selftest-flat-timing check-selftest-scan check-selftest-reset

case_expect = $$(python3 scripts/design_field.py $$case expect)
case_verdict = if [ $$status -ne 0 ] && grep -qE "$(case_expect)" $$folder/run.log; then \
	  echo "$(1) case $$name: failed as expected ($$(grep -m1 -E "$(case_expect)" $$folder/run.log))"; \
	  else echo "$(1) case $$name: did not fail with /$(case_expect)/"; failed=1; fi

check-selftest-targets:
	python3 scripts/check_targets.py --cases tests/cases/check_targets --stage $(CHECK_STAGE) \
	  $(foreach lef,$(CELL_LEFS) $(lefs.top),--lef $(lef))

check-selftest-flat-timing: $(if $(filter place,$(CHECK_STAGE)),$(foreach level,$(LEVELS),$(CHECKS)/flat/$(level).spef))
	@mkdir -p $(CHECKS)/cases/flat_timing
	@failed=0; for case in tests/cases/flat_timing/*.env; do \
	  name=$$(basename $$case .env); folder=$(CHECKS)/cases/flat_timing/$$name; mkdir -p $$folder; status=0; \
	  $(call flat_environment,slow,func) BANK_SPEF='$(call flat_spef,bank,slow)' OVERFLOW_SPEF='$(call flat_spef,overflow,slow)' \
	    bash -c "set -a; . $$case; exec $(PNR) scripts/flat_timing.tcl" > $$folder/run.log 2>&1 || status=$$?; \
	  expect=$$(sed -n 's/^# expect //p' $$case); \
	  if [ $$status -ne 0 ] && grep -qE "$$expect" $$folder/run.log; then \
	    echo "flat timing case $$name: failed as expected ($$(grep -m1 -E "$$expect" $$folder/run.log))"; \
	  else echo "flat timing case $$name: did not fail with /$$expect/"; failed=1; fi; \
	done; exit $$failed

check-selftest-scan: BENCH_TOP := scan_tb
check-selftest-scan: BENCH_FILES = $$folder/files.f
check-selftest-scan: $(CELL_MODELS)
	@failed=0; for case in tests/cases/scan/*.json; do \
	  name=$$(basename $$case .json); folder=$(CHECKS)/cases/scan/$$name; rm -rf $$folder; mkdir -p $$folder; status=0; \
	  { python3 scripts/edit_copy.py $$case $(call stage_file,bank,v) $$folder/netlist.v \
	    && python3 scripts/scan_chains.py --top $(module.bank) --chains $(chains.bank) --include $$folder/chains.svh $$folder/netlist.v \
	    && printf '%s\n' +incdir+$$folder $(CELL_MODELS) $$folder/netlist.v tests/scan/scan_tb.sv > $$folder/files.f \
	    && $(call SIM_BUILD,$$folder/obj) && $$folder/obj/bench; } > $$folder/run.log 2>&1 || status=$$?; \
	  $(call case_verdict,scan); \
	done; exit $$failed

check-selftest-reset: BENCH_TOP := reset_tb
check-selftest-reset: BENCH_FILES = $$folder/rtl.f
check-selftest-reset: $(CHECKS)/reset/rtl.f
	@failed=0; for case in tests/cases/reset/*.json; do \
	  name=$$(basename $$case .json); folder=$(CHECKS)/cases/reset/$$name; rm -rf $$folder; mkdir -p $$folder; status=0; \
	  source=$$(python3 scripts/design_field.py $$case file); \
	  { python3 scripts/edit_copy.py $$case $$source $$folder/$$(basename $$source) \
	    && sed "s|^$$source\$$|$$folder/$$(basename $$source)|" $(CHECKS)/reset/rtl.f > $$folder/rtl.f \
	    && $(call SIM4_RUN,$$folder/cache); } > $$folder/run.log 2>&1 || status=$$?; \
	  $(call case_verdict,reset); \
	done; exit $$failed
