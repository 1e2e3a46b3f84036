# L2P map engine: synthesis, layout stages, checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include tools/tools.mk

PUB_DEPTH ?= $(shell sed -n "s/.*localparam int PUB_DEPTH = \([0-9]*\);.*/\1/p" rtl/l2p_pkg.sv)
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS

design_field = $(shell python3 scripts/design_field.py $(1) $(2))
SYNTH_ID := $(shell $(SYNTH_VERSION))

# Levels
LEVELS := bank overflow top
module.bank := l2p_bank
module.overflow := l2p_overflow
module.top := l2p_engine
parameters.bank :=
parameters.overflow :=
parameters.top :=
blackboxes.top := l2p_bank l2p_overflow
drive.bank := constraints/partition_drive.sdc
drive.overflow := constraints/partition_drive.sdc
rtl.top := $(call design_field,design.json,files)
rtl.bank := $(call design_field,designs/l2p_bank.json,files)
rtl.overflow := $(call design_field,designs/l2p_overflow.json,files)
sdc = constraints/$(module.$(1)).func.sdc $(drive.$(1))
# The overflow store keeps release 1.3's layout, whose stages read the older
# scan constraints that left scan_en's hold unrepaired. It meets the shift
# check on scan_en as it is, and moves to layout_scan_enable.sdc when it is
# next laid out.
layout_scan.bank := constraints/layout_scan_enable.sdc
layout_scan.overflow := constraints/layout_scan.sdc
layout_scan.top := constraints/layout_scan_enable.sdc
layout_sdc = $(call sdc,$(1)) $(layout_scan.$(1))

# Libraries
# Slow corner, three thresholds. The first one named also gives the flops, so
# the sequential cells of the others are barred.
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_LIST := LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
ss_libs = $(foreach group,AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz \
            OA_$(1)_SS_nldm_211120.lib.gz SIMPLE_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib, \
            $(LIB_DIR)/asap7sc7p5t_$(group))
SLOW_LIBS := $(foreach vt,$(VT_LIST),$(call ss_libs,$(vt)))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
other_vts := $(wordlist 2,$(words $(VT_LIST)),$(VT_LIST))
SEQUENTIAL := DFF* DHL* DLL*
# The platform bars the smallest cells and the scan flops and gates; DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* \
  $(foreach vt,$(other_vts),$(foreach cell,$(SEQUENTIAL),$(cell)_ASAP7_75t_$(call vt_tag,$(vt))))

# Content stamps
# A stamp holds the digests of a step's inputs and settings and is rewritten
# only when they change, so a step reruns on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
.PHONY: always
always:

# Synthesis
define synthesis
$(BUILD)/$(1)/synth/inputs.stamp: always
	$$(call stamp,$(rtl.$(1)) $(call sdc,$(1)) tools/synth.tcl tools/tools.mk,\
	  '$(parameters.$(1))' '$(SLOW_LIBS) $(MACRO_LIBS)' '$(DONT_USE_CELLS)' '$(SYNTH_ID)')

$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/synth/inputs.stamp
	rm -rf $(BUILD)/$(1)/synth/stages
	SYNTH_TOP='$(module.$(1))' SYNTH_OUT='$(BUILD)/$(1)/synth' \
	SYNTH_RTL='$(rtl.$(1))' SYNTH_SDC='$(call sdc,$(1))' \
	SYNTH_PARAMETERS='$(parameters.$(1))' SYNTH_BLACKBOXES='$(blackboxes.$(1))' \
	SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT.$(1))' \
	$(SYNTH_RUN) > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@cat $(BUILD)/$(1)/synth/vt.txt

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/netlist.v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis,$(level))))

.PHONY: synth
synth: $(addprefix synth-,$(or $(LEVEL),$(LEVELS)))

# Layout stages
# Each stage runs flow/LEVEL/STAGE.tcl in the router, reads the database of the
# stage before it (the netlist for the first) and saves its own database, DEF
# and netlist under build/LEVEL/STAGE. Further stages are added to the list.
LAYOUT_STAGES := floorplan place clock route final
previous.floorplan := synth
previous.place := floorplan
previous.clock := place
previous.route := clock
previous.final := route
stage_result = $(if $(filter synth,$(2)),$(BUILD)/$(1)/synth/netlist.v,$(BUILD)/$(1)/$(2)/$(2).odb)

