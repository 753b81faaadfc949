# ============================================================================
# flow.mk  --  ORFS runs of the slice bank and the top
# ============================================================================

# Each run has its own folder under build/flow/LEVEL/RUN. The thread count
# is pinned, so that a run repeats exactly.
BANK_RUN      ?= base
TOP_RUN       ?= base
BANK_ABSTRACT ?= 4_cts
FLOW_CORES    := 8

BANK_WORK  := build/flow/bank/$(BANK_RUN)
TOP_WORK   := build/flow/top/$(TOP_RUN)
BANK_VIEWS := $(BANK_WORK)/views/$(BANK_ABSTRACT)

# Each ORFS run takes its stages one at a time, also under make -j.
orfs = TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk NUM_CORES=$(FLOW_CORES) \
  WORK_HOME=$(CURDIR)/$(2) FLOW_VARIANT=$(notdir $(2)) \
  RESULTS_DIR=$(CURDIR)/$(2)/results LOG_DIR=$(CURDIR)/$(2)/logs \
  REPORTS_DIR=$(CURDIR)/$(2)/reports OBJECTS_DIR=$(CURDIR)/$(2)/objects

top_orfs = $(call orfs,top,$(TOP_WORK)) BANK_VIEWS=$(CURDIR)/$(BANK_VIEWS) \
  BANK_GDS=$(CURDIR)/$(BANK_WORK)/results/6_final.gds

# ORFS follows only the SDC that it is given, so that file is touched
# whenever the interface constraints that it sources change.
BANK_SDC := flow/bank/slice_bank_func.sdc
TOP_SDC  := flow/top/dsirx_func.sdc

$(BANK_SDC): flow/bank/slice_bank_interface.sdc
	touch $@

$(TOP_SDC): flow/top/dsirx_interface.sdc
	touch $@

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-grt bank-route bank-final bank-abstract bank-early
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-early floorplan-check layout-picture routed-picture unit-picture flow-ci

# ---- slice bank ------------------------------------------------------------
bank-synth: $(BANK_SDC)
	$(call orfs,bank,$(BANK_WORK)) synth

bank-floorplan: $(BANK_SDC)
	$(call orfs,bank,$(BANK_WORK)) floorplan

bank-place: $(BANK_SDC)
	$(call orfs,bank,$(BANK_WORK)) place

bank-cts: $(BANK_SDC)
	$(call orfs,bank,$(BANK_WORK)) cts

bank-grt: $(BANK_SDC)
	$(call orfs,bank,$(BANK_WORK)) grt

bank-route: $(BANK_SDC)
	$(call orfs,bank,$(BANK_WORK)) route

bank-final: $(BANK_SDC)
	$(call orfs,bank,$(BANK_WORK)) finish

bank-early: bank-place
	$(SIGNOFF) run signoff/slice_bank.toml --early $(BANK_WORK)/results/3_place.odb

# One session a corner, so that each view keeps its own clock-to-output.
# The views are rebuilt only when the bank's database is newer.
BANK_VIEW_FILES := $(foreach corner,slow typ fast,$(BANK_VIEWS)/slice_bank_$(corner).lib)

# The routed bank's views come from bank-views (flow/bank_signoff.mk),
# which writes them without the clock port's driver and derates.
ifeq ($(BANK_ABSTRACT),6_final)
bank-abstract:
	$(MAKE) --no-print-directory bank-views
else
bank-abstract: $(if $(filter 3_place,$(BANK_ABSTRACT)),bank-place,bank-cts)
	$(MAKE) -j1 --no-print-directory $(BANK_VIEW_FILES)

