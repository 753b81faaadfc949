# ============================================================================
# own.mk  --  the project's own sign-off scripts
# ============================================================================

BANK_RUN ?= base
TOP_RUN  ?= base
OWN_CORES := 4
OWN_WORK  := build/own
OWN_MAKE  := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
PYTHON_EXE ?= python3

BANK_RESULTS := build/flow/bank/$(BANK_RUN)/results
TOP_RESULTS  := build/flow/top/$(TOP_RUN)/results
KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS  := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
CELL_MODELS  := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

json_list = $(shell $(PYTHON_EXE) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES   := $(call json_list,d["files"])
BENCH_FILES := $(call json_list,d["bench"]["files"])

# The final database of a level, else its latest stage from placement on.
level_db = $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 5_1_grt.odb 4_cts.odb 3_place.odb 3_5_place_dp.odb)) \
  $(1)/6_final.odb)

BANK_DB ?= $(call level_db,$(BANK_RESULTS))
TOP_DB  ?= $(call level_db,$(TOP_RESULTS))

.PHONY: own-checks own-bad-inputs
.PHONY: check-gating check-four-state check-four-state-rtl check-four-state-netlist check-scan-shift
.PHONY: check-sram-select check-power-ratio check-ir check-flat-timing
.PHONY: bad-gating bad-four-state bad-scan-shift bad-sram-select bad-power-ratio bad-ir bad-flat-timing
.PHONY: check-antenna-strict bad-antenna-strict
.PHONY: check-fifo-reset bad-fifo-reset

# A check passes only when it exits with 0 and its last line reads PASS, so
# that a crash, a missing tool or a time-out fails as well.
define run_check
	@mkdir -p $(OWN_WORK)
	@set -o pipefail; ( $(2) ) 2>&1 | tee $(OWN_WORK)/$(1).log; status=$$?; \
	last=$$(tail -n 1 $(OWN_WORK)/$(1).log); \
	if [ $$status -ne 0 ] || [ "$$last" != PASS ]; then \
	  if [ "$$last" != FAIL ]; then echo "$(1): stopped without a verdict (exit $$status)"; echo FAIL; fi; \
	  exit 1; \
	fi
endef

# Inputs that the checks make for themselves, built inside the check so that
# their failure is the check's.
build_first = $(if $(1),$(OWN_MAKE) $(1) &&)

# A bad input must make its check fail, and for the reason that the input
# was written to show, not for a missing tool or file.
define expect_failure
	@mkdir -p $(OWN_WORK)
	@echo "---- $(1) on a bad input, which must fail"
	@if $(OWN_MAKE) $(2) >$(OWN_WORK)/$(1).bad.log 2>&1; then \
	  cat $(OWN_WORK)/$(1).bad.log; echo "$(1): the bad input passed"; exit 1; \
	fi
	@grep -v '^make' $(OWN_WORK)/$(1).bad.log | tail -n 6
	@grep -q -E '$(3)' $(OWN_WORK)/$(1).bad.log || { echo "$(1): failed, but not with '$(3)'"; exit 1; }
	@echo "$(1): failed on the bad input as it must"
endef

own-checks:
	@failed=0; \
	for check in check-gating check-four-state check-scan-shift check-sram-select \
	             check-power-ratio check-ir check-flat-timing check-antenna-strict check-fifo-reset; do \
	  $(OWN_MAKE) $$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed failed"; [ $$failed -eq 0 ]

own-bad-inputs: bad-gating bad-four-state bad-scan-shift bad-sram-select bad-power-ratio bad-ir bad-flat-timing \
  bad-antenna-strict bad-fifo-reset

# ---- netlists written from a database --------------------------------------
# Written afresh on every call, from the final database or the placement.
define write_netlist
	@mkdir -p $(OWN_WORK)/netlist
	@test -f "$(1)" || { echo "no database $(1)"; exit 1; }
	@echo "netlist $(2) from $(1)"
	@echo "read_db $(1); write_verilog $(2)" > $(2:.v=.tcl)
	@openroad -exit -no_splash -threads $(OWN_CORES) $(2:.v=.tcl) > $(2:.v=.log) 2>&1 \
	  || { tail -n 5 $(2:.v=.log); exit 1; }
endef

