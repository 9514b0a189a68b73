include flow/common.mk

# TIMING REPORTS
# Flat timing across both levels (sta, a session for each corner and mode)
# and each level's clock tree, hold buffers and utilization (openroad, a
# session a corner). Every session runs, and the target fails at the end if
# any of them failed. Logs go to build/reports.
#
# Wires are sign-off's own extraction of the final layouts, read from its
# output folders once make signoff-part signoff-top have run. The flow's
# extraction serves with PARASITICS=extracted.
#
# Before the final databases exist, wires can be estimated from placement:
#   make -k level-reports flat-timing PARASITICS=estimated \
#     PART_REPORT_ODB=build/caf_part/5_cts.odb TOP_REPORT_ODB=build/caf_top/4_place.odb
# The level reports then write the estimate and a netlist of each database
# to build/reports, where the flat timing reads them. Run the two in that
# order, not in parallel.
REPORT_DIR := $(BUILD)/reports
STA ?= sta
SIGNOFF_OUT ?= $(BUILD)/signoff
PARASITICS ?= signoff
REPORT_CORNERS ?= slow fast
REPORT_MODES ?= func shift
PART_REPORT_ODB ?= $(BUILD)/caf_part/6_final.odb
TOP_REPORT_ODB ?= $(BUILD)/caf_top/6_final.odb

ifeq ($(PARASITICS),estimated)
flat_inputs = TOP_NETLIST=$(REPORT_DIR)/caf_top.v PART_NETLIST=$(REPORT_DIR)/caf_part.v \
	TOP_SPEF=$(REPORT_DIR)/caf_top_$(1)_estimated.spef PART_SPEF=$(REPORT_DIR)/caf_part_$(1)_estimated.spef
level_inputs = LEVEL_SPEF= SPEF_OUT=$(REPORT_DIR)/$(1)_$(2)_estimated.spef NETLIST_OUT=$(REPORT_DIR)/$(1).v
else ifeq ($(PARASITICS),signoff)
flat_inputs = TOP_NETLIST=$(SIGNOFF_OUT)/caf_top/layout/final.v PART_NETLIST=$(SIGNOFF_OUT)/caf_part/layout/final.v \
	TOP_SPEF=$(SIGNOFF_OUT)/caf_top/parasitics/$(2).spef PART_SPEF=$(SIGNOFF_OUT)/caf_part/parasitics/$(2).spef
level_inputs = LEVEL_SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/$(3).spef
else
flat_inputs = TOP_NETLIST=$(BUILD)/caf_top/6_final.v PART_NETLIST=$(BUILD)/caf_part/6_final.v \
	TOP_SPEF=$(BUILD)/caf_top/6_final_$(1).spef PART_SPEF=$(BUILD)/caf_part/6_final_$(1).spef
level_inputs = LEVEL_SPEF=$(BUILD)/$(1)/6_final_$(2).spef
endif

# Sign-off names its extraction after the kit's corners.
signoff_corner = case $(1) in slow) echo slow_1p08V_125C;; fast) echo fast_1p32V_m40C;; *) echo none;; esac

.PHONY: flat-timing level-reports
flat-timing:
	@mkdir -p $(REPORT_DIR)
	@failed=0; \
	for corner in $(REPORT_CORNERS); do \
		for mode in $(REPORT_MODES); do \
			log=$(REPORT_DIR)/flat_$${corner}_$$mode.log; \
			kit_corner=$$($(call signoff_corner,$$corner)); \
			echo "flat-timing $$corner $$mode"; \
			/usr/bin/time -f 'STAGE %e s, %M kB' -o $$log.time env CORNER=$$corner MODE=$$mode PARASITICS=$(PARASITICS) \
				$(call flat_inputs,$${corner},$${kit_corner}) $(STA) -no_init -exit -threads $(THREADS) flow/flat_timing.tcl > $$log 2>&1 \
				|| { failed=1; echo "failed, see $$log"; }; \
			grep -E '^(PASS|FAIL|setup WNS|worst|boundary|tap |insertion)' $$log; \
		done; \
	done; \
	exit $$failed

level-reports:
	@mkdir -p $(REPORT_DIR)
	@failed=0; \
	for level in caf_part caf_top; do \
		odb=$$([ $$level = caf_part ] && echo $(PART_REPORT_ODB) || echo $(TOP_REPORT_ODB)); \
		for corner in $(REPORT_CORNERS); do \
			log=$(REPORT_DIR)/$${level}_$$corner.log; \
			kit_corner=$$($(call signoff_corner,$$corner)); \
			echo "level-reports $$level $$corner"; \
			/usr/bin/time -f 'STAGE %e s, %M kB' -o $$log.time env LEVEL=$$level CORNER=$$corner LEVEL_ODB=$$odb \
				$(call level_inputs,$${level},$${corner},$${kit_corner}) $(OPENROAD) -no_init -exit -threads $(THREADS) flow/report_level.tcl > $$log 2>&1 \
				|| { failed=1; echo "failed, see $$log"; }; \
			grep -E '^(PASS|FAIL|insertion|tap |utilization)' $$log; \
		done; \
	done; \
	exit $$failed

# EXCERPTS
# Two short pages for the run record from the logs above, named after the
# run and commit that made the databases:
#   make excerpts EXCERPT_RUN=R5 EXCERPT_COMMIT=d6af673
.PHONY: excerpts
excerpts:
	$(PYTHON) flow/excerpt.py --reports $(REPORT_DIR) --run "$(EXCERPT_RUN)" --commit "$(EXCERPT_COMMIT)" --out runs

# SCAN FLUSH
# Shifts a pattern through every chain of the final netlists of both levels.
.PHONY: scan-flush
scan-flush:
	PDK_ROOT=$(PDK_ROOT) TOP_NETLIST=$(BUILD)/caf_top/6_final.v PART_NETLIST=$(BUILD)/caf_part/6_final.v \
		SCAN_FLUSH_DIR=$(BUILD)/scan_flush bash tests/scan_flush/run.sh
