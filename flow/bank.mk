# ============================================================================
# bank.mk  Hash bank partition from RTL to its views
# ============================================================================
# Every stage restarts from the database that the stage before it saved under
# build/flow_bank, and is redone only when its inputs' content changes.

include $(dir $(lastword $(MAKEFILE_LIST)))common/flow.mk

BANK_CONFIG   := $(KMAP_ROOT)/flow/kmap_bank/config.mk
BANK_WORK     := $(KMAP_BUILD)/flow_bank
BANK_VARIANT  ?= base
BANK_CPUS     ?= 0-3
BANK_RESULTS  := $(BANK_WORK)/results/asap7/kmap_bank/$(BANK_VARIANT)
BANK_LOGS     := $(BANK_WORK)/logs/asap7/kmap_bank/$(BANK_VARIANT)
BANK_STAMPS   := $(BANK_RESULTS)/stamps
BANK_SETTINGS ?=

bank_orfs = $(call kmap_orfs,$(BANK_CONFIG),$(BANK_WORK),$(BANK_VARIANT),$(BANK_CPUS),$(KMAP_BANK_DONT_USE),$(1) $(BANK_SETTINGS))
bank_views = $(call bank_orfs,run RUN_SCRIPT=$(KMAP_ROOT)/flow/common/views.tcl \
               RUN_LOG_NAME_STEM=7_views_$(1)_$(2) KMAP_VIEW_STAGE=$(1) KMAP_VIEW_CORNER=$(2) \
               KMAP_VIEW_TABLES=$(3))

# ============================================================================
# Stage keys
# ============================================================================

BANK_RTL       = $(sort $(wildcard $(KMAP_ROOT)/rtl/kmap_bank*.v)) \
                 $(addprefix $(KMAP_ROOT)/rtl/, kmap_inflight.v kmap_probe.v kmap_retry.v \
                   kmap_sweep.v kmap_sram.v)
BANK_HOOKS     = $(KMAP_ROOT)/flow/kmap_bank
BANK_COMMON    = $(KMAP_ROOT)/flow/common

BANK_SYNTH_KEY     := $(call kmap_key,$(BANK_RTL) $(BANK_CONFIG) $(KMAP_ROOT)/constraints/kmap_bank.sdc \
                        $(BANK_HOOKS)/post_synth.tcl $(BANK_COMMON)/procs.tcl $(BANK_COMMON)/scan.tcl \
                        $(TECH_BANK_OUTPUTS),$(TECH_BANK_VALUES) $(BANK_SETTINGS))
BANK_FLOORPLAN_KEY := $(call kmap_key,$(addprefix $(BANK_HOOKS)/, outline.tcl pins.tcl macros.tcl \
                        tapcell.tcl pdn.tcl post_floorplan.tcl) $(BANK_COMMON)/vt.tcl,$(BANK_SYNTH_KEY))
BANK_PLACE_KEY     := $(call kmap_key,$(addprefix $(BANK_HOOKS)/, post_global_place.tcl pre_resize.tcl \
                        post_resize.tcl post_detail_place.tcl) $(BANK_COMMON)/report.tcl,$(BANK_FLOORPLAN_KEY))
BANK_CTS_KEY       := $(call kmap_key,$(addprefix $(BANK_HOOKS)/, pre_cts.tcl post_cts.tcl) \
                        $(BANK_COMMON)/clock.tcl,$(BANK_PLACE_KEY))
BANK_GRT_KEY       := $(call kmap_key,$(BANK_HOOKS)/post_global_route.tcl,$(BANK_CTS_KEY))
BANK_ROUTE_KEY     := $(call kmap_key,$(BANK_HOOKS)/pre_detail_route.tcl,$(BANK_GRT_KEY))
BANK_FINAL_KEY     := $(call kmap_key,$(BANK_HOOKS)/post_final_report.tcl $(BANK_COMMON)/pin_metal.py,$(BANK_ROUTE_KEY))
BANK_ABSTRACT_KEY  := $(call kmap_key,$(BANK_COMMON)/views.tcl $(BANK_COMMON)/view_tables.tcl,$(BANK_FINAL_KEY) TABLES=1)
BANK_EARLY_KEY     := $(call kmap_key,$(BANK_COMMON)/views.tcl,$(BANK_PLACE_KEY))

