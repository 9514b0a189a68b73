include flow/common.mk

# PARTITION BUDGETS
# Flat timing of both levels, a session for each corner and mode, with each
# partition instance's port timing set against the budgets of its own
# constraints. Every session runs, and the target fails at the end if any of
# them failed. Logs and result tables go to build/reports.
#
# Netlists and wires come from sign-off's output folders, as in the flat
# timing. Another run's can be read in place, or the flow's own extraction
# with BUDGET_PARASITICS=extracted:
#   make budgets BUDGET_SIGNOFF=DIR/signoff
#   make budgets BUDGET_PARASITICS=extracted BUDGET_TOP=DIR/caf_top BUDGET_PART=DIR/caf_part
#   make budgets-excerpt BUDGET_RUN="run R5 ..."
BUDGET_DIR := $(BUILD)/reports
BUDGET_PARASITICS ?= signoff
BUDGET_SIGNOFF ?= $(BUILD)/signoff
BUDGET_TOP ?= $(BUILD)/caf_top
BUDGET_PART ?= $(BUILD)/caf_part
ifeq ($(BUDGET_PARASITICS),signoff)
budget_inputs = TOP_NETLIST=$(BUDGET_SIGNOFF)/caf_top/layout/final.v PART_NETLIST=$(BUDGET_SIGNOFF)/caf_part/layout/final.v \
	TOP_SPEF=$(BUDGET_SIGNOFF)/caf_top/parasitics/$(2).spef PART_SPEF=$(BUDGET_SIGNOFF)/caf_part/parasitics/$(2).spef
else
budget_inputs = TOP_NETLIST=$(BUDGET_TOP)/6_final.v PART_NETLIST=$(BUDGET_PART)/6_final.v \
	TOP_SPEF=$(BUDGET_TOP)/6_final_$(1).spef PART_SPEF=$(BUDGET_PART)/6_final_$(1).spef
endif
BUDGET_CORNERS ?= slow fast
BUDGET_MODES ?= func shift
BUDGET_TIMEOUT ?= 1800
BUDGET_RUN ?=
STA ?= sta

budget_tables = $(foreach corner,$(BUDGET_CORNERS),$(foreach mode,$(BUDGET_MODES),$(BUDGET_DIR)/budgets_$(corner)_$(mode).tsv))

.PHONY: budgets budgets-excerpt
budgets:
	@mkdir -p $(BUDGET_DIR)
	@failed=0; \
	for corner in $(BUDGET_CORNERS); do \
		for mode in $(BUDGET_MODES); do \
			log=$(BUDGET_DIR)/budgets_$${corner}_$$mode.log; \
			table=$(BUDGET_DIR)/budgets_$${corner}_$$mode.tsv; \
			rm -f $$table; \
			kit_corner=$$(case $$corner in slow) echo slow_1p08V_125C;; fast) echo fast_1p32V_m40C;; *) echo none;; esac); \
			echo "budgets $$corner $$mode"; \
			/usr/bin/time -f 'STAGE %e s, %M kB' -o $$log.time env CORNER=$$corner MODE=$$mode \
				$(call budget_inputs,$${corner},$${kit_corner}) \
				RESULTS_OUT=$$table timeout $(BUDGET_TIMEOUT) $(STA) -no_init -exit -threads $(THREADS) flow/budgets.tcl > $$log 2>&1 \
				|| { failed=1; echo "failed, see $$log"; }; \
			grep -q "^partition budgets $$corner $$mode: 0 failed" $$log || failed=1; \
			grep -E '^(FAIL|partition budgets .*failed)' $$log; \
			cat $$log.time; \
		done; \
	done; \
	exit $$failed

budgets-excerpt:
	EXCERPT=runs/budgets.rst EXCERPT_RUN="$(BUDGET_RUN)" RESULTS_IN="$(budget_tables)" \
		$(STA) -no_init -exit flow/budgets.tcl