.PHONY: $(OWN_WORK)/netlist/bank.v $(OWN_WORK)/netlist/top.v
$(OWN_WORK)/netlist/bank.v:
	$(call write_netlist,$(BANK_DB),$@)

$(OWN_WORK)/netlist/top.v:
	$(call write_netlist,$(TOP_DB),$@)

BANK_NETLIST ?= $(OWN_WORK)/netlist/bank.v
TOP_NETLIST  ?= $(OWN_WORK)/netlist/top.v

# ============================================================================
# Clock gating
# ============================================================================

GATING_NETLISTS ?= $(TOP_NETLIST) $(BANK_NETLIST)
GATING_TOP      ?= dsirx

check-gating:
	$(call run_check,check-gating,$(call build_first,$(filter $(OWN_WORK)/%,$(GATING_NETLISTS))) \
	  GATING_NETLISTS="$(GATING_NETLISTS)" GATING_TOP=$(GATING_TOP) \
	  sta -no_splash -exit -threads $(OWN_CORES) scripts/check_gating.tcl)

bad-gating:
	$(call expect_failure,check-gating,check-gating GATING_NETLISTS=tests/cases/gating_ungated.v GATING_TOP=gating_ungated,80.0% of flops behind a clock gate)

# ============================================================================
# Four-state simulation after reset
# ============================================================================

FOUR_STATE_RTL      ?= $(RTL_FILES)
FOUR_STATE_NETLISTS ?= $(TOP_RESULTS)/1_2_yosys.v $(BANK_RESULTS)/1_2_yosys.v
four_state_run = iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o $(OWN_WORK)/$(1).vvp \
  $(2) tests/four_state_tb.sv $(CELL_MODELS) $(SRAM_MODELS) 2>&1 | grep -v 'sorry:' ; \
  test -f $(OWN_WORK)/$(1).vvp && timeout 600 vvp -n $(OWN_WORK)/$(1).vvp

check-four-state: check-four-state-rtl check-four-state-netlist

check-four-state-rtl:
	@rm -f $(OWN_WORK)/four_state_rtl.vvp
	$(call run_check,check-four-state-rtl,$(call four_state_run,four_state_rtl,$(FOUR_STATE_RTL)))

check-four-state-netlist:
	@rm -f $(OWN_WORK)/four_state_netlist.vvp
	$(call run_check,check-four-state-netlist,for netlist in $(FOUR_STATE_NETLISTS); do \
	  test -f $$netlist || { echo "four-state: no synthesized netlist $$netlist"; echo FAIL; exit 1; }; done && \
	  $(call four_state_run,four_state_netlist,rtl/dsirx_pkg.sv $(FOUR_STATE_NETLISTS)))

bad-four-state:
	$(call expect_failure,check-four-state,check-four-state-rtl \
	  FOUR_STATE_RTL="rtl/dsirx_pkg.sv tests/cases/four_state_x_bist_done.sv",bist_done unknown)

# ============================================================================
# Scan shift through every chain
# ============================================================================

SCAN_NETLISTS ?= $(TOP_NETLIST) $(BANK_NETLIST)
SCAN_TOP      ?= dsirx

check-scan-shift:
	$(call run_check,check-scan-shift,$(call build_first,$(filter $(OWN_WORK)/%,$(SCAN_NETLISTS)) $(LIBERTY_MODELS)) \
	  $(PYTHON_EXE) scripts/check_scan_shift.py --top $(SCAN_TOP) --work $(OWN_WORK)/scan_$(SCAN_TOP) \
	  --models "$(NETLIST_CELLS)" $(SCAN_NETLISTS))

bad-scan-shift:
	$(call expect_failure,check-scan-shift,check-scan-shift SCAN_NETLISTS=tests/cases/scan_broken_link.v SCAN_TOP=scan_broken_link,1 +- +pattern broken)

# ============================================================================
# Bench with probes (SRAM selects, activity)
# ============================================================================

