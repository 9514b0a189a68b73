include flow/common.mk

TOP_DIR := $(BUILD)/caf_top
TOP_FLOW := flow/top

# SOURCES
# caf_part is a black box here; its RTL is read for the ports only.
TOP_RTL ?= rtl/caf_pkg.sv rtl/caf_coef_pkg.sv rtl/caf_top.sv $(sort $(wildcard rtl/top_*.sv)) \
	rtl/caf_part.sv $(sort $(wildcard rtl/part_*.sv)) rtl/caf_sram_256x64.sv rtl/caf_sram_256x16.sv rtl/caf_sram_256x32.sv \
	rtl/caf_sram_64x64.sv rtl/caf_clock_gate.sv rtl/caf_sync.sv rtl/caf_reset_sync.sv
TOP_SDC := constraints/caf_top_func.sdc constraints/caf_top_shift.sdc constraints/caf_top_common.sdc

# PARTITION VIEWS
# From part-abstract; a scratch abstract in $(TOP_DIR)/scratch serves until then.
PART_VIEWS ?= $(BUILD)/caf_part/views
export PART_LEF ?= $(PART_VIEWS)/caf_part.lef
export PART_LIB_SLOW ?= $(PART_VIEWS)/caf_part_slow.lib
export PART_LIB_FAST ?= $(PART_VIEWS)/caf_part_fast.lib
TOP_SETUP := $(call stamp,$(TOP_FLOW)/platform.tcl flow/outline.tcl $(PART_LEF) $(PART_LIB_SLOW) $(PART_LIB_FAST))

.PHONY: top-synth top-floorplan top-pdn top-place top-clean
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/4_place.odb

# 1 SYNTHESIS
$(TOP_DIR)/1_synth.v: $(call stamp,flow/synth.tcl $(TOP_RTL)) $(call value_stamp,top_rtl,$(TOP_RTL))
	@echo "top-synth"
	@$(call run,$(TOP_DIR)/logs/1_synth.log,env SYNTH_TOP=caf_top SYNTH_OUTPUT=$@ \
		SYNTH_RTL="$(TOP_RTL)" SYNTH_CELL_LIB=$(CELL_LIB_SLOW) SYNTH_BLACKBOXES=caf_part \
		SYNTH_MACRO_LIBS="$(call sram_lib,64x64 256x64 256x16 256x32,slow_1p08V_125C)" SYNTH_PERIOD_PS=7500 \
		$(YOSYS) -c flow/synth.tcl)
	@cat $(TOP_DIR)/1_synth.cells.txt

# 2 FLOORPLAN
$(TOP_DIR)/2_floorplan.odb: $(call stamp,$(TOP_DIR)/1_synth.v $(TOP_FLOW)/2_floorplan.tcl) $(TOP_SETUP)
	@echo "top-floorplan"
	@$(call run,$(TOP_DIR)/logs/2_floorplan.log,env SYNTH_NETLIST=$(TOP_DIR)/1_synth.v OUTPUT_DB=$@ \
		$(OPENROAD) -no_init -exit $(TOP_FLOW)/2_floorplan.tcl)
	@tail -8 $(TOP_DIR)/logs/2_floorplan.log

# 3 POWER GRID
$(TOP_DIR)/3_pdn.odb: $(call stamp,$(TOP_DIR)/2_floorplan.odb $(TOP_FLOW)/3_pdn.tcl) $(TOP_SETUP)
	@echo "top-pdn"
	@$(call run,$(TOP_DIR)/logs/3_pdn.log,env INPUT_DB=$(TOP_DIR)/2_floorplan.odb OUTPUT_DB=$@ \
		$(OPENROAD) -no_init -exit $(TOP_FLOW)/3_pdn.tcl)

# 4 PLACEMENT
$(TOP_DIR)/4_place.odb: $(call stamp,$(TOP_DIR)/3_pdn.odb $(TOP_FLOW)/4_place.tcl flow/part/check.tcl $(TOP_SDC)) $(TOP_SETUP)
	@echo "top-place"
	@$(call run,$(TOP_DIR)/logs/4_place.log,env INPUT_DB=$(TOP_DIR)/3_pdn.odb OUTPUT_DB=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit $(TOP_FLOW)/4_place.tcl)
	@grep -E '^(PASS|FAIL|chain|T utilization|worst slack|tns)' $(TOP_DIR)/logs/4_place.log
	@mkdir -p runs && cp $(TOP_DIR)/4_place.png runs/caf_top_4_place.png

top-clean:
	rm -rf $(TOP_DIR)/[0-9]_* $(TOP_DIR)/logs

# ROUTING
# Detailed routing starts only from a global route without overflow.
.PHONY: top-groute top-route top-final top-gds
top-groute: $(TOP_DIR)/6_groute.odb
top-route: $(TOP_DIR)/6_route.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds
$(TOP_DIR)/6_groute.odb: $(call stamp,$(TOP_DIR)/5_cts.odb $(TOP_FLOW)/6_route.tcl $(TOP_SDC)) $(TOP_SETUP)
	@echo "top-groute"
	@$(call run,$(TOP_DIR)/logs/6_groute.log,env ROUTE_STEP=global INPUT_DB=$(TOP_DIR)/5_cts.odb OUTPUT_DB=$@ \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(TOP_FLOW)/6_route.tcl)
	@grep -E '^(global route|after|partition (edge|input))|GRT-0012|ANT-0002' $(TOP_DIR)/logs/6_groute.log