# Before routing, the abstract's obstructions stop at the bank's core, and
# the top then routed on the bank's own Metal2 beside its edge (run r09).
# Each obstruction is widened to the whole outline.
$(BANK_VIEWS)/slice_bank_%.lib: $(BANK_WORK)/results/$(BANK_ABSTRACT).odb
	$(call orfs,bank,$(BANK_WORK)) ABSTRACT_SOURCE=$(BANK_ABSTRACT) CORNERS=$* do-generate_abstract
	mkdir -p $(BANK_VIEWS)
	cp $(BANK_WORK)/results/slice_bank_$*.lib $(BANK_VIEWS)/
	awk '/^  SIZE/ { width = $$2; height = $$4 } \
	  /^  OBS/ { obstruction = 1 } \
	  obstruction && $$1 == "RECT" { print "     RECT  0 0 " width " " height " ;"; next } \
	  /^  END/ { obstruction = 0 } { print }' \
	  $(BANK_WORK)/results/slice_bank.lef > $(BANK_VIEWS)/slice_bank.lef
endif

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

top-grt: bank-abstract $(TOP_SDC)
	$(top_orfs) grt

top-route: bank-abstract $(TOP_SDC)
	$(top_orfs) route

top-final: bank-abstract $(TOP_SDC)
	$(top_orfs) finish

# ---- top views for the chip ------------------------------------------------
# One corner a session, as for the bank. The view reads the bank's view of
# the same corner.
TOP_VIEWS    := $(TOP_WORK)/views
SRAM_2P_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
sram_2p_slow := $(SRAM_2P_LIB)_slow_1p08V_125C.lib
sram_2p_typ  := $(SRAM_2P_LIB)_typ_1p20V_25C.lib
sram_2p_fast := $(SRAM_2P_LIB)_fast_1p32V_m55C.lib

.PHONY: top-view
top-view:
	test -n "$(VIEW_CORNER)"
	mkdir -p $(TOP_VIEWS)
	DESIGN_NAME=dsirx VIEW_CORNER=$(VIEW_CORNER) \
	  VIEW_LIBS="$(view_libs_$(VIEW_CORNER)) $(sram_2p_$(VIEW_CORNER)) $(BANK_VIEWS)/slice_bank_$(VIEW_CORNER).lib" \
	  VIEW_DB=$(TOP_WORK)/results/6_final.odb VIEW_SPEF=$(TOP_WORK)/results/6_final.spef \
	  VIEW_SDC=$(TOP_SDC) VIEW_CLOCK_PORTS="core_clk ppia_clk ppib_clk" VIEW_DIR=$(TOP_VIEWS) \
	  openroad -exit -no_splash -threads $(FLOW_CORES) flow/common/final_views.tcl \
	  > $(TOP_VIEWS)/dsirx_$(VIEW_CORNER).log 2>&1

top-early: top-place
	$(SIGNOFF) run signoff/dsirx.toml --early $(TOP_WORK)/results/3_place.odb -D bank_views=$(BANK_VIEWS)

# ---- ECO on a routed run --------------------------------------------------
# The routed run ECO_FROM is copied into the ECO's own run folder, repaired
# there on its extracted wires and finished again.
ECO_FROM         ?= $(BANK_RUN)
# The repair reads each corner's wires with sign-off's capacitance factor,
# so the setup margin covers only the estimate of the nets that it changes.
ECO_CAP_SCALE    ?= slow 1.12 fast 0.88
ECO_SETUP_MARGIN ?= 0.3
# The flow's extraction and sign-off's differed by up to 0.047 ns on one
# path (r12m), and a margin of 0.03 ns left the bank's fast-corner hold at
# 0.030 ns and flat hold across the levels at 0.003 ns (r13i). The repair
# keeps that error as margin on top of sign-off's bar.
ECO_HOLD_MARGIN  ?= 0.06
# The bank's first round gives slow clock nets repeaters as the top's does.
# On r20 one net of a gated branch that also drives registers directly
# (clknet_3_7_0__09993_) reached 152.55 ps at the typical corner against
# sign-off's 150, and 0.175 ns at the slow corner, where the ECO reads it on
# 1.12 times the extracted capacitance; no other clock pin of that bank
# passed 0.14 ns there.
# Port registers later than BANK_PORT_LATE after the mean lose delay buffers
# of their clock path (eco_port_late.tcl): on r21 a gated branch that the
# margin repeaters had made late stood 0.72 ns after the mean at sign-off,
# over its 0.5 ns.
# The port buffers go in ahead of the late port registers' edit: after
# that edit's moved sinks, insert_buffer stopped with EST-0104 (inconsistent
# parasitics state) on this machine's OpenROAD 26Q2.
BANK_ECO_EDITS   := $(CURDIR)/flow/common/eco_clock_slew.tcl $(CURDIR)/flow/bank/eco_edits.tcl \
  $(CURDIR)/flow/bank/eco_port_late.tcl