# The committed bench runs unchanged. Two modules of the project's own are
# bound into its top: one prints every change of an SRAM select, and the
# other writes a SAIF file of a window when a run asks for it.
TOP_FINAL_V  := $(TOP_RESULTS)/6_final.v
BANK_FINAL_V := $(BANK_RESULTS)/6_final.v
SIM_NETLISTS ?= $(if $(wildcard $(TOP_FINAL_V)),$(TOP_FINAL_V) $(BANK_FINAL_V))
SIM_VIEW     := $(if $(SIM_NETLISTS),netlist,rtl)
HARNESS      := $(OWN_WORK)/harness_$(SIM_VIEW)/bench
PROBES       := scripts/sram_select_probe.sv scripts/activity_probe.sv

# Verilator ignores the specify blocks of the kit's cell models, and their
# flops then never load. Netlists run on models that Yosys builds from the
# typical Liberty instead, with the two clock gates written by hand.
LIBERTY_MODELS := $(OWN_WORK)/cell_models/sg13g2_liberty.v
NETLIST_CELLS  := $(LIBERTY_MODELS) scripts/clock_gate_cells.v

$(LIBERTY_MODELS): $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(dir $@)
	yosys -q -l $(@:.v=.log) -p "read_liberty -ignore_miss_func -ignore_miss_dir $<; write_verilog -noattr $@" \
	  || { rm -f $@; exit 1; }

# The bench is left out of the SAIF trace (scripts/netlist_trace.vlt), and
# with it the module that it instantiates. The top's netlist is therefore
# renamed dsirx_netlist and placed as u_netlist in a wrapper named dsirx,
# whose instance is traced with everything below it. The bench then takes
# about 25 minutes to build at this size, most of it in Verilator itself.
NETLIST_TOP     := $(firstword $(SIM_NETLISTS))
NETLIST_WRAPPED := $(dir $(HARNESS))dsirx_netlist.v
HARNESS_SOURCES := $(if $(SIM_NETLISTS),rtl/dsirx_pkg.sv $(NETLIST_WRAPPED) $(wordlist 2,9,$(SIM_NETLISTS)) \
  $(NETLIST_CELLS),$(RTL_FILES) $(CELL_MODELS))

# The list of inputs is kept beside the harness, so that a bench built from
# other netlists is built again even when they are older.
HARNESS_LIST := $(dir $(HARNESS))sources.txt
.PHONY: own-always
$(HARNESS_LIST): own-always
	@mkdir -p $(dir $@)
	@echo "$(SIM_NETLISTS) $(HARNESS_SOURCES)" | cmp -s - $@ || echo "$(SIM_NETLISTS) $(HARNESS_SOURCES)" > $@

$(NETLIST_WRAPPED): $(NETLIST_TOP) $(HARNESS_LIST)
	@mkdir -p $(dir $@)
	sed 's/^module dsirx (/module dsirx_netlist (/' $< > $@
	awk '/^module dsirx \(/ {top = 1} top && ($$1 == "wire" || $$1 == "assign" || $$1 ~ /^sg13g2_/) {exit} top {print}' \
	  $< >> $@
	printf '  dsirx_netlist u_netlist (.*);\nendmodule\n' >> $@
	@test $$(grep -c -E '^module dsirx(_netlist)? \(' $@) -eq 2 || { rm -f $@; echo "no module dsirx in $<"; exit 1; }

