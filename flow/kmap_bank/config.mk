# ============================================================================
# config.mk  Flow settings of the hash bank partition
# ============================================================================

KMAP_ROOT   ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
KMAP_BUILD  ?= $(KMAP_ROOT)/build
KMAP_FLOW    = $(KMAP_ROOT)/flow/kmap_bank
export KMAP_COMMON = $(KMAP_ROOT)/flow/common

include $(KMAP_BUILD)/tech/asap7.mk

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME      = kmap_bank
export DESIGN_NICKNAME  = kmap_bank
export PLATFORM         = asap7

KMAP_BANK_RTL ?= $(sort $(wildcard $(KMAP_ROOT)/rtl/kmap_bank*.v)) \
                 $(addprefix $(KMAP_ROOT)/rtl/, kmap_inflight.v kmap_probe.v \
                   kmap_retry.v kmap_sweep.v kmap_sram.v)
export VERILOG_FILES      = $(KMAP_BANK_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(KMAP_ROOT)/constraints/kmap_bank.sdc
export KMAP_SDC           = $(SDC_FILE)

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ============================================================================
# Corners and cells
# ============================================================================

export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT     = $(TECH_VT_LIST)
export LAYER_PARASITICS_FILE = $(KMAP_BANK_LAYER_RC)
export KMAP_SLVT_CAP_PCT     = $(TECH_SLVT_CAP_PCT)
export KMAP_SLVT_SUFFIX      = $(TECH_SLVT_SUFFIX)
export KMAP_HOLD_BUFFERS     = $(TECH_HOLD_BUF_LIST)

# ============================================================================
# Synthesis
# ============================================================================

export ABC_CLOCK_PERIOD_IN_PS  = 1250
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export SYNTH_HIERARCHICAL     ?= 0
export SYNTH_MINIMUM_KEEP_SIZE = 0
export POST_SYNTH_TCL          = $(KMAP_FLOW)/post_synth.tcl

# ============================================================================
# Floorplan
# ============================================================================
# The width is the top's column pitch, and the height follows from the cell and
# SRAM area at the starting utilization.

export KMAP_OUTLINE_WIDTH   = 105.0
export KMAP_UTILIZATION     = 53
export KMAP_CHANNEL_WIDTH   = 12.0
export KMAP_MACRO_HALO      = 1.0
export PRE_FLOORPLAN_TCL    = $(KMAP_FLOW)/outline.tcl
export FOOTPRINT_TCL        = $(KMAP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL   = $(KMAP_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(KMAP_FLOW)/macros.tcl
export MACRO_PLACE_HALO     = $(KMAP_MACRO_HALO) $(KMAP_MACRO_HALO)
export MACRO_ROWS_HALO_X    = $(KMAP_MACRO_HALO)
export MACRO_ROWS_HALO_Y    = $(KMAP_MACRO_HALO)
export TAPCELL_TCL          = $(KMAP_FLOW)/tapcell.tcl
export PDN_TCL              = $(KMAP_FLOW)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY              = 0.62
export POST_GLOBAL_PLACE_TCL      = $(KMAP_FLOW)/post_global_place.tcl
export PRE_RESIZE_TCL             = $(KMAP_FLOW)/pre_resize.tcl
export POST_RESIZE_TCL            = $(KMAP_FLOW)/post_resize.tcl
export POST_DETAIL_PLACE_TCL      = $(KMAP_FLOW)/post_detail_place.tcl
export SETUP_SLACK_MARGIN        ?= $(KMAP_BANK_SETUP_MARGIN_PLACE)
export HOLD_SLACK_MARGIN          = $(KMAP_BANK_HOLD_MARGIN)

# Repair aims 20% under the slew limit, because the scan enable tree came out
# at 324.7 ps against 320 at sign-off after extraction with 10% (run s2), and
# at 342.1 ps with 10% once the partition carried more hold buffers (run s5).
export SLEW_MARGIN                = 20

# Placement's repair splits nets of more than 32 loads (pre_resize.tcl), because
# the scan enable's far pins broke the slew limit on a net of 59 (run s6).
export KMAP_MAX_FANOUT            = 32

# ============================================================================
# Clock tree
# ============================================================================

export CTS_BUF_LIST             = $(TECH_CTS_BUF_LIST)
export KMAP_CLOCK_ROOT_BUFFER   = $(TECH_CTS_ROOT_BUF)
export SKIP_CTS_REPAIR_TIMING   = 1
export PRE_CTS_TCL              = $(KMAP_FLOW)/pre_cts.tcl
export POST_CTS_TCL             = $(KMAP_FLOW)/post_cts.tcl

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER        = $(KMAP_BANK_MIN_LAYER)
export MAX_ROUTING_LAYER        = $(KMAP_BANK_MAX_LAYER)
export MIN_CLK_ROUTING_LAYER    = $(KMAP_BANK_MIN_CLK_LAYER)
export POST_GLOBAL_ROUTE_TCL    = $(KMAP_FLOW)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL     = $(KMAP_FLOW)/pre_detail_route.tcl
export SKIP_REPORT_METRICS     ?= 1
export KMAP_SETUP_MARGIN_CTS    = $(KMAP_BANK_SETUP_MARGIN_CTS)

# ============================================================================
# Fill and final report
# ============================================================================
# Decap goes in before detailed routing, so the filler list after routing
# holds plain fillers only.

export FILL_CELLS               = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export POST_FINAL_REPORT_TCL    = $(KMAP_FLOW)/post_final_report.tcl
