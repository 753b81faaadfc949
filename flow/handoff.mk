# ============================================================================
# handoff.mk  --  hand-off views of the signed runs
# ============================================================================

# The views are taken from the runs that make signoff signs off, and the
# hand-off folder is built afresh each time. Its sessions run side by side
# on one thread each.
SIGNED_TOP        ?= base-eco
SIGNED_BANK       ?= base-eco
HANDOFF           ?= build/handoff
HANDOFF_JOBS      ?= 3
HANDOFF_TOP_WORK  := build/flow/top/$(SIGNED_TOP)
HANDOFF_BANK_WORK := build/flow/bank/$(SIGNED_BANK)
HANDOFF_MAKE       = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
HANDOFF_STAMP     := scripts/handoff_stamp.sh

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift bist
HANDOFF_LEVELS  := dsirx slice_bank

# The kit's extraction rules hold one corner. Each corner scales the
# extracted capacitance by sign-off's factor, as the ECO's parasitics do.
HANDOFF_RCX       := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_CAP_SCALE ?= $(ECO_CAP_SCALE) typ 1

# ---- per level -------------------------------------------------------------
handoff_db_dsirx      := $(HANDOFF_TOP_WORK)/results/6_final.odb
handoff_db_slice_bank := $(HANDOFF_BANK_WORK)/results/6_final.odb
handoff_run_dsirx      = $(SIGNED_TOP)
handoff_run_slice_bank = $(SIGNED_BANK)
handoff_mode_dsirx      = flow/top/dsirx_$(1).sdc
handoff_mode_slice_bank = flow/bank/slice_bank_$(1).sdc
handoff_libs_dsirx      = $(view_libs_$(1)) $(sram_2p_$(1)) $(HANDOFF_BANK_WORK)/views/6_final/slice_bank_$(1).lib
handoff_libs_slice_bank = $(view_libs_$(1))
handoff_name_dsirx      = top
handoff_name_slice_bank = slice bank

HANDOFF_SDC_FILES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/$(level)_$(mode)_$(corner).sdc)))
HANDOFF_FILES := \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/gds/$(level).gds $(HANDOFF)/lef/$(level).lef \
    $(HANDOFF)/netlist/$(level).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(level)_$(corner).lib \
    $(HANDOFF)/spef/$(level)_$(corner).spef)) \
  $(HANDOFF_SDC_FILES) $(HANDOFF)/pins/dsirx_pin_order.txt

.PHONY: handoff handoff-bank handoff-views handoff-bad-inputs
.PHONY: check-handoff-gds check-handoff-sdc check-pin-order bad-handoff-gds bad-handoff-sdc bad-pin-order

# ---- hand-off --------------------------------------------------------------
# The bank's views are the ones that the top's sign-off read, rebuilt only
# if the bank's database is newer.
handoff:
	rm -rf $(HANDOFF)
	$(HANDOFF_MAKE) -j$(HANDOFF_JOBS) bank-views BANK_RUN=$(SIGNED_BANK) FLOW_CORES=1
	$(HANDOFF_MAKE) -j$(HANDOFF_JOBS) $(HANDOFF_FILES)
	$(HANDOFF_MAKE) check-handoff-gds check-handoff-sdc check-pin-order
	cd $(HANDOFF) && { printf 'file\tbytes\tsha256\n'; \
	  find gds lef lib netlist spef sdc pins -type f | sort | while read -r file; do \
	    printf '%s\t%s\t%s\n' "$$file" "$$(stat -c %s "$$file")" "$$(sha256sum "$$file" | cut -d ' ' -f 1)"; \
	  done; } > manifest.tsv
	test $$(($$(wc -l < $(HANDOFF)/manifest.tsv) - 1)) -eq $(words $(HANDOFF_FILES))
	@echo "handoff: $(words $(HANDOFF_FILES)) views in $(HANDOFF), listed in $(HANDOFF)/manifest.tsv"

# The bank's views alone, for the bank's sign-off while the top is repaired.
HANDOFF_BANK_FILES := $(foreach file,$(HANDOFF_FILES),$(if $(findstring /slice_bank,$(file)),$(file)))