# ============================================================================
# Stages
# ============================================================================

$(BANK_STAMPS)/synth-$(BANK_SYNTH_KEY): | $(TECH_STAMP)
	$(call bank_orfs,do-yosys-canonicalize do-yosys do-1_synth)
	mkdir -p $(@D)
	touch $@

$(BANK_STAMPS)/floorplan-$(BANK_FLOORPLAN_KEY): | $(BANK_STAMPS)/synth-$(BANK_SYNTH_KEY)
	$(call bank_orfs,do-floorplan)
	touch $@

$(BANK_STAMPS)/place-$(BANK_PLACE_KEY): | $(BANK_STAMPS)/floorplan-$(BANK_FLOORPLAN_KEY)
	$(call bank_orfs,do-place)
	touch $@

$(BANK_STAMPS)/cts-$(BANK_CTS_KEY): | $(BANK_STAMPS)/place-$(BANK_PLACE_KEY)
	$(call bank_orfs,do-cts)
	touch $@

# Global route is judged before detailed routing starts
$(BANK_STAMPS)/grt-$(BANK_GRT_KEY): | $(BANK_STAMPS)/cts-$(BANK_CTS_KEY)
	$(call bank_orfs,do-5_1_grt SETUP_SLACK_MARGIN=$(KMAP_BANK_SETUP_MARGIN_GRT))
	touch $@

# Fill after routing
# Decap goes in before detailed routing, and the platform appends its other
# flavours' decap cells to any FILL_CELLS of the configuration, so the list
# goes on the command line. Each flavour needs its own fillers, because the
# filler must match the implant of the cells beside it.
BANK_FILL_CELLS := $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))

$(BANK_STAMPS)/route-$(BANK_ROUTE_KEY): | $(BANK_STAMPS)/grt-$(BANK_GRT_KEY)
	$(call bank_orfs,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc FILL_CELLS='$(BANK_FILL_CELLS)')
	touch $@

# The GDS gets drawn metal under its pin shapes (pin_metal.py)
$(BANK_STAMPS)/final-$(BANK_FINAL_KEY): | $(BANK_STAMPS)/route-$(BANK_ROUTE_KEY)
	$(call bank_orfs,do-finish do-gds)
	$(PYTHON_EXE) $(BANK_COMMON)/pin_metal.py $(BANK_WORK)/results/asap7/kmap_bank/$(BANK_VARIANT)/6_final.gds kmap_bank
	touch $@

# Views, one corner to a session
# A session with both corners loaded gives the fast view the slow clock to
# output, which would hide hold misses at the top.
$(BANK_STAMPS)/abstract-$(BANK_ABSTRACT_KEY): | $(BANK_STAMPS)/final-$(BANK_FINAL_KEY)
	$(call bank_views,6_final,slow,1)
	$(call bank_views,6_final,typ,1)
	$(call bank_views,6_final,fast,1)
	touch $@

# Early views for the top, from the placed database with ideal clocks
$(BANK_STAMPS)/early-views-$(BANK_EARLY_KEY): | $(BANK_STAMPS)/place-$(BANK_PLACE_KEY)
	$(call bank_views,3_place,slow,0)
	$(call bank_views,3_place,typ,0)
	$(call bank_views,3_place,fast,0)
	touch $@

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-grt bank-route bank-final bank-abstract bank-early-views
bank-synth:     $(BANK_STAMPS)/synth-$(BANK_SYNTH_KEY)
bank-floorplan: $(BANK_STAMPS)/floorplan-$(BANK_FLOORPLAN_KEY)
bank-place:     $(BANK_STAMPS)/place-$(BANK_PLACE_KEY)
bank-cts:       $(BANK_STAMPS)/cts-$(BANK_CTS_KEY)
bank-grt:       $(BANK_STAMPS)/grt-$(BANK_GRT_KEY)
bank-route:     $(BANK_STAMPS)/route-$(BANK_ROUTE_KEY)
bank-final:     $(BANK_STAMPS)/final-$(BANK_FINAL_KEY)
bank-abstract:  $(BANK_STAMPS)/abstract-$(BANK_ABSTRACT_KEY)
bank-early-views: $(BANK_STAMPS)/early-views-$(BANK_EARLY_KEY)