BANK_CLOCK_SLEW  ?= 0.15
BANK_PORT_LATE   ?= 0.30
# A second bank round buffers each driver whose edge on the extracted wires
# is slower than 80% of the kit's 2.51 ns.
SLEW_ECO_EDITS   := $(CURDIR)/flow/common/eco_slew_buffers.tcl
BANK_ECO_SLEW    ?= 2.0
# The clock leaf repeaters come first, since each makes its leaf 0.1 to
# 0.3 ns later at the slow corner (trial on r11), and the port registers'
# mean clock arrival is then taken on the tree as it will stand.
TOP_ECO_EDITS    := $(CURDIR)/flow/common/eco_clock_slew.tcl $(CURDIR)/flow/top/eco_port_skew.tcl
# Sign-off's clock slew limit is 150 ps at the typical corner, about
# 210 ps at the slow corner where the ECO reads it. A net that the ECO
# repeats is routed again and came out slower than its estimate (r10f).
TOP_CLOCK_SLEW   ?= 0.15
# Hold at the top's scan links missed by 0.03 ns at sign-off after a repair
# with a margin of 0.03 ns (r10f).
TOP_HOLD_MARGIN  ?= 0.08
# Sign-off allows 0.5 ns between a port register's clock and the mean.
TOP_PORT_SKEW    ?= 0.30
# A clock leaf repeater whose driver stands farther than this from its
# loads goes halfway between them (r11e).
TOP_REPEATER_REACH ?= 100
# Endpoints that the hold repair leaves get delay cells on their own pin,
# at most this many in series (r11e: pps_data[8] left at -0.26 ns).
TOP_FINISH_EDITS := $(CURDIR)/flow/common/eco_hold_cells.tcl
TOP_HOLD_CELLS   ?= 3
TOP_HOLD_ENDPOINTS ?= 100
# With buffer removal or gate cloning the top's incremental global route
# stopped with GRT-0703 (a pin without a wire) inside repair_timing.
TOP_SETUP_OPTIONS := -skip_buffer_removal -skip_gate_cloning
# The top's ECO ran on six threads beside the bank's sign-off (run r11e).
# With the uncapped antenna pass the bank's ECO took 44 minutes and its
# sign-off 21 (r18a), after 53 minutes to its routed database (r18), so a
# rebuild's bank ends about two hours after the start, near the end of the
# top's routing (2 hours in r18). The top's ECO then runs alone but for its
# first minutes, and its first round took 80 minutes on six threads (r18).
# It runs on twelve.
TOP_ECO_CORES    := 12
top_eco_orfs     = $(subst NUM_CORES=$(FLOW_CORES),NUM_CORES=$(TOP_ECO_CORES),$(top_orfs))

eco_copy = test -f $(2)/results/5_route.odb || { mkdir -p $(2) && \
  cp -a $(1)/results $(1)/logs $(1)/reports $(1)/objects $(2)/ && rm -f $(2)/results/6_*; }
eco_args = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_CAP_SCALE="$(ECO_CAP_SCALE)"
eco_extract_args = RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
  ECO_CAP_SCALE="$(ECO_CAP_SCALE)"
eco_repair_args  = RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
eco_route_args   = RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl
eco_antenna_args = RUN_SCRIPT=$(CURDIR)/flow/common/eco_antenna.tcl

# The top's final database is read again from its DEF on the routed bank's
# LEF, whose obstructions sign-off compares with the layout's (run r11f).
top_final_masters = $(top_eco_orfs) RUN_SCRIPT=$(CURDIR)/flow/top/final_masters.tcl \
  RUN_LOG_NAME_STEM=6_2_final_masters run && \
  grep -q FLW-0992 $(TOP_WORK)/logs/6_2_final_masters.log && \
  mv $(TOP_WORK)/results/6_final_masters.odb $(TOP_WORK)/results/6_final.odb

