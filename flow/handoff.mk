include flow/common.mk

# HAND-OFF VIEWS
# Both levels from their final databases into build/handoff, one folder a
# level: GDS, LEF, netlist, Liberty and SPEF for each corner, and SDC for each
# mode that sources nothing. caf_top's views are the ones integration
# instantiates, caf_part's the ones the top is built with. Every session runs
# with its own log and time under build/handoff/logs, and the target fails on
# a missing input, a failed session, an error in a log or a failed check.
# Other databases can be given by their common stem:
#   make handoff HANDOFF_PART_FINAL=/path/caf_part/6_final \
#     HANDOFF_TOP_FINAL=/path/caf_top/6_final HANDOFF_DIR=/path/handoff
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_PART_FINAL ?= $(BUILD)/caf_part/6_final
HANDOFF_TOP_FINAL ?= $(BUILD)/caf_top/6_final
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_PART := $(HANDOFF_DIR)/caf_part
HANDOFF_TOP := $(HANDOFF_DIR)/caf_top
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
STA ?= sta

# LIBRARIES
# The SRAMs' fast view is characterised at -55 C, the cells' at -40 C. The top
# reads the partition's hand-off views.
HANDOFF_PART_LIBS_SLOW := $(CELL_LIB_SLOW) $(PART_MACRO_LIBS_SLOW)
HANDOFF_PART_LIBS_TYP := $(CELL_LIB_TYP) $(PART_MACRO_LIBS_TYP)
HANDOFF_PART_LIBS_FAST := $(CELL_LIB_FAST) $(PART_MACRO_LIBS_FAST)
HANDOFF_TOP_LIBS_SLOW := $(CELL_LIB_SLOW) $(call sram_lib,64x64,slow_1p08V_125C) $(HANDOFF_PART)/caf_part_slow.lib
HANDOFF_TOP_LIBS_TYP := $(CELL_LIB_TYP) $(call sram_lib,64x64,typ_1p20V_25C) $(HANDOFF_PART)/caf_part_typ.lib
HANDOFF_TOP_LIBS_FAST := $(CELL_LIB_FAST) $(call sram_lib,64x64,fast_1p32V_m55C) $(HANDOFF_PART)/caf_part_fast.lib

# Session settings for a level: $(call handoff_env,PART or TOP,STEM)
handoff_env = THREADS=$(HANDOFF_THREADS) CORNERS="$(HANDOFF_CORNERS)" \
	LIBS_SLOW="$(HANDOFF_$(1)_LIBS_SLOW)" LIBS_TYP="$(HANDOFF_$(1)_LIBS_TYP)" LIBS_FAST="$(HANDOFF_$(1)_LIBS_FAST)" \
	SPEF_SLOW=$(2)_slow.spef SPEF_TYP=$(2)_typ.spef SPEF_FAST=$(2)_fast.spef

# Fails on the first missing or empty input of a database: $(call handoff_inputs,STEM)
handoff_inputs = for file in $(addprefix $(1),.odb .v .gds $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef)); do \
	test -s $$file || { echo "handoff: input $$file missing or empty"; exit 1; }; done

# Runs a session as run does, and fails on an error or an SDC name that
# matches nothing in its log, which the tools report without stopping:
# $(call handoff_run,LOG,COMMAND)
handoff_run = $(call run,$(1),$(2)) && { ! grep -nE '^\[ERROR|^Error|not found' $(1) || { echo "errors in $(1)"; exit 1; }; }

# Fails on a missing or empty view: $(call handoff_outputs,FOLDER,LEVEL)
handoff_outputs = for file in $(addprefix $(1)/$(2),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)); do \
	test -s $$file || { echo "handoff: view $$file missing or empty"; exit 1; }; done; \
	cd $(1) && sha256sum $(2)* > SHA256SUMS && ls -l $(2)*

.PHONY: handoff handoff-part handoff-top
handoff: handoff-part handoff-top
	@grep -H STAGE $(HANDOFF_LOGS)/*/*.time | sed 's|$(HANDOFF_LOGS)/||; s|\.log\.time:STAGE||'

# CAF_PART
# Liberty comes from the flow's own abstract script, run on the final database
# through a folder of links, so it is exactly what part-views writes with
# PART_ABSTRACT_FROM=6_final.
HANDOFF_PART_STAGE := $(HANDOFF_LOGS)/caf_part/abstract
handoff-part:
	@$(call handoff_inputs,$(HANDOFF_PART_FINAL))
	@rm -rf $(HANDOFF_PART) $(HANDOFF_LOGS)/caf_part
	@mkdir -p $(HANDOFF_PART) $(HANDOFF_PART_STAGE)
	cp $(HANDOFF_PART_FINAL).gds $(HANDOFF_PART)/caf_part.gds
	cp $(HANDOFF_PART_FINAL).v $(HANDOFF_PART)/caf_part.v
	@for corner in $(HANDOFF_CORNERS); do \
		cp $(HANDOFF_PART_FINAL)_$$corner.spef $(HANDOFF_PART)/caf_part_$$corner.spef || exit 1; \
		ln -s $(abspath $(HANDOFF_PART_FINAL))_$$corner.spef $(HANDOFF_PART_STAGE)/6_final_$$corner.spef; \
	done
	@ln -s $(abspath $(HANDOFF_PART_FINAL)).odb $(HANDOFF_PART_STAGE)/6_final.odb
	@for corner in $(HANDOFF_CORNERS); do \
		echo "handoff caf_part liberty $$corner"; \
		$(call handoff_run,$(HANDOFF_LOGS)/caf_part/liberty_$$corner.log,env CORNER=$$corner PART_DIR=$(HANDOFF_PART_STAGE) \
			PART_ABSTRACT_FROM=6_final THREADS=$(HANDOFF_THREADS) $(OPENROAD) -no_init -exit $(PART_FLOW)/abstract.tcl) || exit 1; \
		cp $(HANDOFF_PART_STAGE)/views/caf_part_$$corner.lib $(HANDOFF_PART)/ || exit 1; \
	done
	@echo "handoff caf_part lef"
	@$(call handoff_run,$(HANDOFF_LOGS)/caf_part/lef.log,env LEVEL=caf_part ODB=$(HANDOFF_PART_FINAL).odb \
		LEF=$(HANDOFF_PART)/caf_part.lef SUPPLY_LAYER=TopMetal1 THREADS=$(HANDOFF_THREADS) \
		$(OPENROAD) -no_init -exit flow/handoff/lef.tcl)
	@grep -E '^(PASS|FAIL)' $(HANDOFF_LOGS)/caf_part/lef.log
	cmp $(HANDOFF_PART)/caf_part.lef $(HANDOFF_PART_STAGE)/views/caf_part.lef
	$(call handoff_constraints,caf_part,PART,$(HANDOFF_PART_FINAL))
	@$(call handoff_outputs,$(HANDOFF_PART),caf_part)

# CAF_TOP
# The top was laid out against the partition LEF of its own flow, which must
# be the one handed off. The Liberty its flow read may be older, from the
# partition's clock tree, and only a note says so.
handoff_same = cmp -s $(1) $(2) && echo "$(1) same as $(2)" || echo "note: $(1) differs from $(2), which the top's flow read"
handoff-top: handoff-part
	@$(call handoff_inputs,$(HANDOFF_TOP_FINAL))
	@rm -rf $(HANDOFF_TOP) $(HANDOFF_LOGS)/caf_top
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)/caf_top
	cp $(HANDOFF_TOP_FINAL).gds $(HANDOFF_TOP)/caf_top.gds
	cp $(HANDOFF_TOP_FINAL).v $(HANDOFF_TOP)/caf_top.v
	@for corner in $(HANDOFF_CORNERS); do \
		cp $(HANDOFF_TOP_FINAL)_$$corner.spef $(HANDOFF_TOP)/caf_top_$$corner.spef || exit 1; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
		echo "handoff caf_top liberty $$corner"; \
		$(call handoff_run,$(HANDOFF_LOGS)/caf_top/liberty_$$corner.log,env LEVEL=caf_top CORNER=$$corner \
			ODB=$(HANDOFF_TOP_FINAL).odb LIB_OUT=$(HANDOFF_TOP)/caf_top_$$corner.lib $(call handoff_env,TOP,$(HANDOFF_TOP_FINAL)) \
			$(OPENROAD) -no_init -exit flow/handoff/timing_view.tcl) || exit 1; \
	done
	@echo "handoff caf_top lef"
	@$(call handoff_run,$(HANDOFF_LOGS)/caf_top/lef.log,env LEVEL=caf_top ODB=$(HANDOFF_TOP_FINAL).odb \
		LEF=$(HANDOFF_TOP)/caf_top.lef SUPPLY_LAYER=TopMetal2 THREADS=$(HANDOFF_THREADS) \
		$(OPENROAD) -no_init -exit flow/handoff/lef.tcl)
	@grep -E '^(PASS|FAIL)' $(HANDOFF_LOGS)/caf_top/lef.log
	cmp $(HANDOFF_PART)/caf_part.lef $(PART_LEF)
	@$(call handoff_same,$(HANDOFF_PART)/caf_part_slow.lib,$(PART_LIB_SLOW))
	@$(call handoff_same,$(HANDOFF_PART)/caf_part_fast.lib,$(PART_LIB_FAST))
	$(call handoff_constraints,caf_top,TOP,$(HANDOFF_TOP_FINAL))
	@$(call handoff_outputs,$(HANDOFF_TOP),caf_top)

# CONSTRAINTS AND CHECKS OF ONE LEVEL
# The SDC of each mode is written by a session that read the project's
# constraints, then read again in sta from the hand-off files alone:
# $(call handoff_constraints,LEVEL,PART or TOP,STEM)
define handoff_constraints
@for mode in $(HANDOFF_MODES); do \
	echo "handoff $(1) sdc $$mode"; \
	$(call handoff_run,$(HANDOFF_LOGS)/$(1)/sdc_$$mode.log,env LEVEL=$(1) MODE=$$mode ODB=$(3).odb \
		SDC_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc SLACK_OUT=$(HANDOFF_LOGS)/$(1)/sdc_$$mode.slack \
		$(call handoff_env,$(2),$(3)) $(OPENROAD) -no_init -exit flow/handoff/sdc.tcl) || exit 1; \
	echo "handoff $(1) sdc $$mode check"; \
	$(call handoff_run,$(HANDOFF_LOGS)/$(1)/check_sdc_$$mode.log,env LEVEL=$(1) MODE=$$mode \
		SDC=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
		SLACK=$(HANDOFF_LOGS)/$(1)/sdc_$$mode.slack ROUND_TRIP=$(HANDOFF_LOGS)/$(1)/check_sdc_$$mode.sdc \
		$(call handoff_env,$(2),$(HANDOFF_DIR)/$(1)/$(1)) \
		$(STA) -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff/check_sdc.tcl) || exit 1; \
	grep -E '^FAIL|checks passed' $(HANDOFF_LOGS)/$(1)/check_sdc_$$mode.log; \
done
@echo "handoff $(1) liberty check"
@$(call handoff_run,$(HANDOFF_LOGS)/$(1)/check_liberty.log,env LEVEL=$(1) LEF=$(HANDOFF_DIR)/$(1)/$(1).lef \
	LIB_SLOW=$(HANDOFF_DIR)/$(1)/$(1)_slow.lib LIB_TYP=$(HANDOFF_DIR)/$(1)/$(1)_typ.lib LIB_FAST=$(HANDOFF_DIR)/$(1)/$(1)_fast.lib \
	$(STA) -no_init -exit flow/handoff/check_liberty.tcl)
@grep -E '^(PASS|FAIL|clock to)' $(HANDOFF_LOGS)/$(1)/check_liberty.log
endef
