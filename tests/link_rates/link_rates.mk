# Link rates of the overflow store
# The harness tests/link_rates/l2p_link_rates.sv is bound into l2p_overflow
# in a build of the engine's bench and one of the store's own bench, apart
# from the benches of record. Each build runs its workload run, and the
# comparison prints the store bench's rates beside the engine's and fails
# where one of the store bench's is lower. Make link-rates does all three;
# LINK_RATES_OUT moves the folder, the *_RUN variables choose the runs.
LINK_RATES_OUT ?= $(BUILD)/link_rates
LINK_RATES_HARNESS := tests/link_rates/l2p_link_rates.sv
LINK_RATES_COMPARE := tests/link_rates/compare.py
LINK_RATES_ENGINE_RUN ?= +test=workload +seed=1
LINK_RATES_STORE_RUN ?= $(shell python3 scripts/design_field.py designs/l2p_overflow.json bench.plusargs | grep -m1 'test=workload')
STORE_DESIGN := designs/l2p_overflow.json
STORE_BENCH_TOP = $(call design_field,$(STORE_DESIGN),bench.top)
STORE_TIMESCALE = $(call design_field,$(STORE_DESIGN),bench.timescale)
STORE_PERIOD_NS = $(word 1,$(call design_field,$(STORE_DESIGN),clocks.0.period_ns))

.PHONY: link-rates link-rates-engine link-rates-store
link-rates: link-rates-engine link-rates-store
	python3 $(LINK_RATES_COMPARE) $(LINK_RATES_OUT)/engine/run.log $(LINK_RATES_OUT)/store/run.log

# The engine's bench, its files as the bench target lists them
$(LINK_RATES_OUT)/engine/files.f: always
	@mkdir -p $(@D)
	{ python3 scripts/bench_files.py design.json tb/files.f --pub-depth $(PUB_DEPTH) --copies $(@D)/rtl; \
	  echo $(LINK_RATES_HARNESS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The store's bench, with the design's files ahead of the bench's
$(LINK_RATES_OUT)/store/files.f: always
	@mkdir -p $(@D)
	{ python3 scripts/design_field.py $(STORE_DESIGN) files; python3 scripts/design_field.py $(STORE_DESIGN) bench.files; \
	  echo $(LINK_RATES_HARNESS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define link_rates_build
$(LINK_RATES_OUT)/$(1)/inputs.stamp: always $(LINK_RATES_OUT)/$(1)/files.f
	$$(call stamp,$(LINK_RATES_OUT)/$(1)/files.f $$$$(cat $(LINK_RATES_OUT)/$(1)/files.f),'$$(call SIM_BUILD_AS,$(2),$(3),$(LINK_RATES_OUT)/$(1)/obj,$(LINK_RATES_OUT)/$(1)/files.f)')

$(LINK_RATES_OUT)/$(1)/obj/bench: $(LINK_RATES_OUT)/$(1)/inputs.stamp
	$$(call SIM_BUILD_AS,$(2),$(3),$(LINK_RATES_OUT)/$(1)/obj,$(LINK_RATES_OUT)/$(1)/files.f) \
	  > $(LINK_RATES_OUT)/$(1)/build.log 2>&1 || { tail -30 $(LINK_RATES_OUT)/$(1)/build.log; exit 1; }

link-rates-$(1): $(LINK_RATES_OUT)/$(1)/obj/bench
	$(LINK_RATES_OUT)/$(1)/obj/bench $(4) +period_ns=$(5) > $(LINK_RATES_OUT)/$(1)/run.log 2>&1 || true
	@grep -q '^BENCH PASS' $(LINK_RATES_OUT)/$(1)/run.log || { tail -30 $(LINK_RATES_OUT)/$(1)/run.log; exit 1; }
	@echo "$(1) bench $(4):"; grep '^LINK_RATES' $(LINK_RATES_OUT)/$(1)/run.log
endef
$(eval $(call link_rates_build,engine,$(BENCH_TOP),$(BENCH_TIMESCALE),$(LINK_RATES_ENGINE_RUN),$(PERIOD_NS)))
$(eval $(call link_rates_build,store,$(STORE_BENCH_TOP),$(STORE_TIMESCALE),$(LINK_RATES_STORE_RUN),$(STORE_PERIOD_NS)))
