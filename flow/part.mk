include flow/common.mk

PART_DIR := $(BUILD)/caf_part
PART_FLOW := flow/part

# SOURCES
PART_RTL ?= rtl/caf_pkg.sv rtl/caf_coef_pkg.sv rtl/caf_part.sv $(sort $(wildcard rtl/part_*.sv)) \
	rtl/caf_sram_256x64.sv rtl/caf_sram_256x16.sv rtl/caf_sram_256x32.sv \
	rtl/caf_clock_gate.sv rtl/caf_sync.sv rtl/caf_reset_sync.sv
PART_SDC := constraints/caf_part_func.sdc constraints/caf_part_shift.sdc constraints/caf_part_ports.sdc
PART_MACROS := 256x64 256x16 256x32
export PART_MACRO_LEFS := $(call sram_lef,$(PART_MACROS))
export PART_MACRO_LIBS_SLOW := $(call sram_lib,$(PART_MACROS),slow_1p08V_125C)
export PART_MACRO_LIBS_TYP := $(call sram_lib,$(PART_MACROS),typ_1p20V_25C)
export PART_MACRO_LIBS_FAST := $(call sram_lib,$(PART_MACROS),fast_1p32V_m55C)
export PART_DIR
export QT_QPA_PLATFORM ?= offscreen

PART_SETUP := $(call stamp,$(PART_FLOW)/setup.tcl flow/outline.tcl $(PART_SDC))

# The partition's stages run at four threads whatever THREADS says, since a
# placement repeats exactly only at a fixed count.
$(PART_DIR)/%: override THREADS = 4

.PHONY: part-synth part-floorplan part-pdn part-place part-abstract part-check part-clean
part-synth: $(PART_DIR)/1_synth.v
part-floorplan: $(PART_DIR)/2_floorplan.odb
part-pdn: $(PART_DIR)/3_pdn.odb
part-place: $(PART_DIR)/4_place.odb
part-abstract: $(PART_DIR)/views/caf_part.lef

# 1 SYNTHESIS
$(PART_DIR)/1_synth.v: $(call stamp,flow/synth.tcl $(PART_RTL)) $(call value_stamp,part_rtl,$(PART_RTL))
	@echo "part-synth"
	@$(call run,$(PART_DIR)/logs/1_synth.log,env SYNTH_TOP=caf_part SYNTH_OUTPUT=$@ \
		SYNTH_RTL="$(PART_RTL)" SYNTH_CELL_LIB=$(CELL_LIB_SLOW) \
		SYNTH_MACRO_LIBS="$(PART_MACRO_LIBS_SLOW)" SYNTH_PERIOD_PS=7500 \
		$(YOSYS) -c flow/synth.tcl)
	@cat $(PART_DIR)/1_synth.cells.txt

# 2 FLOORPLAN
$(PART_DIR)/2_floorplan.odb: $(call stamp,$(PART_DIR)/1_synth.v $(PART_FLOW)/floorplan.tcl) $(PART_SETUP)
	@echo "part-floorplan"
	@$(call run,$(PART_DIR)/logs/2_floorplan.log,$(OPENROAD) -no_init -exit $(PART_FLOW)/floorplan.tcl)

# 3 POWER GRID
$(PART_DIR)/3_pdn.odb: $(call stamp,$(PART_DIR)/2_floorplan.odb $(PART_FLOW)/pdn.tcl) $(PART_SETUP)
	@echo "part-pdn"
	@$(call run,$(PART_DIR)/logs/3_pdn.log,$(OPENROAD) -no_init -exit $(PART_FLOW)/pdn.tcl)

# 4 PLACEMENT
$(PART_DIR)/4_place.odb: $(call stamp,$(PART_DIR)/3_pdn.odb $(PART_FLOW)/place.tcl $(PART_FLOW)/check.tcl) $(PART_SETUP)
	@echo "part-place"
	@$(call run,$(PART_DIR)/logs/4_place.log,$(OPENROAD) -no_init -exit $(PART_FLOW)/place.tcl)

# 5 ABSTRACT
# The top starts from the views of the partition after its clock tree, and
# sign-off takes them from the final database (PART_ABSTRACT_FROM=6_final).
PART_ABSTRACT_FROM ?= 5_cts
export PART_ABSTRACT_FROM
PART_VIEW_FILES := $(addprefix $(PART_DIR)/views/,caf_part.lef caf_part_fast.lib caf_part_typ.lib caf_part_slow.lib)
$(PART_VIEW_FILES) &: $(call stamp,$(PART_DIR)/$(PART_ABSTRACT_FROM).odb $(PART_FLOW)/abstract.tcl) \
		$(call value_stamp,part_abstract_from,$(PART_ABSTRACT_FROM)) $(PART_SETUP)
	@echo "part-abstract from $(PART_ABSTRACT_FROM)"
	@$(call run,$(PART_DIR)/logs/5_abstract_fast.log,env CORNER=fast $(OPENROAD) -no_init -exit $(PART_FLOW)/abstract.tcl)
	@$(call run,$(PART_DIR)/logs/5_abstract_typ.log,env CORNER=typ $(OPENROAD) -no_init -exit $(PART_FLOW)/abstract.tcl)
	@$(call run,$(PART_DIR)/logs/5_abstract_slow.log,env CORNER=slow $(OPENROAD) -no_init -exit $(PART_FLOW)/abstract.tcl)

