# ============================================================================
# bank_signoff.mk  --  slice bank hand-off views and sign-off run
# ============================================================================

BANK_FINAL_VIEWS := $(BANK_WORK)/views/6_final
BANK_SIGNOFF_OUT ?= build/signoff/slice_bank

KIT_LIB  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist

view_libs_slow := $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib
view_libs_typ  := $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB)_typ_1p20V_25C.lib
view_libs_fast := $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib

.PHONY: bank-views bank-signoff

# ---- hand-off views --------------------------------------------------------
# The top reads these with BANK_ABSTRACT=6_final. Each corner is written in
# a session of its own.
bank-views: $(foreach corner,slow typ fast,$(BANK_FINAL_VIEWS)/slice_bank_$(corner).lib)

$(BANK_FINAL_VIEWS)/slice_bank_%.lib: $(BANK_WORK)/results/6_final.odb flow/common/final_views.tcl
	mkdir -p $(BANK_FINAL_VIEWS)
	DESIGN_NAME=slice_bank VIEW_CORNER=$* VIEW_LIBS="$(view_libs_$*)" \
	  VIEW_DB=$(BANK_WORK)/results/6_final.odb VIEW_SPEF=$(BANK_WORK)/results/6_final.spef \
	  VIEW_SDC=$(BANK_SDC) VIEW_CLOCK_PORTS=core_clk VIEW_DIR=$(BANK_FINAL_VIEWS) \
	  openroad -exit -no_splash -threads $(FLOW_CORES) flow/common/final_views.tcl \
	  > $(BANK_FINAL_VIEWS)/slice_bank_$*.log 2>&1

# ---- sign-off --------------------------------------------------------------
bank-signoff:
	$(SIGNOFF) run signoff/slice_bank.toml -j $(FLOW_CORES) -D bank_run=$(BANK_RUN) --record --out $(BANK_SIGNOFF_OUT)
