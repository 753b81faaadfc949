# ============================================================================
# flow.mk  --  ORFS runs of the slice bank and the top
# ============================================================================

# Each run has its own folder under build/flow/LEVEL/RUN. The thread count
# is pinned, so that a run repeats exactly.
BANK_RUN      ?= base
TOP_RUN       ?= base
BANK_ABSTRACT ?= 4_cts
FLOW_CORES    := 4

BANK_WORK  := build/flow/bank/$(BANK_RUN)
TOP_WORK   := build/flow/top/$(TOP_RUN)
BANK_VIEWS := $(BANK_WORK)/views/$(BANK_ABSTRACT)

orfs = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk NUM_CORES=$(FLOW_CORES) \
  WORK_HOME=$(CURDIR)/$(2) FLOW_VARIANT=$(notdir $(2)) \
  RESULTS_DIR=$(CURDIR)/$(2)/results LOG_DIR=$(CURDIR)/$(2)/logs \
  REPORTS_DIR=$(CURDIR)/$(2)/reports OBJECTS_DIR=$(CURDIR)/$(2)/objects

top_orfs = $(call orfs,top,$(TOP_WORK)) BANK_VIEWS=$(CURDIR)/$(BANK_VIEWS)

# ORFS follows only the SDC that it is given, so that file is touched
# whenever the interface constraints that it sources change.
BANK_SDC := flow/bank/slice_bank_func.sdc
TOP_SDC  := flow/top/dsirx_func.sdc

$(BANK_SDC): flow/bank/slice_bank_interface.sdc
	touch $@

$(TOP_SDC): flow/top/dsirx_interface.sdc
	touch $@

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-final bank-abstract bank-early
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-early floorplan-check layout-picture flow-ci

# ---- slice bank ------------------------------------------------------------
bank-synth: $(BANK_SDC)
	$(call orfs,bank,$(BANK_WORK)) synth

bank-floorplan: $(BANK_SDC)
	$(call orfs,bank,$(BANK_WORK)) floorplan

bank-place: $(BANK_SDC)
	$(call orfs,bank,$(BANK_WORK)) place

bank-cts: $(BANK_SDC)
	$(call orfs,bank,$(BANK_WORK)) cts

bank-route: $(BANK_SDC)
	$(call orfs,bank,$(BANK_WORK)) route

bank-final: $(BANK_SDC)
	$(call orfs,bank,$(BANK_WORK)) finish

bank-early: bank-place
	$(SIGNOFF) run signoff/slice_bank.toml --early $(BANK_WORK)/results/3_place.odb

# One session a corner, so that each view keeps its own clock-to-output.
# The views are rebuilt only when the bank's database is newer.
BANK_VIEW_FILES := $(foreach corner,slow typ fast,$(BANK_VIEWS)/slice_bank_$(corner).lib)

bank-abstract: $(if $(filter 3_place,$(BANK_ABSTRACT)),bank-place,bank-cts)
	$(MAKE) --no-print-directory $(BANK_VIEW_FILES)

$(BANK_VIEWS)/slice_bank_%.lib: $(BANK_WORK)/results/$(BANK_ABSTRACT).odb
	$(call orfs,bank,$(BANK_WORK)) ABSTRACT_SOURCE=$(BANK_ABSTRACT) CORNERS=$* do-generate_abstract
	mkdir -p $(BANK_VIEWS)
	cp $(BANK_WORK)/results/slice_bank_$*.lib $(BANK_WORK)/results/slice_bank.lef $(BANK_VIEWS)/

# ---- top -------------------------------------------------------------------
# The top reads the slice bank as a hard macro, from the abstract of the
# bank's run at the stage that BANK_ABSTRACT names (6_final for sign-off).
top-synth: bank-abstract $(TOP_SDC)
	$(top_orfs) synth

top-floorplan: bank-abstract $(TOP_SDC)
	$(top_orfs) floorplan

top-place: bank-abstract $(TOP_SDC)
	$(top_orfs) place

top-cts: bank-abstract $(TOP_SDC)
	$(top_orfs) cts

top-route: bank-abstract $(TOP_SDC)
	$(top_orfs) route

top-final: bank-abstract $(TOP_SDC)
	$(top_orfs) finish

top-early: top-place
	$(SIGNOFF) run signoff/dsirx.toml --early $(TOP_WORK)/results/3_place.odb -D bank_views=$(BANK_VIEWS)

# ---- checks and pictures ---------------------------------------------------
floorplan-check:
	CHECK_LEVEL=bank CHECK_ODB=$(BANK_WORK)/results/3_place.odb \
	  openroad -exit -no_splash -threads $(FLOW_CORES) scripts/floorplan_check.tcl
	if [ -f $(TOP_WORK)/results/3_place.odb ]; then \
	  CHECK_LEVEL=top CHECK_ODB=$(TOP_WORK)/results/3_place.odb \
	    openroad -exit -no_splash -threads $(FLOW_CORES) scripts/floorplan_check.tcl; \
	fi

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

layout-picture:
	echo "read_db $(TOP_WORK)/results/3_place.odb; write_def $(TOP_WORK)/results/3_place.def" \
	  > $(TOP_WORK)/write_def.tcl
	openroad -exit -no_splash $(TOP_WORK)/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=$(TOP_WORK)/results/3_place.def -rd width=1200 \
	  -rd lefs="$(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(BANK_VIEWS)/slice_bank.lef" \
	  -rd out=doc/images/dsirx_placed.png

# CI places the bank and judges both levels early. The top is judged on its
# synthesized netlist, with the bank's views taken from its placement.
flow-ci:
	$(MAKE) bank-early floorplan-check
	$(MAKE) top-synth BANK_ABSTRACT=3_place
	$(SIGNOFF) run signoff/dsirx.toml --early $(TOP_WORK)/results/1_2_yosys.v \
	  -D bank_views=$(BANK_WORK)/views/3_place