# A netlist gives over 100 MB of C++, so it is compiled at -O1 to keep the
# build short. Most cells are named _N_, which Verilator leaves out of the
# SAIF file unless told otherwise.
$(HARNESS): $(HARNESS_SOURCES) $(BENCH_FILES) $(PROBES) $(HARNESS_LIST) scripts/netlist_trace.vlt
	@mkdir -p $(dir $@)
	verilator --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL $(if $(SIM_NETLISTS),-DNETLIST) \
	  --top-module dsirx_tb --Mdir $(dir $@) -o bench -j $(OWN_CORES) \
	  $(if $(SIM_NETLISTS),-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1") \
	  $(SRAM_MODELS) $(HARNESS_SOURCES) $(BENCH_FILES) $(PROBES) scripts/netlist_trace.vlt > $(dir $@)build.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(dir $@)build.log; exit 1; }

bench_run = timeout 900 $(HARNESS) +test=$(1) +period_ns=7.5 $(2)

# ============================================================================
# SRAM selects in idle and partial update
# ============================================================================

SELECT_IDLE    ?= $(OWN_WORK)/runs_$(SIM_VIEW)/idle.log
SELECT_PARTIAL ?= $(OWN_WORK)/runs_$(SIM_VIEW)/partial.log

$(OWN_WORK)/runs_$(SIM_VIEW)/%.log: $(HARNESS)
	@mkdir -p $(dir $@)
	$(call bench_run,$*) > $@ 2>&1 || true

check-sram-select:
	$(call run_check,check-sram-select,$(call build_first,$(filter $(OWN_WORK)/%,$(SELECT_IDLE) $(SELECT_PARTIAL))) \
	  $(PYTHON_EXE) scripts/check_sram_select.py --idle $(SELECT_IDLE) --partial $(SELECT_PARTIAL))

bad-sram-select:
	$(call expect_failure,check-sram-select,check-sram-select \
	  SELECT_IDLE=tests/cases/sram_select_idle.txt SELECT_PARTIAL=tests/cases/sram_select_partial.txt,2 SRAM select pins high)

# ============================================================================
# Routed views
# ============================================================================

TOP_FINAL_DB    ?= $(TOP_RESULTS)/6_final.odb
BANK_FINAL_DB   ?= $(BANK_RESULTS)/6_final.odb
TOP_FINAL_SPEF  ?= $(TOP_RESULTS)/6_final.spef
BANK_FINAL_SPEF ?= $(BANK_RESULTS)/6_final.spef
BANK_INSTANCES  := u_bank0 u_bank1 u_bank2 u_bank3
BANK_SPEFS      := $(foreach instance,$(BANK_INSTANCES),$(instance)=$(BANK_FINAL_SPEF))
NETLIST_HARNESS := $(OWN_WORK)/harness_netlist/bench
ACTIVITY        := $(OWN_WORK)/activity
POWER_NETLISTS  ?= $(TOP_FINAL_V) $(BANK_FINAL_V)

# ============================================================================
# Power of idle and partial update against full load
# ============================================================================

check-power-ratio:
	$(call run_check,check-power-ratio,$(if $(SIM_NETLISTS),$(OWN_MAKE) $(NETLIST_HARNESS) &&) \
	  $(PYTHON_EXE) scripts/check_power_ratio.py --harness $(NETLIST_HARNESS) --top dsirx \
	  --spef $(TOP_FINAL_SPEF) --blocks $(BANK_SPEFS) --sdc flow/top/dsirx_func.sdc \
	  --work $(OWN_WORK)/power --activity $(ACTIVITY) --threads $(OWN_CORES) $(POWER_NETLISTS))

bad-power-ratio:
	$(call expect_failure,check-power-ratio,check-power-ratio-reports POWER_REPORTS=tests/cases/power_idle_high.txt,idle +12.000 +30.0%)

.PHONY: check-power-ratio-reports
check-power-ratio-reports:
	$(call run_check,check-power-ratio,$(PYTHON_EXE) scripts/check_power_ratio.py --reports $(POWER_REPORTS))

# ============================================================================
# Static IR drop, top and bank added
# ============================================================================

TOP_TAPS ?= build/flow/top/$(TOP_RUN)/reports/supply_taps.txt

IR_OPTIONS = --harness $(NETLIST_HARNESS) --top-db $(TOP_FINAL_DB) --bank-db $(BANK_FINAL_DB) --top-taps $(TOP_TAPS) \
  --top-sdc flow/top/dsirx_%.sdc --bank-sdc flow/bank/slice_bank_%.sdc \
  --top-spef $(TOP_FINAL_SPEF) --bank-spef $(BANK_FINAL_SPEF) --activity $(ACTIVITY)

check-ir:
	$(call run_check,check-ir,$(if $(SIM_NETLISTS),$(OWN_MAKE) $(NETLIST_HARNESS) &&) \
	  $(PYTHON_EXE) scripts/check_ir.py $(IR_OPTIONS) --work $(OWN_WORK)/ir)

# The bank alone against its share of the limit, while the top is not routed
.PHONY: check-ir-bank
check-ir-bank:
	$(call run_check,check-ir-bank,$(if $(SIM_NETLISTS),$(OWN_MAKE) $(NETLIST_HARNESS) &&) \
	  $(PYTHON_EXE) scripts/check_ir.py --bank-only $(IR_OPTIONS) --work $(OWN_WORK)/ir_bank)

bad-ir:
	$(call expect_failure,check-ir,check-ir-reports IR_REPORTS=tests/cases/ir_vdd_high.txt,1 rails above 24 mV)

.PHONY: check-ir-reports
check-ir-reports:
	$(call run_check,check-ir,$(PYTHON_EXE) scripts/check_ir.py --reports $(IR_REPORTS))

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================

FLAT_MODES    ?= func shift bist
FLAT_NETLISTS ?= $(TOP_FINAL_V) $(BANK_FINAL_V)
FLAT_TOP      ?= dsirx
FLAT_SPEF     ?= $(TOP_FINAL_SPEF)
FLAT_BLOCKS   ?= $(BANK_SPEFS)
FLAT_SDC      ?= flow/top/dsirx_%.sdc

check-flat-timing:
	$(call run_check,check-flat-timing,failed=0; for mode in $(FLAT_MODES); do \
	  FLAT_MODE=$$mode FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_TOP=$(FLAT_TOP) FLAT_SPEF="$(FLAT_SPEF)" \
	  FLAT_BLOCKS="$(FLAT_BLOCKS)" FLAT_SDC=$$(echo "$(FLAT_SDC)" | sed "s/%/$$mode/") \
	  sta -no_splash -exit -threads $(OWN_CORES) scripts/check_flat_timing.tcl > $(OWN_WORK)/flat_$$mode.log 2>&1; \
	  grep -v '^Warning' $(OWN_WORK)/flat_$$mode.log | tail -n 8; \
	  [ "$$(tail -n 1 $(OWN_WORK)/flat_$$mode.log)" = PASS ] || failed=$$((failed + 1)); done; \
	  if [ $$failed -eq 0 ]; then echo PASS; else echo "check-flat-timing: $$failed modes fail"; echo FAIL; fi)

bad-flat-timing:
	$(call expect_failure,check-flat-timing,check-flat-timing FLAT_MODES=case FLAT_TOP=flat_case_top \
	  FLAT_NETLISTS=tests/cases/flat_timing_case.v FLAT_SPEF=tests/cases/flat_timing_top.spef \
	  FLAT_BLOCKS="u_block0=tests/cases/flat_timing_block.spef u_block1=tests/cases/flat_timing_block.spef" \
	  FLAT_SDC=tests/cases/flat_timing_case.sdc,case has negative slack)

# ============================================================================
# Strict antennas
# ============================================================================

# The deck is written afresh from the kit's on every run. A layout is given
# as name:GDS:top cell, and keeps its report and klayout log under its name.
# klayout writes a relative report path beside the GDS, so the work folder
# is made absolute.
ANTENNA_TOP_GDS  ?= $(TOP_RESULTS)/6_final.gds
ANTENNA_BANK_GDS ?= $(BANK_RESULTS)/6_final.gds
ANTENNA_LAYOUTS  ?= top:$(ANTENNA_TOP_GDS):dsirx bank:$(ANTENNA_BANK_GDS):slice_bank
ANTENNA_WORK     := $(abspath $(OWN_WORK))/antenna
ANTENNA_DECK     := $(ANTENNA_WORK)/strict.drc
ANTENNA_THREADS  ?= 2
ANTENNA_TIMEOUT  ?= 2h
ANTENNA_CASE     := $(ANTENNA_WORK)/antenna_case.gds
KIT_RULE_DECKS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

layout_field = $(word $(2),$(subst :, ,$(1)))

# klayout's exit status goes to the verdict, so a crash or a time-out fails.
define antenna_layout
  name=$(call layout_field,$(1),1); report=$(ANTENNA_WORK)/$$name.lyrdb; log=$(ANTENNA_WORK)/$$name.log; \
  echo "---- $$name: $(call layout_field,$(1),2), cell $(call layout_field,$(1),3)"; \
  rm -f $$report; \
  timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_DECK) -rd input=$(call layout_field,$(1),2) \
    -rd topcell=$(call layout_field,$(1),3) -rd report=$$report -rd threads=$(ANTENNA_THREADS) > $$log 2>&1; \
  $(PYTHON_EXE) scripts/antenna_strict.py --report $$report --log $$log --status $$? \
    --gds $(call layout_field,$(1),2) --top $(call layout_field,$(1),3) > $(ANTENNA_WORK)/$$name.txt 2>&1; \
  cat $(ANTENNA_WORK)/$$name.txt; \
  [ "$$(tail -n 1 $(ANTENNA_WORK)/$$name.txt)" = PASS ] || failed=$$((failed + 1));
