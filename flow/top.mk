# ============================================================================
# top.mk  kmap top level from RTL to global route
# ============================================================================
# Each stage restarts from the database that the stage before it saved under
# build/flow_top, and is redone only when its inputs' content changes.

ifndef kmap_orfs
include $(dir $(lastword $(MAKEFILE_LIST)))common/flow.mk
endif

TOP_CONFIG      := $(KMAP_ROOT)/flow/kmap/config.mk
TOP_WORK        ?= $(KMAP_BUILD)/flow_top
TOP_VARIANT     ?= base
TOP_CPUS        ?= 8-11
TOP_BANK_VIEWS  ?= $(KMAP_BUILD)/flow_bank/results/asap7/kmap_bank/base
TOP_RESULTS      = $(TOP_WORK)/results/asap7/kmap/$(TOP_VARIANT)
TOP_STAMPS       = $(TOP_RESULTS)/stamps
TOP_SETTINGS    ?=

# A stand-in source list may replace the RTL
TOP_BANK_RTL     = $(addprefix $(KMAP_ROOT)/rtl/, kmap_bank% kmap_inflight.v kmap_probe.v kmap_retry.v \
                     kmap_sweep.v kmap_sram.v)
TOP_RTL         ?= $(filter-out $(TOP_BANK_RTL),$(wildcard $(KMAP_ROOT)/rtl/*.v))

top_orfs = $(call kmap_orfs,$(TOP_CONFIG),$(abspath $(TOP_WORK)),$(TOP_VARIANT),$(TOP_CPUS),$(KMAP_DONT_USE),\
             $(1) KMAP_BANK_VIEWS=$(abspath $(TOP_BANK_VIEWS)) KMAP_TOP_RTL="$(abspath $(TOP_RTL))" $(TOP_SETTINGS))

# ============================================================================
# Stage keys
# ============================================================================

TOP_HOOKS        = $(KMAP_ROOT)/flow/kmap
TOP_COMMON       = $(wildcard $(KMAP_ROOT)/flow/common/*.tcl)
TOP_BANK_FILES   = $(addprefix $(TOP_BANK_VIEWS)/, kmap_bank.lef kmap_bank_slow.lib kmap_bank_fast.lib)

TOP_SYNTH_KEY     := $(call kmap_key,$(TOP_RTL) $(TOP_CONFIG) $(TOP_COMMON) $(TOP_BANK_FILES) \
                       $(KMAP_ROOT)/constraints/kmap.sdc,$(TECH_KEY) $(TOP_SETTINGS))
TOP_FLOORPLAN_KEY := $(call kmap_key,$(addprefix $(TOP_HOOKS)/, pins.tcl banks.tcl pdn.tcl route_layers.tcl \
                       post_floorplan.tcl),$(TOP_SYNTH_KEY))
TOP_PLACE_KEY     := $(call kmap_key,$(addprefix $(TOP_HOOKS)/, port_registers.tcl post_global_place.tcl \
                       post_resize.tcl post_detail_place.tcl),$(TOP_FLOORPLAN_KEY))
TOP_GRT_KEY       := $(call kmap_key,$(TOP_HOOKS)/route_check.tcl,$(TOP_PLACE_KEY))

# ============================================================================
# Stages
# ============================================================================

$(TOP_STAMPS)/synth-$(TOP_SYNTH_KEY): | $(TECH_STAMP)
	$(call top_orfs,do-yosys-canonicalize do-yosys do-1_synth)
	mkdir -p $(@D)
	touch $@

$(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_KEY): | $(TOP_STAMPS)/synth-$(TOP_SYNTH_KEY)
	$(call top_orfs,do-floorplan)
	touch $@

$(TOP_STAMPS)/place-$(TOP_PLACE_KEY): | $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_KEY)
	$(call top_orfs,do-place)
	touch $@

# Global route of the placed top, ahead of the clock tree
$(TOP_STAMPS)/grt-$(TOP_GRT_KEY): | $(TOP_STAMPS)/place-$(TOP_PLACE_KEY)
	$(call top_orfs,run RUN_SCRIPT=$(TOP_HOOKS)/route_check.tcl RUN_LOG_NAME_STEM=3_7_route_check)
	touch $@

.PHONY: top-synth top-floorplan top-place top-grt top-images
top-synth:     $(TOP_STAMPS)/synth-$(TOP_SYNTH_KEY)
top-floorplan: $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_KEY)
top-place:     $(TOP_STAMPS)/place-$(TOP_PLACE_KEY)
top-grt:       $(TOP_STAMPS)/grt-$(TOP_GRT_KEY)

# Pictures of the floorplan and placement, drawn without a display from the
# placed database that is there
top-images:
	test -f $(TOP_RESULTS)/3_place.odb
	mkdir -p -m 700 $(TOP_WORK)/xdg
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(TOP_WORK))/xdg \
	    $(call top_orfs,run RUN_SCRIPT=$(TOP_HOOKS)/images.tcl RUN_LOG_NAME_STEM=3_8_images)
