# ============================================================================
# config.mk  --  ORFS settings of the dsirx top level
# ============================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = dsirx
export DESIGN_NICKNAME = dsirx

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR   := $(PROJECT_DIR)/flow/top
COMMON_DIR  := $(PROJECT_DIR)/flow/common
SRAM        := RM_IHPSG13_2P_256x32_c2_bm_bist
BANK_SRAM   := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_VIEWS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ---- sources and constraints -----------------------------------------------
# The bank's own module is left out, so that synthesis takes slice_bank from
# its Liberty view as a black box without parameters.
DESIGN_FILES        := $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(filter-out rtl/bank/slice_bank.sv,$(DESIGN_FILES)))
export SDC_FILE      = $(LEVEL_DIR)/dsirx_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# ---- libraries and macros --------------------------------------------------
# The slice bank enters as a hard macro, from the views that bank-abstract
# writes into BANK_VIEWS, one timing view per corner. The bank's SRAM view
# is read as well, because synthesis elaborates its wrapper.
export ADDITIONAL_LEFS      = $(SRAM_VIEWS)/lef/$(SRAM).lef $(BANK_VIEWS)/slice_bank.lef
export ADDITIONAL_GDS       = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib $(BANK_VIEWS)/slice_bank_slow.lib \
                              $(SRAM_VIEWS)/lib/$(BANK_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib $(BANK_VIEWS)/slice_bank_fast.lib \
                              $(SRAM_VIEWS)/lib/$(BANK_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export CORNERS              = slow fast
export LIB_FILES            = $(SLOW_LIB_FILES)

# ---- synthesis -------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(COMMON_DIR)/synth.tcl
export SYNTH_MEMORY_MAX_BITS  = 16384
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
export REMOVE_ABC_BUFFERS     = 1

# ---- floorplan -------------------------------------------------------------
# Four banks in a row on the south edge at a pitch of 937.92 um with 20 um
# channels, a west column of 320 um for the front ends and a north band for
# the CDC SRAMs and the core units. The banks set the width, and 428 rows
# make the die 2.5 times as wide as it is deep, which leaves the north band
# the horizontal tracks between the west column and the band's east end.
# Core edges sit on the site and track grids.
export DIE_AREA             = 0 0 4091.52 1632.96
export CORE_AREA            = 9.60 7.56 4081.92 1625.40
export MAKE_TRACKS          = $(COMMON_DIR)/make_tracks.tcl
export FASTROUTE_TCL        = $(COMMON_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL   = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS       = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACE_HALO     = 3.78 3.78
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/keepouts.tcl
export TAPCELL_TCL          = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL              = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL         = $(LEVEL_DIR)/supply_taps.tcl

# ---- placement -------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/check_supply.tcl

# Global placement can leave a cell inside a bank channel, whose 12.6 um of
# open rows take no scan flop (16.8 um wide). The nearest rows that do lie
# in the decoder strip windows, up to 460 um away, or above the banks, 975 um
# up, beyond the default search of 240 um and 100 rows (run r22, DPL-0036).
export DETAIL_PLACEMENT_ARGS = -max_displacement {480 1000}

export SCAN_ENABLE_PORT      = scan_en
export SCAN_IN_PORT          = scan_in
export SCAN_OUT_PORT         = scan_out
export SCAN_BITS             = 32 51
export SCAN_MAX_LENGTH       = 600

# ---- clock tree and repair -------------------------------------------------
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 100
# Left to itself the tree builder takes buf_16 for every stage and delay,
# which made the clock network a third of full-load power (run r09).
export CTS_BUF_LIST           = sg13g2_buf_4 sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(LEVEL_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(LEVEL_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.0

# ---- routing ---------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ---- routing and finishing -------------------------------------------------
# The kit's decap cells break rule M1.b next to some neighbours, so the rows
# are filled with plain fill cells only. The banks' GDS comes from the bank
# run that BANK_GDS names.
# Timing repair at global routing is left to the ECO stage, which works on
# the routed and extracted wires of the whole top.
export SKIP_INCREMENTAL_REPAIR      = 1
export PRE_GLOBAL_ROUTE_TCL         = $(LEVEL_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL        = $(COMMON_DIR)/route_antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS                   = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ADDITIONAL_GDS              += $(BANK_GDS)