endef

$(ANTENNA_CASE): tests/cases/antenna_long_wire.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) $< $@

ANTENNA_INPUTS = $(foreach layout,$(ANTENNA_LAYOUTS),$(call layout_field,$(layout),2))

check-antenna-strict:
	$(call run_check,check-antenna-strict,$(call build_first,$(filter $(ANTENNA_WORK)/%,$(ANTENNA_INPUTS))) \
	  scripts/antenna_strict_deck.sh $(ANTENNA_DECK) && { failed=0; \
	  $(foreach layout,$(ANTENNA_LAYOUTS),$(call antenna_layout,$(layout))) \
	  if [ $$failed -eq 0 ]; then echo PASS; else echo "check-antenna-strict: $$failed layouts fail"; echo FAIL; fi; })

# The case holds two gates on long Metal2 wires. The kit's deck must flag
# the one without any diffusion, which shows that the case is a real
# antenna, and passes the one that Metal3 joins to a diffusion.
bad-antenna-strict:
	$(call expect_failure,check-antenna-strict,check-antenna-strict ANTENNA_LAYOUTS=case:$(ANTENNA_CASE):antenna_case,: 2 above 220 )
	@timeout 600 klayout -b -r $(KIT_RULE_DECKS)/antenna.drc -rd input=$(ANTENNA_CASE) -rd topcell=antenna_case \
	  -rd report=$(ANTENNA_WORK)/case_kit.lyrdb -rd threads=1 > $(ANTENNA_WORK)/case_kit.log 2>&1; \
	  $(PYTHON_EXE) scripts/antenna_strict.py --report $(ANTENNA_WORK)/case_kit.lyrdb --log $(ANTENNA_WORK)/case_kit.log \
	    --status $$? --gds $(ANTENNA_CASE) --top antenna_case > $(ANTENNA_WORK)/case_kit.txt 2>&1; \
	  grep -q ': 1 above 220 ' $(ANTENNA_WORK)/case_kit.txt || \
	  { cat $(ANTENNA_WORK)/case_kit.txt; echo "bad-antenna-strict: the kit's deck does not flag exactly the gate without a diffusion"; exit 1; }
	@echo "bad-antenna-strict: the kit's deck flags 1 of the 2 gates"