# ---- last round of the top ---------------------------------------------------
# The repair times func alone, and hold missed at sign-off in shift (scan
# links, -0.108 ns) and bist (BIST status, -0.047 ns) in r12i. A last round
# times every mode on the extracted wires, each in a session of its own,
# and mends what they list with delay cells, resizes and driver buffers.
TOP_MODES             := shift bist func
# Both targets lie above sign-off's bar by the largest difference seen
# between the flow's extraction and sign-off's (0.047 ns, r12m).
TOP_LAST_HOLD_MARGIN  ?= 0.05
TOP_LAST_SETUP_MARGIN ?= 0.10
TOP_LAST_SETUP_TARGET ?= 0.05
# The slow clock pins are at the far end of long leaf wires, whose edge
# hardly changes with the corner: sign-off read 205.22 ps at the typical
# corner at u_power.decoder_busy[0], where this round read 0.218 ns at the
# slow corner (r21). Sign-off's 150 ps is therefore read as 0.155 ns here.
TOP_LAST_CLOCK_SLEW   ?= 0.155
# Sign-off allows 300 fF on a net at the slow corner.
TOP_LAST_CAP          ?= 0.27
LAST_ECO_EDITS        := $(CURDIR)/flow/common/eco_last_edits.tcl

# $(1) is the mode, $(2) the round's log stem, $(3) further settings.
top_last_check = $(top_eco_orfs) RUN_SCRIPT=$(CURDIR)/flow/common/eco_last_check.tcl \
  RUN_LOG_NAME_STEM=$(2)_check_$(1) ECO_MODE=$(1) ECO_MODE_SDC=flow/top/dsirx_$(1).sdc \
  ECO_MODES="$(TOP_MODES)" ECO_CAP_SCALE="$(ECO_CAP_SCALE)" ECO_HOLD_MARGIN=$(TOP_LAST_HOLD_MARGIN) \
  ECO_LAST_SETUP_MARGIN=$(TOP_LAST_SETUP_MARGIN) ECO_LAST_SETUP_TARGET=$(TOP_LAST_SETUP_TARGET) \
  ECO_HOLD_CELLS_MAX=$(TOP_HOLD_CELLS) ECO_LAST_CLOCK_SLEW_NS=$(TOP_LAST_CLOCK_SLEW) \
  ECO_LAST_CAP_PF=$(TOP_LAST_CAP) $(3) run && grep -q FLW-1009 $(TOP_WORK)/logs/$(2)_check_$(1).log
top_last_checks = $(top_eco_orfs) $(eco_extract_args) RUN_LOG_NAME_STEM=$(1)_extract run && \
  grep -q FLW-0953 $(TOP_WORK)/logs/$(1)_extract.log && \
  $(call top_last_check,shift,$(1),$(2)) && $(call top_last_check,bist,$(1),$(2)) && \
  $(call top_last_check,func,$(1),$(2))

# ---- mending round of the top ------------------------------------------------
# The last round's edits are not timed before routing, and in r12l two of
# them missed at sign-off: a buffer beside u_fifo_a.sent_pointer[2] for its
# load made the scan links behind it 0.2 ns quicker (hold -0.177 ns at the
# fast corner), and a leaf spread over 1,600 um stayed slow with its driver
# at buf_16 (221.5 ps at the typical corner). A mending round times the
# routed result of the last round in every mode as that round does, and
# adds hold cells, resizes and repeaters for spread clock leaves; it buffers
# no loaded driver, since a buffer makes everything behind it quicker.
# Flat timing reads the flow's own SPEF, and on r12m it found a scan link
# at -0.002 ns hold (slow corner) that sign-off's extraction put at
# +0.045 ns, just over the last round's 0.04 ns margin. The mending round
# keeps a wider hold margin.
TOP_MEND_HOLD_MARGIN  ?= 0.07
TOP_SPLIT_REACH       ?= 100
# A split adds one sg13g2_buf_8 to its group's clock, about 0.05 ns at the
# fast corner, so a group whose hold paths keep 0.09 ns still has the last
# round's margin of 0.04 ns after it. On r21 three groups with 0.097 to
# 0.227 ns were kept on their drivers at 0.25 ns and missed sign-off's
# clock slew by up to 55 ps.
TOP_SPLIT_HOLD        ?= 0.09
TOP_SPLIT_SETUP       ?= 0.50
CLOCK_SPLIT_EDITS     := $(CURDIR)/flow/common/eco_clock_split.tcl
top_mend_settings = ECO_HOLD_MARGIN=$(TOP_MEND_HOLD_MARGIN) ECO_CLOCK_SPLIT_UM=$(TOP_SPLIT_REACH) ECO_CLOCK_SPLIT_HOLD=$(TOP_SPLIT_HOLD) \
  ECO_CLOCK_SPLIT_SETUP=$(TOP_SPLIT_SETUP)

