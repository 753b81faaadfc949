# ============================================================================
# config.mk  --  ORFS settings of the slice bank partition
# ============================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = slice_bank
export DESIGN_NICKNAME = slice_bank

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR   := $(PROJECT_DIR)/flow/bank
COMMON_DIR  := $(PROJECT_DIR)/flow/common
SRAM        := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LIBS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# ---- sources and constraints -----------------------------------------------
DESIGN_FILES        := $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/slice_bank.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE      = $(LEVEL_DIR)/slice_bank_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# ---- libraries and macros --------------------------------------------------
# The SRAM's Liberty comes from the kit. The platform's copy gives the read
# data pins a max_capacitance in farads under a picofarad unit, which stops
# the resizer (RSZ-0169).
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIBS)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIBS)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_LIBS)/$(SRAM)_typ_1p20V_25C.lib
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
# The outline holds the two SRAMs back to back across the middle with 62 um
# margins beside them, which carry the 250 or so nets between the bands,
# and 256 rows for 52% utilization after placement. Core edges sit on the
# site and track grids.
export DIE_AREA            = 0 0 917.76 975.24
export CORE_AREA           = 4.80 3.78 912.96 971.46
export MAKE_TRACKS         = $(COMMON_DIR)/make_tracks.tcl
export FASTROUTE_TCL       = $(COMMON_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_replace.tcl
export IO_CONSTRAINTS      = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 3.78 3.78
export TAPCELL_TCL         = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl

# ---- placement -------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/check_supply.tcl
export SCAN_ENABLE_PORT      = scan_en
export SCAN_IN_PORT          = scan_in
export SCAN_OUT_PORT         = scan_out
export SCAN_BITS             = 0 7
export SCAN_MAX_LENGTH       = 600

# ---- clock tree and repair -------------------------------------------------
# Sign-off times the slow corner on 1.12 times the extracted capacitance, so
# the repairs keep a margin on setup, slew and load.
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LEVEL_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.3
export SLEW_MARGIN            = 30
export CAP_MARGIN             = 30

# ---- routing ---------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ---- routing and finishing -------------------------------------------------
# The kit's decap cells break rule M1.b next to some neighbours, so the rows
# are filled with plain fill cells only.
export PRE_GLOBAL_ROUTE_TCL         = $(LEVEL_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL        = $(COMMON_DIR)/route_antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS                   = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