# ============================================================================
# Port resets against the CDC FIFO SRAM write pins
# ============================================================================

FIFO_RESET_TOP    ?= $(call json_list,[d["top"]])
FIFO_RESET_FILES  ?= $(RTL_FILES)
FIFO_RESET_RESETS ?= $(call json_list,[d["reset"]["port"]] + [reset["port"] for reset in d["more_resets"]])
FIFO_RESET_MACROS := $(addprefix $(KIT_REF)/sg13g2_sram/lib/,RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib)
FIFO_RESET_CELLS  := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

check-fifo-reset:
	$(call run_check,check-fifo-reset,$(PYTHON_EXE) scripts/check_fifo_reset.py --top $(FIFO_RESET_TOP) \
	  $(addprefix --reset ,$(FIFO_RESET_RESETS)) $(addprefix --macro-liberty ,$(FIFO_RESET_MACROS)) \
	  --cell-liberty $(FIFO_RESET_CELLS) --work $(OWN_WORK)/fifo_reset_$(FIFO_RESET_TOP) $(FIFO_RESET_FILES))

bad-fifo-reset:
	$(call expect_failure,check-fifo-reset,check-fifo-reset FIFO_RESET_TOP=fifo_reset_case \
	  FIFO_RESET_RESETS="core_rst_n port_rst_n" FIFO_RESET_FILES="rtl/lib/clock_gate.sv rtl/lib/reset_sync.sv \
	  rtl/lib/sram_2p_256x32.sv tests/cases/fifo_reset_async_address.sv",u_fifo.write_pointer.7:0. .cleared by port_rst_n. drives u_fifo.u_sram.u_macro A_ADDR through)