# ---- closing round of the top ------------------------------------------------
# Run r13g passed the mending round with four misses at sign-off or in flat
# timing, each of which this round mends:
# - setup -0.036 ns at latency[3]: a register whose data input stays under
#   TOP_CLOSE_SETUP_TARGET gets a later clock from a cell on its clock pin;
# - port B skew 0.525 ns at a refill register: a port register later than
#   TOP_CLOSE_PORT_LATE after its clock's mean moves one buffer up, where
#   that buffer's driver lies within TOP_CLOSE_MOVE_REACH (r13g: 69 um
#   between the two buffers, which a register's pin adds to);
# - fanout 16 at clkbuf_0__28590_: a clock driver over the kit's limit of 8
#   gets copies that share its loads;
# - flat timing hold -0.141 ns at scan_in[49]: flat timing takes core_clk's
#   port reference from a bank register 0.22 ns earlier than the top's, so
#   the scan inputs keep TOP_CLOSE_PORT_HOLD of hold slack.
TOP_CLOSE_SETUP_TARGET ?= 0.15
TOP_CLOSE_PORT_LATE    ?= 0.40
TOP_CLOSE_MOVE_REACH   ?= 150
TOP_CLOSE_PORT_HOLD    ?= 0.35
TOP_CLOSE_NEAR_HOLD    ?= 0.60
CLOCK_PLAN             := $(CURDIR)/flow/common/eco_clock_plan.tcl
CLOCK_EDITS            := $(CURDIR)/flow/common/eco_clock_edits.tcl
top_close_settings = $(top_mend_settings) ECO_LAST_SETUP_TARGET=$(TOP_CLOSE_SETUP_TARGET) \
  ECO_SKEW_SETUP_TARGET=$(TOP_CLOSE_SETUP_TARGET) ECO_PORT_LATE_NS=$(TOP_CLOSE_PORT_LATE) ECO_MOVE_REACH_UM=$(TOP_CLOSE_MOVE_REACH) \
  ECO_PORT_HOLD_MARGIN=$(TOP_CLOSE_PORT_HOLD) ECO_PORT_HOLD_PORTS="scan_in*" ECO_NEAR_HOLD=$(TOP_CLOSE_NEAR_HOLD) \
  ECO_CLOCK_FANOUT=8 ECO_CLOCK_PLAN=$(CLOCK_PLAN)

# ---- port round of the top ---------------------------------------------------
# The rounds above leave an output port that is short of hold, and in r15
# the closing round passed over 36 such endpoints in its three modes. Sign-off
# then found pps_seq[3], [2] and [0] short by up to 0.032 ns in shift mode at the
# fast corner. A last round gives such a port its hold cells ahead of the
# port buffer that drives it, with the mending round's margin.

# ---- clock round of the top --------------------------------------------------
# After r21's port round the slowest register clock pins stood on nets whose
# clock buffers or dummy loads had kept them from a split (0.272 ns at the
# slow corner at u_merge_a.read_index[7], 965 um from its repeater), which
# is over sign-off's 150 ps at the typical corner. A clock round times the
# port round's result as that round does and splits far register groups off
# any clock net, leaving the net's buffers, gates and dummy loads on its
# driver. It then repairs the antennas of every round.

