SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE all synth-chan synth-top ci signoff model cases rtl-tables clean \
	ci-lock ci-model ci-coverage ci-mutants ci-global-place-chan ci-early-chan ci-early-top ci-floorplan-check \
	ci-bench-taps bench-taps

include flow/settings.mk

export TMPDIR ?= /tmp
export NUM_THREADS
export OMP_NUM_THREADS := $(NUM_THREADS)

YOSYS    ?= yosys
OPENROAD ?= openroad
SIGNOFF  ?= signoff
SIGNOFF_RUN = $(SIGNOFF) run -j $(NUM_THREADS)

all: synth-chan synth-top

# CONTENT STAMPS
# A stage reruns when the hash of its input files and settings changes, not their dates.
# $(call stamp,STAMP_FILE,INPUT_FILES,SETTINGS) rewrites the stamp only when the hash differs.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) /dev/null; echo '$(strip $(3))'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

SYNTH_SCRIPTS := flow/synth_map.tcl flow/abc_delay.script flow/settings.mk

SYNTH_ENV = SYNTH_OUT=$(@D) \
	CELL_LIB='$(CELL_LIB_SLOW)' \
	SRAM_LIBS='$(SRAM_LIB_SLOW)' \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	TIEHI_CELL='$(TIEHI_CELL)' \
	TIELO_CELL='$(TIELO_CELL)' \
	BUF_CELL='$(BUF_CELL)' \
	CLOCK_PERIOD_NS=$(CLOCK_PERIOD_NS) \
	ABC_SCRIPT=flow/abc_delay.script \
	RTL_FILES='$(RTL_FILES)'

# SYNTHESIS: PARTITION

CHAN_DIR := $(BUILD)/ofdr_chan

synth-chan: $(CHAN_DIR)/synth.v

$(CHAN_DIR)/synth.hash: FORCE
	$(call stamp,$@,$(RTL_LIB_FILES) $(RTL_CHAN_FILES) flow/synth_chan.tcl $(SYNTH_SCRIPTS),ofdr_chan TAPS=$(TAPS) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(DONT_USE_CELLS) $(CLOCK_PERIOD_NS) $(shell $(YOSYS) -V))

$(CHAN_DIR)/synth.v: $(CHAN_DIR)/synth.hash
	$(SYNTH_ENV) RTL_FILES='$(RTL_LIB_FILES) $(RTL_CHAN_FILES)' SYNTH_TOP=ofdr_chan TAPS=$(TAPS) \
		$(YOSYS) -q -l $(@D)/synth.log -c flow/synth_chan.tcl > /dev/null \
		|| { grep -B2 -A4 -i 'error' $(@D)/synth.log | tail -30; exit 1; }
	@python3 scripts/cell_count.py $(@D)/synth_stat.txt | tee $(@D)/cells.txt

# SYNTHESIS: TOP

TOP_DIR := $(BUILD)/ofdr_top

synth-top: $(TOP_DIR)/synth.v

$(TOP_DIR)/synth.hash: FORCE
	$(call stamp,$@,$(RTL_FILES) flow/synth_top.tcl $(SYNTH_SCRIPTS),ofdr_top blackbox=ofdr_chan TAPS=$(TAPS) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(DONT_USE_CELLS) $(CLOCK_PERIOD_NS) $(shell $(YOSYS) -V))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.hash
	$(SYNTH_ENV) SYNTH_TOP=ofdr_top SYNTH_BLACKBOXES=ofdr_chan TAPS=$(TAPS) \
		$(YOSYS) -q -l $(@D)/synth.log -c flow/synth_top.tcl > /dev/null \
		|| { grep -B2 -A4 -i 'error' $(@D)/synth.log | tail -30; exit 1; }
	@python3 scripts/cell_count.py $(@D)/synth_stat.txt | tee $(@D)/cells.txt

# PHYSICAL STAGES

include flow/phys.mk
include flow/checks.mk
include flow/views.mk

# CHECKS

CI_STEPS := lock model design-top design-chan bench-top bench-chan bench-taps coverage mutants \
	global-place-chan early-chan early-top floorplan-check

