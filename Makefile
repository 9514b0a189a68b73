# Emmental-CAF build. Stage rules live in flow/part.mk (caf_part) and
# flow/top.mk (caf_top); every stage writes a checkpoint under build/.

export TMPDIR ?= /tmp
BUILD ?= build
THREADS ?= 4

.PHONY: all help
all: top-place

help:
	@echo "targets: part-synth part-floorplan part-place top-synth top-floorplan top-place"

include flow/part.mk
include flow/top.mk

# CONTINUOUS INTEGRATION
# Model self-test and case files, sign-off of the sources and bench at both
# levels, the partition flow through placement with its checks, the early
# constraint runs, the floorplan and scan check, and the four-state reset run.
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-model ci-function ci-flow ci-early ci-floorplan ci-reset
ci: ci-model ci-function ci-flow ci-early ci-floorplan ci-reset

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
	LEVEL=caf_top ODB=$(BUILD)/caf_top/4_place.odb openroad -exit -no_init flow/check_floorplan.tcl

ci-reset:
	bash tests/reset_x/run.sh