.PHONY: bank-eco top-eco top-final-masters top-last-checks top-mend-checks top-close-checks
# An ECO runs once on its copy: a run folder with a GDS is left as it is,
# and is removed to repeat the ECO. A round whose repaired database is
# written (FLW-0958) is not repaired again, and only its routing runs.
# Routing is two steps as well: the first pass (FLW-0935), then antenna
# repair and fill in a session of their own (FLW-0952), each skipped once
# written. The top's rounds before its last fill without antenna repair
# (eco_antenna.tcl), which the last round makes for all of them.
top_eco_no_antenna = $(top_eco_orfs) ECO_ANTENNA_REPAIR=0
eco_round = { grep -qs FLW-0958 $(1)/logs/$(2).log || { $(3) && grep -q FLW-0958 $(1)/logs/$(2).log; }; } && \
  { grep -qs FLW-0935 $(1)/logs/$(2)_route.log || \
    { $(4) $(eco_route_args) RUN_LOG_NAME_STEM=$(2)_route run && grep -q FLW-0935 $(1)/logs/$(2)_route.log; }; } && \
  { grep -qs FLW-0952 $(1)/logs/$(2)_antenna.log || \
    { $(4) $(eco_antenna_args) RUN_LOG_NAME_STEM=$(2)_antenna run && grep -q FLW-0952 $(1)/logs/$(2)_antenna.log; }; }

# ---- last round of the bank ---------------------------------------------------
# The bank's first round repaired setup to +0.27 ns on its estimate, and
# sign-off of r21 found -0.002 ns on the routed wires at one path into the
# prefetch FIFO (packed_two, whose output edge took 1.33 ns on 211 fF, and a
# nand3 at 1.23 ns). A last round times every mode on the extracted wires
# as the top's last round does, with its margins: it resizes cells along
# paths under the setup target, adds hold cells, and buffers drivers loaded
# over 0.27 pF a unit of drive. (The check writes the list of drivers to
# buffer, so a slew bound given to this round's extraction would be lost.)
# The enable taps and partition pin buffers of the top's rounds are left
# out, so that the bank's rounds stay those of its signed run r21.
bank_last_check = $(call orfs,bank,$(BANK_WORK)) RUN_SCRIPT=$(CURDIR)/flow/common/eco_last_check.tcl \
  RUN_LOG_NAME_STEM=5_6_eco_check_$(1) ECO_MODE=$(1) ECO_MODE_SDC=flow/bank/slice_bank_$(1).sdc ECO_GATE_TAPS=0 ECO_PIN_BUFFERS=0 \
  ECO_MODES="$(TOP_MODES)" ECO_CAP_SCALE="$(ECO_CAP_SCALE)" ECO_HOLD_MARGIN=$(TOP_LAST_HOLD_MARGIN) \
  ECO_LAST_SETUP_MARGIN=$(TOP_LAST_SETUP_MARGIN) ECO_LAST_SETUP_TARGET=$(TOP_LAST_SETUP_TARGET) \
  ECO_HOLD_CELLS_MAX=$(TOP_HOLD_CELLS) ECO_LAST_CLOCK_SLEW_NS=$(TOP_LAST_CLOCK_SLEW) \
  ECO_LAST_CAP_PF=$(TOP_LAST_CAP) run && grep -q FLW-1009 $(BANK_WORK)/logs/5_6_eco_check_$(1).log

bank-eco: $(BANK_SDC)
	if [ ! -f $(BANK_WORK)/results/6_final.gds ]; then \
	  $(call eco_copy,build/flow/bank/$(ECO_FROM),$(BANK_WORK)) && \
	  $(call eco_round,$(BANK_WORK),5_4_eco,\
	    $(call orfs,bank,$(BANK_WORK)) $(eco_extract_args) run && \
	    grep -q FLW-0953 $(BANK_WORK)/logs/5_4_eco_extract.log && \
	    $(call orfs,bank,$(BANK_WORK)) $(eco_args) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	      ECO_EDITS_TCL="$(BANK_ECO_EDITS)" ECO_CLOCK_SLEW_NS=$(BANK_CLOCK_SLEW) \
	      ECO_REPEATER_REACH_UM=$(TOP_REPEATER_REACH) ECO_PORT_LATE_NS=$(BANK_PORT_LATE) $(eco_repair_args) run,\
	    $(call orfs,bank,$(BANK_WORK))) && \
	  $(call eco_round,$(BANK_WORK),5_5_eco_slew,\
	    $(call orfs,bank,$(BANK_WORK)) $(eco_extract_args) ECO_SLEW_NS=$(BANK_ECO_SLEW) RUN_LOG_NAME_STEM=5_5_eco_extract run && \
	    grep -q FLW-0953 $(BANK_WORK)/logs/5_5_eco_extract.log && \
	    $(call orfs,bank,$(BANK_WORK)) $(eco_args) ECO_REPAIR=0 ECO_SLEW_NS=$(BANK_ECO_SLEW) \
	      ECO_EDITS_TCL=$(SLEW_ECO_EDITS) $(eco_repair_args) RUN_LOG_NAME_STEM=5_5_eco_slew run,\
	    $(call orfs,bank,$(BANK_WORK))) && \
	  $(call eco_round,$(BANK_WORK),5_6_eco_last,\
	    $(call orfs,bank,$(BANK_WORK)) $(eco_extract_args) RUN_LOG_NAME_STEM=5_6_eco_extract run && \
	    grep -q FLW-0953 $(BANK_WORK)/logs/5_6_eco_extract.log && \
	    $(call bank_last_check,shift) && $(call bank_last_check,bist) && $(call bank_last_check,func) && \
	    $(call orfs,bank,$(BANK_WORK)) $(eco_args) ECO_REPAIR=0 ECO_EDITS_TCL="$(SLEW_ECO_EDITS) $(LAST_ECO_EDITS)" \
	      $(eco_repair_args) RUN_LOG_NAME_STEM=5_6_eco_last run,\
	    $(call orfs,bank,$(BANK_WORK))) && \
	  $(call orfs,bank,$(BANK_WORK)) do-finish do-gds; \
	fi