handoff-bank:
	$(HANDOFF_MAKE) -j$(HANDOFF_JOBS) bank-views BANK_RUN=$(SIGNED_BANK) FLOW_CORES=1
	$(HANDOFF_MAKE) -j$(HANDOFF_JOBS) $(HANDOFF_BANK_FILES)

# The small views that are committed, as the last hand-off built them.
handoff-views:
	test -f $(HANDOFF)/manifest.tsv
	mkdir -p views
	cp $(HANDOFF)/lef/*.lef $(HANDOFF)/lib/*.lib $(HANDOFF)/sdc/*.sdc $(HANDOFF)/pins/*.txt views/

handoff-bad-inputs: bad-handoff-gds bad-handoff-sdc bad-pin-order

# ---- layout ----------------------------------------------------------------
# The top's GDS holds the banks' layout, which the flow merges from the
# bank's own GDS.
$(HANDOFF)/gds/dsirx.gds: $(HANDOFF_TOP_WORK)/results/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/gds/slice_bank.gds: $(HANDOFF_BANK_WORK)/results/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# ---- abstracts and timing views --------------------------------------------
# Each corner in a session of its own. The abstract comes from the slow one.
$(HANDOFF)/lib/dsirx_%.lib: $(handoff_db_dsirx)
	$(HANDOFF_MAKE) top-view TOP_RUN=$(SIGNED_TOP) BANK_RUN=$(SIGNED_BANK) BANK_ABSTRACT=6_final VIEW_CORNER=$* FLOW_CORES=1
	$(HANDOFF_STAMP) $(HANDOFF_TOP_WORK)/views/dsirx_$*.lib $@ "timing view of the routed top, $* corner" \
	  flow/common/final_views.tcl $(SIGNED_TOP)

$(HANDOFF)/lef/dsirx.lef: $(HANDOFF)/lib/dsirx_slow.lib
	$(HANDOFF_STAMP) $(HANDOFF_TOP_WORK)/views/dsirx.lef $@ "abstract of the routed top" \
	  flow/common/final_views.tcl $(SIGNED_TOP)

$(HANDOFF)/lib/slice_bank_%.lib: $(HANDOFF_BANK_WORK)/views/6_final/slice_bank_%.lib
	$(HANDOFF_STAMP) $< $@ "timing view of the routed slice bank, $* corner" \
	  flow/common/final_views.tcl $(SIGNED_BANK)

$(HANDOFF)/lef/slice_bank.lef: $(HANDOFF_BANK_WORK)/views/6_final/slice_bank.lef
	$(HANDOFF_STAMP) $< $@ "abstract of the routed slice bank" flow/common/final_views.tcl $(SIGNED_BANK)

# ---- netlists and parasitics -----------------------------------------------
# $(1) is the level.
define handoff_netlist
	@mkdir -p $(dir $@) $(HANDOFF)/logs
	HANDOFF_DB=$(handoff_db_$(1)) HANDOFF_NETLIST=$@ \
	  openroad -exit -no_splash -threads 1 flow/common/handoff_netlist.tcl > $(HANDOFF)/logs/$(1)_netlist.log 2>&1 \
	  || { tail -n 5 $(HANDOFF)/logs/$(1)_netlist.log; rm -f $@; exit 1; }
endef

define handoff_spef
	@mkdir -p $(dir $@) $(HANDOFF)/logs
	HANDOFF_DB=$(handoff_db_$(1)) HANDOFF_SPEF=$@ RCX_RULES=$(HANDOFF_RCX) \
	  HANDOFF_CORNER=$* HANDOFF_CAP_SCALE="$(HANDOFF_CAP_SCALE)" \
	  openroad -exit -no_splash -threads 1 flow/common/handoff_spef.tcl > $(HANDOFF)/logs/$(1)_$*_spef.log 2>&1 \
	  || { tail -n 5 $(HANDOFF)/logs/$(1)_$*_spef.log; rm -f $@; exit 1; }
endef

$(HANDOFF)/netlist/dsirx.v: $(handoff_db_dsirx) flow/common/handoff_netlist.tcl
	$(call handoff_netlist,dsirx)

$(HANDOFF)/netlist/slice_bank.v: $(handoff_db_slice_bank) flow/common/handoff_netlist.tcl
	$(call handoff_netlist,slice_bank)

$(HANDOFF)/spef/dsirx_%.spef: $(handoff_db_dsirx) flow/common/handoff_spef.tcl
	$(call handoff_spef,dsirx)

$(HANDOFF)/spef/slice_bank_%.spef: $(handoff_db_slice_bank) flow/common/handoff_spef.tcl
	$(call handoff_spef,slice_bank)

# ---- constraints -----------------------------------------------------------
# The mode SDCs source the sign-off installation's sdc.tcl for their port
# references. Each mode and corner is written out by write_sdc in the final
# timing session, checked for sourced files and procedures, and read back
# alone in a second session, which must time it to the same slack figures.
# The target's stem is MODE_CORNER, and $(1) is the level.
define handoff_sdc
	@mkdir -p $(dir $@) $(HANDOFF)/work $(HANDOFF)/logs
	HANDOFF_LIBS="$(call handoff_libs_$(1),$(lastword $(subst _, ,$*)))" HANDOFF_DB=$(handoff_db_$(1)) \
	  HANDOFF_SPEF=$(HANDOFF)/spef/$(1)_$(lastword $(subst _, ,$*)).spef \
	  HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_MODE_SDC=$(call handoff_mode_$(1),$(firstword $(subst _, ,$*))) \
	  HANDOFF_SDC=$(HANDOFF)/work/$(notdir $@) HANDOFF_FIGURES=$(HANDOFF)/work/$(1)_$*.figures \
	  openroad -exit -no_splash -threads 1 flow/common/handoff_sdc.tcl > $(HANDOFF)/logs/$(1)_$*_sdc.log 2>&1 \
	  || { tail -n 5 $(HANDOFF)/logs/$(1)_$*_sdc.log; exit 1; }
	scripts/check_sdc_standalone.sh $(HANDOFF)/work/$(notdir $@)
	$(HANDOFF_STAMP) $(HANDOFF)/work/$(notdir $@) $@ \
	  "$(handoff_name_$(1)) constraints, $(firstword $(subst _, ,$*)) mode, $(lastword $(subst _, ,$*)) corner" \
	  "write_sdc in flow/common/handoff_sdc.tcl" $(handoff_run_$(1))
	HANDOFF_LIBS="$(call handoff_libs_$(1),$(lastword $(subst _, ,$*)))" HANDOFF_DB=$(handoff_db_$(1)) \
	  HANDOFF_SPEF=$(HANDOFF)/spef/$(1)_$(lastword $(subst _, ,$*)).spef \
	  HANDOFF_READ_SDC=$@ HANDOFF_FIGURES=$(HANDOFF)/work/$(1)_$*.figures \
	  openroad -exit -no_splash -threads 1 flow/common/handoff_sdc.tcl > $(HANDOFF)/logs/$(1)_$*_sdc_alone.log 2>&1 \
	  || { tail -n 5 $(HANDOFF)/logs/$(1)_$*_sdc_alone.log; rm -f $@; exit 1; }
endef

$(HANDOFF)/sdc/dsirx_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/dsirx_$(corner).spef) \
  flow/common/handoff_sdc.tcl
	$(call handoff_sdc,dsirx)

$(HANDOFF)/sdc/slice_bank_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/slice_bank_$(corner).spef) \
  flow/common/handoff_sdc.tcl
	$(call handoff_sdc,slice_bank)

# ---- pin order -------------------------------------------------------------
$(HANDOFF)/pins/dsirx_pin_order.txt: $(handoff_db_dsirx) flow/common/pin_table.tcl
	@mkdir -p $(HANDOFF)/work $(HANDOFF)/logs
	PIN_DB=$< PIN_TABLE=$(HANDOFF)/work/$(notdir $@) \
	  openroad -exit -no_splash -threads 1 flow/common/pin_table.tcl > $(HANDOFF)/logs/pin_table.log 2>&1 \
	  || { tail -n 5 $(HANDOFF)/logs/pin_table.log; exit 1; }
	$(HANDOFF_STAMP) $(HANDOFF)/work/$(notdir $@) $@ "top ports, their edge, layer, position and order" \
	  flow/common/pin_table.tcl $(SIGNED_TOP)

# ============================================================================
# Checks
# ============================================================================

# A check passes only when it exits with 0 and its last line reads PASS.
define handoff_check
	@mkdir -p $(HANDOFF)/checks
	@set -o pipefail; ( $(2) ) 2>&1 | tee $(HANDOFF)/checks/$(1).txt; status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(HANDOFF)/checks/$(1).txt)" != PASS ]; then \
	  echo "$(1): no PASS (exit $$status)"; exit 1; \
	fi
endef

# A bad input must fail its check, and for the reason that it was made for.
define handoff_bad_input
	@mkdir -p $(HANDOFF)/checks
	@if ( $(2) ) > $(HANDOFF)/checks/$(1).bad.txt 2>&1; then \
	  cat $(HANDOFF)/checks/$(1).bad.txt; echo "$(1): the bad input passed"; exit 1; \
	fi
	@tail -n 4 $(HANDOFF)/checks/$(1).bad.txt
	@grep -q -E '$(strip $(3))' $(HANDOFF)/checks/$(1).bad.txt || { echo "$(1): failed, but not with '$(strip $(3))'"; exit 1; }
	@echo "$(1): failed on the bad input as it must"
endef

# ---- banks in the top GDS --------------------------------------------------
gds_check = $(PYTHON_EXE) scripts/check_handoff_gds.py --top $(1) --top-cell dsirx \
  --block $(HANDOFF)/gds/slice_bank.gds --block-cell slice_bank --instances 4

check-handoff-gds: $(HANDOFF)/gds/dsirx.gds $(HANDOFF)/gds/slice_bank.gds
	$(call handoff_check,check-handoff-gds,$(call gds_check,$(HANDOFF)/gds/dsirx.gds))

# The case is the top's GDS with the bank cell reduced to its outline.
bad-handoff-gds: $(HANDOFF)/gds/dsirx.gds $(HANDOFF)/gds/slice_bank.gds
	@mkdir -p $(HANDOFF)/bad
	$(PYTHON_EXE) tests/cases/gds_abstract_bank.py $< $(HANDOFF)/bad/dsirx_abstract_bank.gds
	$(call handoff_bad_input,check-handoff-gds,$(call gds_check,$(HANDOFF)/bad/dsirx_abstract_bank.gds),\
	  cell slice_bank: 0 placements in the top)

# ---- stand-alone constraints -----------------------------------------------
check-handoff-sdc: $(HANDOFF_SDC_FILES)
	$(call handoff_check,check-handoff-sdc,scripts/check_sdc_standalone.sh $^)

# The mode SDCs themselves source the sign-off installation's file.
bad-handoff-sdc:
	$(call handoff_bad_input,check-handoff-sdc,scripts/check_sdc_standalone.sh flow/top/dsirx_func.sdc \
	  flow/top/dsirx_interface.sdc,dsirx_interface.sdc:.*at_mean_arrival)

# ---- pin order -------------------------------------------------------------
# The PHY macros' PPI order from the west end, port A first, and the decoder
# cluster's order to the east end, decoder 0 first, along the south edge.
pin_order_check = $(PYTHON_EXE) scripts/check_pin_order.py --table $(1) --edge south \
  --west-list flow/pins/phy_ppi_ports.txt --west-prefixes ppia_,ppib_ \
  --east-list flow/pins/decoder_ports.txt --east-prefixes dec0_,dec1_,dec2_,dec3_

check-pin-order: $(HANDOFF)/pins/dsirx_pin_order.txt
	$(call handoff_check,check-pin-order,$(call pin_order_check,$<))

# The case is the real table with two neighbouring PPI ports swapped.
bad-pin-order: $(HANDOFF)/pins/dsirx_pin_order.txt
	@mkdir -p $(HANDOFF)/bad
	awk -F '\t' -v OFS='\t' '$$1 == "ppia_data[15]" { $$1 = "ppia_valid[0]"; print; next } \
	  $$1 == "ppia_valid[0]" { $$1 = "ppia_data[15]"; print; next } { print }' $< > $(HANDOFF)/bad/dsirx_pin_order_swapped.txt
	$(call handoff_bad_input,check-pin-order,$(call pin_order_check,$(HANDOFF)/bad/dsirx_pin_order_swapped.txt),\
	  holds ppia_valid\[0\] where the list has ppia_data\[15\])