# The detail step runs with glibc's malloc perturbation, so that every block
# the tools allocate starts with the same byte pattern rather than with what
# the detailed router's threads left in the heap. Without it, the first ECO
# round's incremental global route wrote 277,722, 277,723 or 277,727 guides
# from the same database and the same 859 edits (runs E4, C13 and C14), while
# the same kind of ECO in a fresh session repeated exactly (K1 to K6). With
# it, K7 and K8 wrote C13's route database byte for byte (record "Repeat runs
# C13 and C14").
TOP_ROUTE_TUNABLES := glibc.malloc.perturb=165
$(TOP_DIR)/6_route.odb: $(call stamp,$(TOP_DIR)/6_groute.odb $(TOP_FLOW)/6_route.tcl flow/extract.tcl) $(TOP_SETUP) \
		$(call value_stamp,top_route_tunables,$(TOP_ROUTE_TUNABLES))
	@echo "top-route"
	@$(call run,$(TOP_DIR)/logs/6_route.log,env GLIBC_TUNABLES=$(TOP_ROUTE_TUNABLES) ROUTE_STEP=detail INPUT_DB=$(TOP_DIR)/6_groute.odb OUTPUT_DB=$@ \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(TOP_FLOW)/6_route.tcl)
	@grep -E '^(detailed route|routed|timing eco)' $(TOP_DIR)/logs/6_route.log

# FINAL DATABASE, PARASITICS, NETLIST AND GDS
$(TOP_DIR)/6_final.odb: $(call stamp,$(TOP_DIR)/6_route.odb $(TOP_FLOW)/6_final.tcl flow/extract.tcl) $(TOP_SETUP)
	@echo "top-final"
	@$(call run,$(TOP_DIR)/logs/6_final.log,env INPUT_DB=$(TOP_DIR)/6_route.odb OUTPUT_DB=$@ \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(TOP_FLOW)/6_final.tcl)
	@grep -E '^final' $(TOP_DIR)/logs/6_final.log

$(TOP_DIR)/6_final.gds: $(call stamp,$(TOP_DIR)/6_final.odb flow/gds.py $(BUILD)/caf_part/6_final.gds)
	@echo "top-gds"
	@$(call run,$(TOP_DIR)/logs/6_gds.log,$(call stream,$(TOP_DIR)/6_final.def,caf_top,\
		$(TECH_LEF) $(CELL_LEF) $(call sram_lef,64x64) $(PART_LEF),\
		$(CELL_GDS) $(call sram_gds,64x64 256x64 256x16 256x32) $(BUILD)/caf_part/6_final.gds,$@))
	@tail -1 $(TOP_DIR)/logs/6_gds.log

# HAND-OFF VIEWS
.PHONY: top-views
top-views: $(TOP_DIR)/6_final.gds
	mkdir -p $(TOP_DIR)/views
	cp $(TOP_DIR)/6_final.v $(TOP_DIR)/views/caf_top.v
	cp $(TOP_DIR)/6_final_slow.spef $(TOP_DIR)/views/caf_top_slow.spef
	cp $(TOP_DIR)/6_final_fast.spef $(TOP_DIR)/views/caf_top_fast.spef
	cp $(TOP_DIR)/6_final.def $(TOP_DIR)/views/caf_top.def
	cp $(TOP_DIR)/6_final.gds $(TOP_DIR)/views/caf_top.gds
	cp $(TOP_SDC) $(TOP_DIR)/views/

# 5 CLOCK TREE
# The partition's own insertion delay is read from its clock tree report.
PART_CLOCK_LOG ?= $(BUILD)/caf_part/logs/5_cts.log
.PHONY: top-cts
top-cts: $(TOP_DIR)/5_cts.odb
$(TOP_DIR)/5_cts.odb: $(call stamp,$(TOP_DIR)/4_place.odb $(TOP_FLOW)/5_cts.tcl flow/part/check.tcl $(TOP_SDC) $(PART_CLOCK_LOG)) $(TOP_SETUP)
	@echo "top-cts"
	@$(call run,$(TOP_DIR)/logs/5_cts.log,env INPUT_DB=$(TOP_DIR)/4_place.odb OUTPUT_DB=$@ PART_CLOCK_LOG=$(PART_CLOCK_LOG) \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(TOP_FLOW)/5_cts.tcl)
	@grep -E '^(PASS|FAIL|partition|padding|balance|tree|final|after|legalized|hold buffers|tree and|clock gate)' $(TOP_DIR)/logs/5_cts.log
	@mkdir -p runs && cp $(TOP_DIR)/5_cts.png runs/caf_top_5_cts.png
