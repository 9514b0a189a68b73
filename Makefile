# Emmental-CAF build. Stage rules live in flow/part.mk (caf_part) and
# flow/top.mk (caf_top); every stage writes a checkpoint under build/.

export TMPDIR ?= /tmp
BUILD ?= build
THREADS ?= 4

.PHONY: all help
all: top-place

help:
	@echo "stages:  part-synth part-floorplan part-pdn part-place part-cts part-groute part-route part-final part-gds part-abstract"
	@echo "         top-synth top-floorplan top-pdn top-place top-cts top-groute top-route top-final top-gds"
	@echo "checks:  ci signoff"
	@echo "views:   handoff handoff-part handoff-top"

include flow/part.mk
include flow/top.mk
include flow/reports.mk
include flow/handoff.mk
include flow/budgets.mk

# CONTINUOUS INTEGRATION
# Model self-test and case files, sign-off of the sources and bench at both
# levels, the partition flow through placement with its checks, the early
# constraint runs, the floorplan and scan check, the four-state reset run and
# the port traces of the top's mutant-check survivors.
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-model ci-function ci-flow ci-early ci-floorplan ci-reset
ci: ci-model ci-function ci-flow ci-early ci-floorplan ci-reset survivors

ci-model:
	python3 model/test_model.py
	rm -rf $(BUILD)/cases_check
	CASES_DIR=$(BUILD)/cases_check python3 model/make_cases.py > /dev/null
	diff -r tests/cases $(BUILD)/cases_check

ci-function:
	signoff run signoff/caf_part.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_part_function
	signoff run signoff/caf_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top_function

ci-flow: part-place part-check

ci-early: part-place top-place
	signoff run signoff/caf_part.toml --early $(BUILD)/caf_part/4_place.odb
	signoff run signoff/caf_top.toml --early $(BUILD)/caf_top/4_place.odb

ci-floorplan: part-place top-place
	LEVEL=caf_part ODB=$(BUILD)/caf_part/4_place.odb openroad -exit -no_init flow/check_floorplan.tcl
	LEVEL=caf_top ODB=$(BUILD)/caf_top/4_place.odb PART_ODB=$(BUILD)/caf_part/4_place.odb \
		openroad -exit -no_init flow/check_floorplan.tcl

ci-reset:
	bash tests/reset_x/run.sh

# SIGN-OFF
# Both levels to GDS, the partition's views from its final database, then
# signoff at each level and the project's own checks. Every step runs; the
# target fails at the end if any of them failed.
SIGNOFF_FAILS := $(BUILD)/signoff_fails.txt
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-build signoff-part signoff-top signoff-own
signoff:
	@rm -f $(SIGNOFF_FAILS)
	$(MAKE) signoff-build || echo "build" >> $(SIGNOFF_FAILS)
	$(MAKE) signoff-part || echo "signoff caf_part" >> $(SIGNOFF_FAILS)
	$(MAKE) signoff-top || echo "signoff caf_top" >> $(SIGNOFF_FAILS)
	$(MAKE) -k signoff-own || echo "own checks" >> $(SIGNOFF_FAILS)
	@if [ -s $(SIGNOFF_FAILS) ]; then echo "failed:"; cat $(SIGNOFF_FAILS); exit 1; fi

signoff-build:
	$(MAKE) part-gds
	$(MAKE) part-views PART_ABSTRACT_FROM=6_final
	$(MAKE) top-views PART_ABSTRACT_FROM=6_final

signoff-part:
	signoff run signoff/caf_part.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/caf_part

signoff-top:
	signoff run signoff/caf_top.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/caf_top

# Each own check is a prerequisite of its own, so that make -k runs all of
# them when one fails.
.PHONY: floorplan-final layers-final handover antenna-strict survivors survivors-review survivors-review-top \
	survivors-review-ones
signoff-own: ci-reset handover scan-flush level-reports flat-timing budgets floorplan-final layers-final \
	antenna-strict survivors

floorplan-final:
	LEVEL=caf_part ODB=$(BUILD)/caf_part/6_final.odb openroad -exit -no_init flow/check_floorplan.tcl
	LEVEL=caf_top ODB=$(BUILD)/caf_top/6_final.odb PART_ODB=$(BUILD)/caf_part/6_final.odb \
		openroad -exit -no_init flow/check_floorplan.tcl

layers-final:
	python3 flow/check_layers.py $(BUILD)/caf_top/6_final.def

# The kit's antenna deck made stricter, on the top's GDS. The partitions'
# abstracts carry no antenna values, so neither the flow nor sign-off sees the
# nets that cross their edges. A gate over a ratio of 220 fails.
ANTENNA_GDS ?= $(BUILD)/caf_top/6_final.gds
antenna-strict:
	bash flow/antenna_strict.sh $(ANTENNA_GDS) caf_top $(BUILD)/antenna

# Doctored copies of built databases that the utilization and hold-cell
# checks must fail on. Not part of CI or make signoff.
.PHONY: bad-inputs
bad-inputs:
	BUILD=$(BUILD) bash tests/bad_inputs/run.sh

# A start that waits for a completion's hand-over, in a bench run of its own.
handover:
	bash tests/handover/run.sh

# Port traces of caf_top under the mutant check's survivors, against the
# unmutated design, in every bench run.
SURVIVOR_JOBS ?= 6
survivors:
	SURVIVOR_JOBS=$(SURVIVOR_JOBS) bash tests/survivors/run.sh

# The same comparison for survivors of review draws (--seed) that change no
# port value by reading, kept out of the sign-off run. The mutations
# pass_last_load and pass_lag_load are defined too, but no bench run reaches
# them, so the script fails on them by its own rule.
survivors-review:
	SURVIVOR_JOBS=$(SURVIVOR_JOBS) bash tests/survivors/run.sh a_writes_reset b_writes_meet merge_shift fft_hold_last \
	  power_sorted hold_real_top

# Review-draw survivors of caf_top (--seed 1 to 3), each in its own instance
# as sign-off's draw places it. Nine more are defined but left out, because
# no bench run reaches them and the script fails on them by its own rule:
# core_clear_test and core_reset_test act only with test_mode high, and
# merge_collect, power_data_load, done_sync_reset, a_writes_slot,
# b_writes_full, merge_lag_tie and done_acknowledge_reset need a state that
# no run gives from the all-zero start that the script pins. core_clear_remote
# is left out too: it takes a start that hresetn should cancel, which the
# reset_sweep run now checks, so it is no longer a survivor.
survivors-review-top:
	SURVIVOR_JOBS=$(SURVIVOR_JOBS) bash tests/survivors/run.sh core_reset_select hold_final_load requant_valid_reset \
	  filter_read_enable history_read_enable sequencer_cycle_reset list_final_high history_word_load \
	  a_buffer_enable window_end_armed dealer_bank_load

# The same from the all-ones start of sign-off's mutant runs, for the review
# survivors that only such a start reaches: registers without reset that an
# all-zero start leaves at their reset value, and the junk inputs of
# both_resets meeting a sequencer out of IDLE.
survivors-review-ones:
	SURVIVOR_START=ones SURVIVOR_JOBS=$(SURVIVOR_JOBS) bash tests/survivors/run.sh done_sync_reset \
	  done_acknowledge_reset power_data_load a_writes_slot merge_lag_tie pass_last_load pass_lag_load