define layout_stage
$(BUILD)/$(1)/$(2)/inputs.stamp: always $(call stage_result,$(1),$(previous.$(2)))
	$$(call stamp,flow/lib.tcl flow/$(1)/$(2).tcl $(call stage_result,$(1),$(previous.$(2))) \
	  $(call layout_sdc,$(1)) $(wildcard flow/$(1)/$(2).*),'$(parameters.$(1))' '$(SLOW_LIBS) $(MACRO_LIBS)')

$(BUILD)/$(1)/$(2)/$(2).odb: $(BUILD)/$(1)/$(2)/inputs.stamp
	LEVEL='$(1)' DESIGN='$(module.$(1))' STAGE='$(2)' \
	NETLIST='$(BUILD)/$(1)/synth/netlist.v' STAGE_INPUT='$(call stage_result,$(1),$(previous.$(2)))' \
	SDC_FILES='$(call layout_sdc,$(1))' LIB_FILES='$(SLOW_LIBS) $(MACRO_LIBS)' MACRO_LEFS='$(MACRO_LEFS)' \
	RESULT_DIR='$(BUILD)/$(1)/$(2)' RESULT_DB='$$@' RESULT_DEF='$(BUILD)/$(1)/$(2)/$(2).def' \
	RESULT_NETLIST='$(BUILD)/$(1)/$(2)/$(2).v' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(PNR) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(2)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(2)/$(2).log; exit 1; }

$(BUILD)/$(1)/$(2)/$(2).def $(BUILD)/$(1)/$(2)/$(2).v: $(BUILD)/$(1)/$(2)/$(2).odb ;

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(2)/$(2).odb
endef
$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(level),$(stage)))))

# Layout settings, views and checks of the flow
-include flow/flow.mk

# Second-stepping ECO and the hand-off views
-include flow/eco.mk
-include flow/handoff.mk

# Equivalence
# The last netlist of a level against its RTL: the placed one once the level
# has a placement script, else the synthesized one.
placed = $(wildcard flow/$(1)/place.tcl)
last_netlist = $(if $(placed),$(BUILD)/$(1)/place/place.v,$(BUILD)/$(1)/synth/netlist.v)
clocks.top := core_clk fab_clk
clocks.bank := core_clk
clocks.overflow := core_clk

define equivalence
.PHONY: equiv-$(1)
equiv-$(1): $(call last_netlist,$(1)) $(BUILD)/$(1)/synth/netlist.v
	$(EQUIV) --top $(module.$(1)) --netlist $(call last_netlist,$(1)) --stages $(BUILD)/$(1)/synth/stages \
	  --out $(BUILD)/$(1)/equiv $(foreach clock,$(clocks.$(1)),--clock $(clock)) \
	  $(foreach box,$(blackboxes.$(1)),--blackbox $(box)) $(foreach parameter,$(parameters.$(1)),--parameter $(parameter)) \
	  $(foreach library,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(library)) --threads $(THREADS) --rtl $(rtl.$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call equivalence,$(level))))

# Bench
BENCH_TOP := $(call design_field,design.json,bench.top)
BENCH_TIMESCALE := $(call design_field,design.json,bench.timescale)
BENCH_FILES := $(BUILD)/bench/files.f
PERIOD_NS := $(word 1,$(call design_field,design.json,clocks.0.period_ns))

$(BENCH_FILES): always
	@mkdir -p $(@D)
	python3 scripts/bench_files.py design.json tb/files.f --pub-depth $(PUB_DEPTH) --copies $(BUILD)/bench/rtl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/bench/inputs.stamp: always $(BENCH_FILES)
	$(call stamp,$(BENCH_FILES) $$(cat $(BENCH_FILES)),'$(call SIM_BUILD,$(BUILD)/bench/obj)')

$(BUILD)/bench/obj/bench: $(BUILD)/bench/inputs.stamp
	$(call SIM_BUILD,$(BUILD)/bench/obj) > $(BUILD)/bench/build.log 2>&1 || { tail -30 $(BUILD)/bench/build.log; exit 1; }

.PHONY: bench
bench: $(BUILD)/bench/obj/bench
	@failed=0; while read -r plusargs; do \
	  log=$(BUILD)/bench/$$(echo $$plusargs | tr -d '+' | tr ' ' ',').log; \
	  $(BUILD)/bench/obj/bench $$plusargs +period_ns=$(PERIOD_NS) > $$log 2>&1 || true; \
	  verdict=$$(grep -v '^- ' $$log | tail -1); \
	  echo "bench $$plusargs: $$verdict"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed=1; fi; \
	done < <(python3 scripts/design_field.py design.json bench.plusargs); exit $$failed

.PHONY: bench-4state
bench-4state: $(BENCH_FILES)
	$(call SIM4_RUN,$(BUILD)/bench/4state) $(word 1,$(call design_field,design.json,bench.plusargs)) \
	  +period_ns=$(PERIOD_NS) > $(BUILD)/bench/4state.log 2>&1 || { tail -30 $(BUILD)/bench/4state.log; exit 1; }
	@tail -1 $(BUILD)/bench/4state.log

# Spill queue depth
# A harness outside the bench of record: the engine bench built with the
# probes of tests/spill_depth bound into every spill queue, outbox and bank,
# then run with each run of the bench and the runs of SPILL_DEPTH_MORE (comma
# separated; by default two seeds of the exhaust run that reach 4 beats).
# Each run prints the deepest occupancy of every spill queue, over the run and
# in the rate run's spill phases. SPILL_DEPTH_CREDITS sets the store's spill
# credits, and with them the depth of its queues, in a copy of the package,
# for a sweep of the depth.
SPILL_DEPTH_MORE ?= +test=exhaust +seed=15,+test=exhaust +seed=29
SPILL_DEPTH_CREDITS ?= $(shell sed -n "s/.*localparam int SPILL_CREDITS *= *\([0-9]*\);.*/\1/p" rtl/l2p_pkg.sv)
SPILL_DEPTH := $(BUILD)/spill_depth/credits_$(SPILL_DEPTH_CREDITS)

$(SPILL_DEPTH)/files.f: always
	@mkdir -p $(@D)/rtl
	python3 scripts/bench_files.py design.json tb/files.f --pub-depth $(PUB_DEPTH) --copies $(@D)/rtl > $@.all
	sed 's/\(localparam int SPILL_CREDITS *= *\)[0-9]*;/\1$(SPILL_DEPTH_CREDITS);/' $$(grep '\(^\|/\)l2p_pkg\.sv$$' $@.all) > $(@D)/rtl/l2p_pkg.sv.new
	mv $(@D)/rtl/l2p_pkg.sv.new $(@D)/rtl/l2p_pkg.sv
	{ sed 's|^\(.*/\)\{0,1\}l2p_pkg\.sv$$|$(@D)/rtl/l2p_pkg.sv|' $@.all; echo tests/spill_depth/spill_depth_probe.sv; } > $@.new
	@rm $@.all; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPILL_DEPTH)/inputs.stamp: always $(SPILL_DEPTH)/files.f
	$(call stamp,$(SPILL_DEPTH)/files.f $$(cat $(SPILL_DEPTH)/files.f),'$(call SIM_BUILD,$(SPILL_DEPTH)/obj)')

$(SPILL_DEPTH)/inputs.stamp $(SPILL_DEPTH)/obj/bench: BENCH_FILES := $(SPILL_DEPTH)/files.f
$(SPILL_DEPTH)/obj/bench: $(SPILL_DEPTH)/inputs.stamp
	rm -rf $(SPILL_DEPTH)/obj
	$(call SIM_BUILD,$(SPILL_DEPTH)/obj) > $(SPILL_DEPTH)/build.log 2>&1 || { tail -30 $(SPILL_DEPTH)/build.log; exit 1; }