ci:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory ci-$$step; then pass=$$((pass + 1)); \
		else fail=$$((fail + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

ci-lock:
	$(SIGNOFF) lock

ci-model: model

ci-design-%:
	$(SIGNOFF_RUN) signoff/ofdr_$*.toml --only lock,design --out $(BUILD)/signoff-ci/$*-design

ci-bench-%:
	$(SIGNOFF_RUN) signoff/ofdr_$*.toml --only lock,design,bench --out $(BUILD)/signoff-ci/$*-bench

# The top's bench at another TAPS than the default, on the runs that need only sweep 0.
ci-bench-taps:
	scripts/bench_taps 2

bench-taps:
	scripts/bench_taps $(TAPS)

# Line and branch coverage at 90% from RTL freeze on.
ci-coverage:
	$(SIGNOFF_RUN) signoff/ofdr_chan.toml --only coverage --out $(BUILD)/signoff-ci/chan-coverage
	$(SIGNOFF_RUN) signoff/ofdr_top.toml --only coverage --out $(BUILD)/signoff-ci/top-coverage

# The two levels' mutant runs go side by side (each on NUM_THREADS), so that the test
# command stays within 20 minutes; either one failing fails the step.
ci-mutants:
	$(MAKE) --no-print-directory -j 2 ci-mutants-chan ci-mutants-top

ci-mutants-%:
	$(SIGNOFF_RUN) signoff/ofdr_$*.toml --only mutants --out $(BUILD)/signoff-ci/$*-mutants

ci-global-place-chan: global-place-chan

ci-early-chan: global-place-chan
	$(SIGNOFF_RUN) signoff/ofdr_chan.toml --early $(CHAN_PLACED_ODB) --out $(BUILD)/signoff-ci/chan-early

ci-early-top: $(TOP_DIR)/synth.v
	$(SIGNOFF_RUN) signoff/ofdr_top.toml --early $(TOP_DIR)/synth.v --out $(BUILD)/signoff-ci/top-early

ci-floorplan-check: global-place-chan
	PLACED_DB=$(CHAN_PLACED_ODB) $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# SIGN-OFF
# Every level from RTL to GDS, the partition first, then the full sign-off run of each
# level and the own checks. The partition's sign-off runs beside the top's layout, on
# fewer cores, and the idle-power simulations beside the top's sign-off. A failing run
# does not stop the next, so that every report is written; the target fails if any
# failed. Both sign-off runs record their figures, one after the other, since they
# write one file.

SIGNOFF_SIDE_JOBS ?= 4

signoff:
	@fail=0; mkdir -p $(BUILD)/signoff; \
	$(MAKE) --no-print-directory -j 2 final-chan abstract-chan synth-top || exit 1; \
	$(SIGNOFF) run -j $(SIGNOFF_SIDE_JOBS) signoff/ofdr_chan.toml --record --out $(BUILD)/signoff/ofdr_chan \
		> $(BUILD)/signoff/ofdr_chan.log 2>&1 & chan=$$!; \
	$(MAKE) --no-print-directory final-top || { wait $$chan; exit 1; }; \
	mkdir -p build/checks; \
	scripts/idle_power --simulate-only $(TOP_DIR)/final.v $(CHAN_DIR)/final.v > build/checks/power_simulation.log 2>&1 & sim=$$!; \
	wait $$chan || fail=1; \
	tail -3 $(BUILD)/signoff/ofdr_chan.log; \
	$(SIGNOFF_RUN) signoff/ofdr_top.toml --record --out $(BUILD)/signoff/ofdr_top || fail=1; \
	wait $$sim || { fail=1; tail -5 build/checks/power_simulation.log; }; \
	$(MAKE) --no-print-directory check-own || fail=1; \
	test $$fail -eq 0

# MODEL

model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

rtl-tables:
	python3 model/gen_rtl_tables.py

clean:
	rm -rf $(CHAN_DIR) $(TOP_DIR) $(BUILD)/signoff-ci

FORCE:
