ifndef COMMON_MK
COMMON_MK := 1

# TOOLS
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
export THREADS

# KIT
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_DIR := $(KIT)/sg13g2_stdcell
SRAM_DIR := $(KIT)/sg13g2_sram
export TECH_LEF := $(CELL_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(CELL_DIR)/lef/sg13g2_stdcell.lef
export CELL_LIB_SLOW := $(CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export CELL_LIB_TYP := $(CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export CELL_LIB_FAST := $(CELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The SRAMs' fast view is characterised at -55 C, the cells' at -40 C.
sram_lef = $(foreach m,$(1),$(SRAM_DIR)/lef/RM_IHPSG13_1P_$(m)_c2_bm_bist.lef)
sram_lib = $(foreach m,$(1),$(SRAM_DIR)/lib/RM_IHPSG13_1P_$(m)_c2_bm_bist_$(2).lib)
sram_gds = $(foreach m,$(1),$(SRAM_DIR)/gds/RM_IHPSG13_1P_$(m)_c2_bm_bist.gds)
CELL_GDS := $(CELL_DIR)/gds/sg13g2_stdcell.gds
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT

# GDS: $(call stream,DEF,TOP,LEFS,GDS FILES,OUTPUT)
stream = klayout -b -r flow/gds.py -rd pdk_root=$(PDK_ROOT) -rd def_file=$(1) -rd top=$(2) \
	-rd lefs="$(3)" -rd gds_files="$(4)" -rd out=$(5)

# CONTENT STAMPS
# A stage depends on stamps of its inputs instead of the inputs themselves.
# Each stamp is rewritten only when the file's content hash changes, so a
# touched but unchanged file reruns nothing.
HASH_DIR ?= $(BUILD)/hash
stamp = $(addprefix $(HASH_DIR)/,$(addsuffix .sha,$(1)))

$(HASH_DIR)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# A stamp on a value, such as a file list or a setting: $(call value_stamp,NAME,VALUE)
# It is rewritten only when a target that depends on it is built, so a make
# of another target with another value leaves it alone.
value_stamp = $(eval $(call value_rule,$(1),$(2)))$(HASH_DIR)/$(1).value
define value_rule
$(HASH_DIR)/$(1).value: FORCE
	@mkdir -p $$(@D)
	@echo '$(2)' | cmp -s - $$@ || echo '$(2)' > $$@
endef

# Runs one stage with its log, time and peak memory: $(call run,LOG,COMMAND)
run = mkdir -p $(dir $(1)) && /usr/bin/time -f 'STAGE %e s, %M kB' -o $(1).time $(2) > $(1) 2>&1 \
	|| { tail -30 $(1); echo "failed, see $(1)"; exit 1; }; cat $(1).time

.PHONY: FORCE
FORCE:

endif