.PHONY: spill-depth
spill-depth: $(SPILL_DEPTH)/obj/bench
	@rm -rf $(SPILL_DEPTH)/runs; mkdir -p $(SPILL_DEPTH)/runs; while read -r plusargs; do \
	  $(SPILL_DEPTH)/obj/bench $$plusargs +period_ns=$(PERIOD_NS) > $(SPILL_DEPTH)/runs/$$(echo $$plusargs | tr -d '+' | tr ' ' ',').log 2>&1 || true; \
	done < <(python3 scripts/design_field.py design.json bench.plusargs; echo '$(SPILL_DEPTH_MORE)' | tr ',' '\n' | grep .)
	@echo "spill queues of $(SPILL_DEPTH_CREDITS) beats"; python3 tests/spill_depth/summary.py $(SPILL_DEPTH)/runs/*.log

# Resident lookups and answers after a wait at other seeds
# The workload run and the waited_stream run at one seed each, by default
# seeds 1 to 200, each seed's traffic alone: prints each seed's worst
# resident lookup and worst answer after a wait, and fails if any seed
# misses the interface's bounds or fails otherwise. LOOKUP_SEEDS may be
# given with spaces or newlines, e.g. LOOKUP_SEEDS="$$(seq 1 50)". Release
# 1.0 failed the workload at 38 of the 200 seeds (worst 34, seed 149), and
# release 1.2 fails waited_stream at every seed. About 11 minutes, in CI.
LOOKUP_SEEDS ?= $(shell seq 1 200)
LOOKUP_TESTS := workload waited_stream

.PHONY: bench-lookup-seeds
bench-lookup-seeds: $(BUILD)/bench/obj/bench
	@failed=""; start=$$SECONDS; for seed in $(strip $(LOOKUP_SEEDS)); do for test in $(LOOKUP_TESTS); do \
	  log=$(BUILD)/bench/lookup_seed_$${test}_$$seed.log; \
	  $(BUILD)/bench/obj/bench +test=$$test +seed=$$seed +period_ns=$(PERIOD_NS) > $$log 2>&1 || true; \
	  verdict=$$(grep -v '^- ' $$log | tail -1); \
	  echo "$$test seed $$seed: $$verdict, $$(grep 'FIGURE resident_lookup_cycles_max' $$log || echo 'no latency figure'), $$(grep 'FIGURE waited_answer_cycles_max' $$log || echo 'no waited figure')"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed="$$failed $$test:$$seed"; fi; \
	done; done; echo "$(words $(LOOKUP_SEEDS)) seeds of $(LOOKUP_TESTS) in $$((SECONDS - start)) s"; \
	if [ -n "$$failed" ]; then echo "runs that failed:$$failed"; exit 1; fi

# Spill rate over long streams
# The rate run with +spill_updates=$(SPILL_UPDATES) at each seed of
# SPILL_SEEDS: streams of spilling updates into bank 0 alone and into all
# four banks, each counted between the first and the last tenth of its
# acceptances (interface, "Sustained rate and latency"). Prints each run's
# two rates and their range, and fails if any run fails. About 4 s a seed.
SPILL_SEEDS ?= 1 2 3 4 5 6
SPILL_UPDATES ?= 400

.PHONY: spill-rate
spill-rate: $(BUILD)/bench/obj/bench
	@failed=""; rates=""; start=$$SECONDS; for seed in $(strip $(SPILL_SEEDS)); do \
	  log=$(BUILD)/bench/spill_rate_$(SPILL_UPDATES)_$$seed.log; \
	  $(BUILD)/bench/obj/bench +test=rate +seed=$$seed +spill_updates=$(SPILL_UPDATES) +period_ns=$(PERIOD_NS) > $$log 2>&1 || true; \
	  verdict=$$(grep -v '^- ' $$log | tail -1); \
	  alone=$$(sed -n 's/^FIGURE spill_updates_per_cycle \([0-9.]*\)$$/\1/p' $$log); \
	  shared=$$(sed -n 's/^FIGURE spill_updates_per_cycle_all_banks \([0-9.]*\)$$/\1/p' $$log); \
	  echo "seed $$seed: $$verdict, bank 0 alone $${alone:-none}, all four banks $${shared:-none} a bank"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log || [ -z "$$alone" ] || [ -z "$$shared" ]; then failed="$$failed $$seed"; \
	  else rates="$$rates $$alone:$$shared"; fi; \
	done; echo "streams of $(SPILL_UPDATES) spilling updates, $(words $(SPILL_SEEDS)) seeds in $$((SECONDS - start)) s"; \
	if [ -n "$$rates" ]; then echo $$rates | tr ' ' '\n' | awk -F: 'NR == 1 {a = b = $$1; c = d = $$2} \
	  {if ($$1 < a) a = $$1; if ($$1 > b) b = $$1; if ($$2 < c) c = $$2; if ($$2 > d) d = $$2} \
	  END {printf "bank 0 alone %s to %s a core cycle, all four banks %s to %s a bank\n", a, b, c, d}'; fi; \
	if [ -n "$$failed" ]; then echo "runs that failed, by seed:$$failed"; exit 1; fi

# Other buffer depths
# The bench built with PUB_DEPTH 6 and 8 (copies of the package, as the bench
# may not override parameters), each in its own folder, and run with the runs
# of the bench of record whose tests are in BENCH_DEPTH_TESTS: the rate run,
# the workload and the other runs with bounded traffic, the ordering run
# that fills the pending-update buffer, and the runs of answers after a wait. +expect_pub_depth makes each run check
# that PARAMS reads the depth built. Fails on any failed run.
BENCH_DEPTHS ?= 6 8
BENCH_DEPTH_TESTS ?= codec rate workload overflow_mix ordering

define bench_depth
$(BUILD)/bench_depth_$(1)/files.f: always
	@mkdir -p $$(@D)
	python3 scripts/bench_files.py design.json tb/files.f --pub-depth $(1) --copies $$(@D)/rtl > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/bench_depth_$(1)/inputs.stamp: always $(BUILD)/bench_depth_$(1)/files.f
	$$(call stamp,$(BUILD)/bench_depth_$(1)/files.f $$$$(cat $(BUILD)/bench_depth_$(1)/files.f),'$$(call SIM_BUILD,$(BUILD)/bench_depth_$(1)/obj)')

$(BUILD)/bench_depth_$(1)/inputs.stamp $(BUILD)/bench_depth_$(1)/obj/bench: BENCH_FILES := $(BUILD)/bench_depth_$(1)/files.f
$(BUILD)/bench_depth_$(1)/obj/bench: $(BUILD)/bench_depth_$(1)/inputs.stamp
	$$(call SIM_BUILD,$(BUILD)/bench_depth_$(1)/obj) > $(BUILD)/bench_depth_$(1)/build.log 2>&1 || { tail -30 $(BUILD)/bench_depth_$(1)/build.log; exit 1; }
endef
$(foreach depth,$(BENCH_DEPTHS),$(eval $(call bench_depth,$(depth))))

.PHONY: bench-depths
bench-depths: $(foreach depth,$(BENCH_DEPTHS),$(BUILD)/bench_depth_$(depth)/obj/bench)
	@failed=0; start=$$SECONDS; for depth in $(BENCH_DEPTHS); do \
	  while read -r plusargs; do \
	    test=$$(echo "$$plusargs" | sed -n 's/.*+test=\([a-z_]*\).*/\1/p'); \
	    case " $(BENCH_DEPTH_TESTS) " in *" $$test "*) ;; *) continue ;; esac; \
	    log=$(BUILD)/bench_depth_$$depth/$$(echo $$plusargs | tr -d '+' | tr ' ' ',').log; \
	    $(BUILD)/bench_depth_$$depth/obj/bench $$plusargs +expect_pub_depth=$$depth +period_ns=$(PERIOD_NS) > $$log 2>&1 || true; \
	    verdict=$$(grep -v '^- ' $$log | tail -1); \
	    echo "PUB_DEPTH $$depth, $$plusargs: $$verdict $$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | tr '\n' ' ')"; \
	    if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed=1; fi; \
	  done < <(python3 scripts/design_field.py design.json bench.plusargs); \
	done; echo "bench at PUB_DEPTH $(BENCH_DEPTHS): runs took $$((SECONDS - start)) s"; exit $$failed