# CHECKS
# Fails on an unconstrained endpoint, an SDC name that matches nothing, an
# illegal or overlapping macro and an unconnected supply pin.
PART_CHECK_ODB ?= $(PART_DIR)/4_place.odb
part-check: $(PART_CHECK_ODB)
	@for mode in func shift; do \
		$(call run,$(PART_DIR)/logs/check_$$mode.log,env CHECK_ODB=$(PART_CHECK_ODB) \
			CHECK_SDC=constraints/caf_part_$$mode.sdc $(OPENROAD) -no_init -exit $(PART_FLOW)/check.tcl) || exit 1; \
		grep -E '^(PASS|FAIL)' $(PART_DIR)/logs/check_$$mode.log | sed "s/^/$$mode: /"; \
	done

part-clean:
	rm -rf $(PART_DIR)

# CLOCK TREE
.PHONY: part-cts part-groute part-route
part-cts: $(PART_DIR)/5_cts.odb
$(PART_DIR)/5_cts.odb: $(call stamp,$(PART_DIR)/4_place.odb $(PART_FLOW)/cts.tcl $(PART_FLOW)/check.tcl) $(PART_SETUP)
	@echo "part-cts"
	@$(call run,$(PART_DIR)/logs/5_cts.log,$(OPENROAD) -no_init -exit $(PART_FLOW)/cts.tcl)
	@grep -E '^(tree|final|after|hold buffers|tree and)' $(PART_DIR)/logs/5_cts.log

# ROUTING
# Detailed routing starts only from a global route without overflow, and
# always runs on exactly four threads.
part-groute: $(PART_DIR)/6_groute.odb
part-route: $(PART_DIR)/6_route.odb
$(PART_DIR)/6_groute.odb: $(call stamp,$(PART_DIR)/5_cts.odb $(PART_FLOW)/route.tcl $(PART_FLOW)/check.tcl) $(PART_SETUP)
	@echo "part-groute"
	@$(call run,$(PART_DIR)/logs/6_groute.log,env ROUTE_STEP=global $(OPENROAD) -no_init -exit $(PART_FLOW)/route.tcl)
	@grep -E '^(global route|after antenna|port diodes)|GRT-0012|ANT-0002' $(PART_DIR)/logs/6_groute.log

# The detail step runs with the same malloc perturbation as the top's. The
# partition's route database has repeated without it (C12 to C15), and K10
# wrote that same database with it.
PART_ROUTE_TUNABLES := glibc.malloc.perturb=165
$(PART_DIR)/6_route.odb: $(call stamp,$(PART_DIR)/6_groute.odb $(PART_FLOW)/route.tcl flow/extract.tcl) $(PART_SETUP) \
		$(call value_stamp,part_route_tunables,$(PART_ROUTE_TUNABLES))
	@echo "part-route"
	@$(call run,$(PART_DIR)/logs/6_route.log,env GLIBC_TUNABLES=$(PART_ROUTE_TUNABLES) ROUTE_STEP=detail THREADS=4 $(OPENROAD) -no_init -exit $(PART_FLOW)/route.tcl)
	@grep -E '^(detailed route|routed|timing eco)' $(PART_DIR)/logs/6_route.log

# FINAL DATABASE, PARASITICS AND NETLIST
.PHONY: part-final part-gds
part-final: $(PART_DIR)/6_final.odb
part-gds: $(PART_DIR)/6_final.gds
$(PART_DIR)/6_final.odb: $(call stamp,$(PART_DIR)/6_route.odb $(PART_FLOW)/final.tcl flow/extract.tcl) $(PART_SETUP)
	@echo "part-final"
	@$(call run,$(PART_DIR)/logs/6_final.log,$(OPENROAD) -no_init -exit $(PART_FLOW)/final.tcl)
	@grep -E '^final' $(PART_DIR)/logs/6_final.log

# GDS
$(PART_DIR)/6_final.gds: $(call stamp,$(PART_DIR)/6_final.odb flow/gds.py)
	@echo "part-gds"
	@$(call run,$(PART_DIR)/logs/6_gds.log,$(call stream,$(PART_DIR)/6_final.def,caf_part,\
		$(TECH_LEF) $(CELL_LEF) $(PART_MACRO_LEFS),$(CELL_GDS) $(call sram_gds,$(PART_MACROS)),$@))
	@tail -1 $(PART_DIR)/logs/6_gds.log

# HAND-OFF VIEWS
# LEF and one Liberty a corner from the final database (make part-views
# PART_ABSTRACT_FROM=6_final), with the netlist, parasitics and constraints.
.PHONY: part-views
part-views: $(PART_VIEW_FILES) $(PART_DIR)/6_final.gds
	cp $(PART_DIR)/6_final.v $(PART_DIR)/views/caf_part.v
	cp $(PART_DIR)/6_final_slow.spef $(PART_DIR)/views/caf_part_slow.spef
	cp $(PART_DIR)/6_final_fast.spef $(PART_DIR)/views/caf_part_fast.spef
	cp $(PART_DIR)/6_final.gds $(PART_DIR)/views/caf_part.gds
	cp $(PART_SDC) $(PART_DIR)/views/