top-eco: bank-abstract $(TOP_SDC)
	if [ ! -f $(TOP_WORK)/results/6_final.gds ]; then \
	  $(call eco_copy,build/flow/top/$(ECO_FROM),$(TOP_WORK)) && \
	  $(call eco_round,$(TOP_WORK),5_4_eco,\
	    $(top_eco_orfs) $(eco_extract_args) run && \
	    grep -q FLW-0953 $(TOP_WORK)/logs/5_4_eco_extract.log && \
	    $(top_eco_orfs) $(eco_args) ECO_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	      ECO_EDITS_TCL="$(TOP_ECO_EDITS)" ECO_CLOCK_SLEW_NS=$(TOP_CLOCK_SLEW) ECO_PORT_SKEW_NS=$(TOP_PORT_SKEW) \
	      ECO_REPEATER_REACH_UM=$(TOP_REPEATER_REACH) ECO_FINISH_TCL=$(TOP_FINISH_EDITS) ECO_HOLD_CELLS_MAX=$(TOP_HOLD_CELLS) \
	      ECO_HOLD_ENDPOINTS_MAX=$(TOP_HOLD_ENDPOINTS) \
	      ECO_SETUP_OPTIONS="$(TOP_SETUP_OPTIONS)" $(eco_repair_args) run,\
	    $(top_eco_no_antenna)) && \
	  $(call eco_round,$(TOP_WORK),5_5_eco_last,$(call top_last_checks,5_5_eco) && \
	    $(top_eco_orfs) $(eco_args) ECO_REPAIR=0 ECO_EDITS_TCL="$(SLEW_ECO_EDITS) $(LAST_ECO_EDITS)" \
	      $(eco_repair_args) RUN_LOG_NAME_STEM=5_5_eco_last run,\
	    $(top_eco_no_antenna)) && \
	  $(call eco_round,$(TOP_WORK),5_6_eco_mend,$(call top_last_checks,5_6_eco,$(top_mend_settings)) && \
	    $(top_eco_orfs) $(eco_args) ECO_REPAIR=0 ECO_EDITS_TCL="$(LAST_ECO_EDITS) $(CLOCK_SPLIT_EDITS)" \
	      $(eco_repair_args) RUN_LOG_NAME_STEM=5_6_eco_mend run,\
	    $(top_eco_no_antenna)) && \
	  $(call eco_round,$(TOP_WORK),5_7_eco_close,$(call top_last_checks,5_7_eco,$(top_close_settings)) && \
	    $(top_eco_orfs) $(eco_args) ECO_REPAIR=0 ECO_EDITS_TCL="$(LAST_ECO_EDITS) $(CLOCK_SPLIT_EDITS) $(CLOCK_EDITS)" \
	      $(eco_repair_args) RUN_LOG_NAME_STEM=5_7_eco_close run,\
	    $(top_eco_no_antenna)) && \
	  $(call eco_round,$(TOP_WORK),5_8_eco_ports,$(call top_last_checks,5_8_eco,$(top_mend_settings) ECO_OUTPUT_HOLD=1) && \
	    $(top_eco_orfs) $(eco_args) ECO_REPAIR=0 ECO_EDITS_TCL="$(LAST_ECO_EDITS)" \
	      $(eco_repair_args) RUN_LOG_NAME_STEM=5_8_eco_ports run,\
	    $(top_eco_no_antenna)) && \
	  $(call eco_round,$(TOP_WORK),5_9_eco_clock,$(call top_last_checks,5_9_eco,$(top_mend_settings) ECO_OUTPUT_HOLD=1) && \
	    $(top_eco_orfs) $(eco_args) ECO_REPAIR=0 ECO_EDITS_TCL="$(LAST_ECO_EDITS) $(CLOCK_SPLIT_EDITS)" \
	      $(eco_repair_args) RUN_LOG_NAME_STEM=5_9_eco_clock run,\
	    $(top_eco_orfs)) && \
	  $(top_eco_orfs) do-finish && \
	  $(top_final_masters) && \
	  $(top_eco_orfs) do-gds; \
	fi

# The last round's check sessions alone, on a routed top run.
top-last-checks: bank-abstract
	$(call top_last_checks,5_5_eco)

# The mending round's check sessions alone, on a routed top run.
top-mend-checks: bank-abstract
	$(call top_last_checks,5_6_eco,$(top_mend_settings))

# The closing round's check sessions alone, on a routed top run.
top-close-checks: bank-abstract
	$(call top_last_checks,5_7_eco,$(top_close_settings))

# The same step on a top run whose ECO ran before it was part of top-eco.
top-final-masters: bank-abstract
	$(top_final_masters)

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

# The routed top as the flow's final report draws it.
routed-picture:
	klayout -zz -r scripts/scale_picture.py -rd src=$(TOP_WORK)/reports/final_all.webp.png \
	  -rd out=doc/images/dsirx_routed.png -rd width=900

# The top's own cells coloured by unit, with the banks, CDC SRAMs, pins and
# supply taps. OpenROAD reads the database and KLayout draws the picture.
PICTURE_ODB  ?= $(TOP_WORK)/results/6_final.odb
PICTURE_DATA ?= $(TOP_WORK)/unit_picture.json
PICTURE_PNG  ?= doc/images/dsirx_units.png

unit-picture:
	mkdir -p $(dir $(PICTURE_DATA))
	openroad -python -exit -no_splash -threads 1 scripts/unit_picture.py $(PICTURE_ODB) $(PICTURE_DATA)
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/unit_picture.py \
	  -rd data=$(PICTURE_DATA) -rd out=$(PICTURE_PNG) -rd width=600

# CI places the bank and judges both levels early. The top is judged on its
# synthesized netlist, with the bank's views taken from its placement.
flow-ci:
	$(MAKE) bank-early floorplan-check
	$(MAKE) top-synth BANK_ABSTRACT=3_place
	$(SIGNOFF) run signoff/dsirx.toml --early $(TOP_WORK)/results/1_2_yosys.v \
	  -D bank_views=$(BANK_WORK)/views/3_place