# Stage 3 pointer proof
# An induction that stage 3 sees a pointer line only on a read, so the kind
# test in s3_reads adds nothing (design review, "Release 1.0"). The same
# proof must find a counterexample to a false property.
.PHONY: prove-stage3
prove-stage3:
	tests/stage3_pointer/prove.sh $(BUILD)/stage3_pointer

# Protocol models
-include model/murphi/model.mk

# Sign-off
# SIGNOFF_FLAGS=--record renews the recorded figures in runs/signoff.csv.
SIGNOFF_FLAGS ?=
config.bank := signoff/l2p_bank.toml
config.overflow := signoff/l2p_overflow.toml
config.top := signoff/l2p_engine.toml
# Early runs judge the placed DEF of a level with a placement script, or the
# synthesized netlist where EARLY_FROM=synth.
EARLY_FROM ?= place
early_input = $(if $(and $(placed),$(filter place,$(EARLY_FROM))),$(BUILD)/$(1)/place/place.def,$(BUILD)/$(1)/synth/netlist.v)

define signoff_level
.PHONY: early-$(1) signoff-$(1)
early-$(1): $(call early_input,$(1))
	signoff run $(config.$(1)) -j $(THREADS) --early $(call early_input,$(1)) --out $(BUILD)/$(1)/early

signoff-$(1): $(call stage_result,$(1),$(lastword $(LAYOUT_STAGES)))
	signoff run $(config.$(1)) -j $(THREADS) $(SIGNOFF_FLAGS)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_level,$(level))))

# Second stepping
eco_config.bank := signoff/l2p_bank_eco.toml
eco_config.overflow := signoff/l2p_overflow_eco.toml
eco_config.top := signoff/l2p_engine_eco.toml

