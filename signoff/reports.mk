# ============================================================================
# reports.mk  --  power, IR and BIST records of the final netlists
# ============================================================================

# Included after own.mk, whose netlist bench, activity runs and check
# macros the records share.
REPORTS_DIR     ?= build/reports
REPORTS_LABEL   ?= top $(TOP_RUN), bank $(BANK_RUN)
REPORTS_WORK    := $(OWN_WORK)/reports
REPORTS_THREADS ?= $(OWN_CORES)

.PHONY: power-reports bist-netlist bad-bist-netlist

# ============================================================================
# Power of the three runs and static IR drop
# ============================================================================

# The activity folder is the power and IR checks' own, so the records
# reuse their bench runs and give the same figures.
power-reports:
	@mkdir -p $(REPORTS_WORK)
	@set -o pipefail; ( $(if $(SIM_NETLISTS),$(OWN_MAKE) $(NETLIST_HARNESS) &&) \
	  $(PYTHON_EXE) scripts/power_report.py --label "$(REPORTS_LABEL)" --harness $(NETLIST_HARNESS) \
	  --activity $(ACTIVITY) --top-db $(TOP_FINAL_DB) --bank-db $(BANK_FINAL_DB) \
	  --spef $(TOP_FINAL_SPEF) --bank-spef $(BANK_FINAL_SPEF) --sdc flow/top/dsirx_func.sdc \
	  --top-sdc flow/top/dsirx_%.sdc --bank-sdc flow/bank/slice_bank_%.sdc --top-taps $(TOP_TAPS) \
	  --work $(REPORTS_WORK)/power --out $(REPORTS_DIR) --threads $(REPORTS_THREADS) $(POWER_NETLISTS) ) 2>&1 \
	  | tee $(REPORTS_WORK)/power-reports.log

# ============================================================================
# BIST on the final netlist
# ============================================================================

# The netlist bench of own.mk, built again with the BIST probe bound in
# beside its own probes.
BIST_HARNESS     := $(OWN_WORK)/harness_bist_$(SIM_VIEW)/bench
BIST_PROBES      := $(PROBES) scripts/bist_probe.sv
BIST_FAULT       ?=
BIST_FAULT_VALUE ?= 0
BIST_RECORD      := $(if $(BIST_FAULT),$(REPORTS_WORK)/bist_fault.txt,$(REPORTS_DIR)/bist_netlist.txt)

bist-netlist:
	$(call run_check,bist-netlist,$(if $(SIM_NETLISTS),,echo "bist-netlist: no final netlist $(TOP_FINAL_V)"; echo FAIL; exit 1;) \
	  $(OWN_MAKE) HARNESS=$(BIST_HARNESS) PROBES="$(BIST_PROBES)" $(BIST_HARNESS) && \
	  $(PYTHON_EXE) scripts/bist_report.py --label "$(REPORTS_LABEL)" --harness $(BIST_HARNESS) \
	  --log $(REPORTS_WORK)/bist$(if $(BIST_FAULT),_fault).log --out $(BIST_RECORD) \
	  $(if $(BIST_FAULT),--fault $(BIST_FAULT) --fault-value $(BIST_FAULT_VALUE)) $(SIM_NETLISTS))

# Bit 17 of the odd SRAM of bank 2 reads 0 while BIST runs.
bad-bist-netlist:
	$(call expect_failure,bist-netlist,bist-netlist BIST_FAULT=u_bank2.u_sram_odd BIST_FAULT_VALUE=0,bist_fail rose at .* with u_bank2.u_sram_odd A_DOUT\[17\] stuck at 0)
