# ============================================================================
# config.mk  Flow settings of the kmap top level
# ============================================================================

KMAP_ROOT   ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
KMAP_BUILD  ?= $(KMAP_ROOT)/build
KMAP_FLOW    = $(KMAP_ROOT)/flow/kmap
export KMAP_COMMON = $(KMAP_ROOT)/flow/common

include $(KMAP_BUILD)/tech/asap7.mk

# ============================================================================
# Design
# ============================================================================
# The partitions come in as their abstract and Liberty views, so their own
# RTL stays out of the top's sources.

export DESIGN_NAME      = kmap
export DESIGN_NICKNAME  = kmap
export PLATFORM         = asap7

KMAP_BANK_VIEWS ?= $(KMAP_BUILD)/flow_bank/results/asap7/kmap_bank/base
KMAP_BANK_RTL    = kmap_bank% kmap_inflight.v kmap_probe.v kmap_retry.v kmap_sweep.v kmap_sram.v
KMAP_TOP_RTL    ?= $(filter-out $(addprefix $(KMAP_ROOT)/rtl/,$(KMAP_BANK_RTL)),$(wildcard $(KMAP_ROOT)/rtl/*.v))
export VERILOG_FILES      = $(KMAP_TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(KMAP_ROOT)/constraints/kmap.sdc
export KMAP_SDC           = $(SDC_FILE)

export ADDITIONAL_LEFS  = $(KMAP_BANK_VIEWS)/kmap_bank.lef
export ADDITIONAL_LIBS  = $(KMAP_BANK_VIEWS)/kmap_bank_slow.lib

# ============================================================================
# Corners and cells
# ============================================================================

export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(KMAP_BANK_VIEWS)/kmap_bank_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(KMAP_BANK_VIEWS)/kmap_bank_fast.lib
export TYP_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(KMAP_BANK_VIEWS)/kmap_bank_typ.lib
export ASAP7_USE_VT     = $(TECH_VT_LIST)
export LAYER_PARASITICS_FILE = $(KMAP_LAYER_RC)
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
# Two rows of four partitions face the spine. The outline follows from the
# partition (105 x 113.13 um), the spine and the north strip, and the width
# is twice the height:
#   height  2 x 113.13 + 39.96 (spine, 148 rows) + 8.1 (north, 30 rows) = 274.32
#   width   2 x 274.32                                                  = 548.64
#   columns 4 x 105 + 3 x 11.976 (channels)                             = 455.928
#   strips  548.64 - 455.928 = 92.712, west 46.368 and east 46.344
# Columns start on the M5 track grid (48 nm), so the partitions' pins land on
# the top's tracks in both orientations. The west strip is therefore a whole
# number of tracks and the east strip takes the rest.

export DIE_AREA             = 0 0 548.64 274.32
export CORE_AREA            = 0 0 548.64 274.32
export KMAP_WEST_STRIP      = 46.368
export KMAP_COLUMN_PITCH    = 116.976
export KMAP_SPINE_HEIGHT    = 39.96
export KMAP_MACRO_HALO      = 1.0
export FOOTPRINT_TCL        = $(KMAP_FLOW)/pins.tcl
export FASTROUTE_TCL        = $(KMAP_FLOW)/route_layers.tcl
export POST_FLOORPLAN_TCL   = $(KMAP_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(KMAP_FLOW)/banks.tcl
export MACRO_PLACE_HALO     = $(KMAP_MACRO_HALO) $(KMAP_MACRO_HALO)
export MACRO_ROWS_HALO_X    = $(KMAP_MACRO_HALO)
export MACRO_ROWS_HALO_Y    = $(KMAP_MACRO_HALO)
export PDN_TCL              = $(KMAP_FLOW)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY            = 0.50
export GPL_ROUTABILITY_DRIVEN   = 1
export GPL_TIMING_DRIVEN        = 1

# The port registers are held under their pins by position. Region fences in
# the north strip stalled the placer until it diverged (GPL-0307).
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(KMAP_FLOW)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL    = $(KMAP_FLOW)/post_global_place.tcl
export POST_RESIZE_TCL          = $(KMAP_FLOW)/post_resize.tcl
export POST_DETAIL_PLACE_TCL    = $(KMAP_FLOW)/post_detail_place.tcl
export SETUP_SLACK_MARGIN      ?= $(KMAP_SETUP_MARGIN_PLACE)
export HOLD_SLACK_MARGIN        = $(KMAP_HOLD_MARGIN)

# Repair aims 35% under the slew limit, because the long nets from the spine to
# the north strip came out over it after extraction (run kmap-t5). At 20% under
# it (256 ps), run t9 still ended with 95 pins over at SS, the worst at 373 ps,
# at least 1.46 times the estimate that placement met; 35% under (208 ps) at
# that ratio ends at 303 ps.
export SLEW_MARGIN              = 35
export KMAP_SCAN_CHAIN_LIMIT   ?= 1200

# ============================================================================
# Clock tree
# ============================================================================

export CTS_BUF_LIST             = $(TECH_CTS_BUF_LIST)
export SKIP_CTS_REPAIR_TIMING   = 1
export PRE_CTS_TCL              = $(KMAP_FLOW)/pre_cts.tcl
export POST_CTS_TCL             = $(KMAP_FLOW)/post_cts.tcl
export KMAP_SETUP_MARGIN_CTS

# Scan hops into another clock gate are padded to 35 ps of hold after the tree,
# 10 ps over what run t7 lost on them after it, where their setup slack is
# 300 ps or more (post_cts.tcl)
export KMAP_SCAN_HOP_MARGIN       = 35
export KMAP_SCAN_HOP_SETUP_GUARD  = 300

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER        = $(KMAP_MIN_LAYER)
export MAX_ROUTING_LAYER        = $(KMAP_MAX_LAYER)
export MIN_CLK_ROUTING_LAYER    = $(KMAP_MIN_CLK_LAYER)
export PRE_GLOBAL_ROUTE_TCL     = $(FASTROUTE_TCL)
export POST_GLOBAL_ROUTE_TCL    = $(KMAP_FLOW)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL     = $(KMAP_FLOW)/pre_detail_route.tcl
export SKIP_REPORT_METRICS     ?= 1

# ============================================================================
# Final report and layout
# ============================================================================
# The drop analysis of the final report needs resistance on the bump mesh
# layers M8 and M9, which the platform leaves out. The generated layer RC file,
# read by every stage, gives it.

export ADDITIONAL_GDS           = $(KMAP_BANK_VIEWS)/6_final.gds
export POST_FINAL_REPORT_TCL    = $(KMAP_FLOW)/post_final_report.tcl