define eco_signoff_level
.PHONY: signoff-eco-$(1)
signoff-eco-$(1): $(BUILD)/$(1)/eco/eco.gds
	signoff run $(eco_config.$(1)) -j $(THREADS) $(SIGNOFF_FLAGS)
endef
$(foreach level,$(LEVELS),$(eval $(call eco_signoff_level,$(level))))

# Both steppings
# Every database of both steppings is built first, so that no sign-off run
# judges a file that a later build rewrites. The partitions are signed off
# ahead of the top, whose levels check reads their runs. The own checks of
# each stepping follow its three runs, and a failure does not stop the rest.
SIGNOFF_STEPS := signoff-bank signoff-overflow signoff-top checks-base \
  signoff-eco-bank signoff-eco-overflow signoff-eco-top checks-eco

.PHONY: signoff signoff-builds checks-base checks-eco
signoff-builds:
	$(MAKE) gds-bank gds-overflow gds-top views-bank views-overflow
	$(MAKE) eco

checks-base:
	$(MAKE) -k checks CHECK_STAGE=final

checks-eco:
	$(MAKE) -k checks CHECK_STAGE=eco

signoff: signoff-builds
	@failed=""; for step in $(SIGNOFF_STEPS); do $(MAKE) $$step || failed="$$failed $$step"; done; \
	  if [ -n "$$failed" ]; then echo "sign-off steps that failed:$$failed"; exit 1; fi

# Continuous integration
# make -k ci runs every step and fails if any of them fails. Layout steps run
# once their scripts exist, and say so while they don't.
FLOORPLAN_CHECK := scripts/check_floorplan.py

.PHONY: ci ci-bench ci-bank ci-early-bank ci-early-rest ci-floorplan
ci: ci-bench ci-bank ci-early-bank ci-early-rest ci-floorplan prove-stage3 bench-lookup-seeds bench-depths spill-rate

ci-bench:
	signoff run signoff/l2p_engine.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/signoff

ci-bank: equiv-bank
	$(if $(call placed,bank),,@echo "ci: flow/bank/place.tcl is not written yet, so the bank was not placed and its synthesized netlist was compared")

ci-early-bank: early-bank

# Only the bank is placed in CI; the other levels are judged on their synthesized netlists.
ci-early-rest:
	$(MAKE) early-overflow early-top EARLY_FROM=synth

ci-floorplan: $(if $(wildcard $(FLOORPLAN_CHECK)),$(BUILD)/bank/place/place.def)
	$(if $(wildcard $(FLOORPLAN_CHECK)),python3 $(FLOORPLAN_CHECK) --level bank,@echo "ci: $(FLOORPLAN_CHECK) is not written yet, so the floorplan was not checked")

# Cells by unit
# Each level is synthesized again with its modules kept, into a folder of its
# own, and its logic cells are counted by unit for the design plan.
SIZES := $(BUILD)/sizes
units.top := 'u_spine.g_outbox[*].u_outbox' 'u_hub.g_evict[*].u_evict_beats' u_hub.u_fill_beats \
  'u_resp_merge.g_bank[*].u_pipe' 'u_resp_merge.g_bank[*].u_waited'

.PHONY: cell-breakdown
cell-breakdown:
	$(MAKE) synth BUILD=$(SIZES) SYNTH_KEEP_HIERARCHY=1
	$(foreach level,$(LEVELS),python3 scripts/cell_breakdown.py $(SIZES)/$(level)/synth/netlist.v \
	  --liberty $(SLOW_LIBS) $(MACRO_LIBS) --fold l2p_clock_gate $(if $(blackboxes.$(level)),--blackbox $(blackboxes.$(level))) \
	  $(if $(units.$(level)),--unit $(units.$(level))) > $(SIZES)/$(level).rst;)
	@cat $(foreach level,$(LEVELS),$(SIZES)/$(level).rst)

# File lists of the design descriptions, renewed from the RTL's hierarchy
.PHONY: design-files
design-files:
	python3 scripts/rtl_files.py

.PHONY: versions
versions:
	@$(SYNTH_VERSION); $(PNR_VERSION); $(EQUIV_VERSION); $(SIM_VERSION); $(SIM4_VERSION); signoff --version

.PHONY: clean
clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth $(BUILD)/$(level)/equiv $(BUILD)/$(level)/early) $(BUILD)/bench

-include scripts/checks.mk

# Link rates of the overflow store, measured apart from the benches of record
-include tests/link_rates/link_rates.mk
