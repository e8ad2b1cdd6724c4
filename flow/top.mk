# ============================================================================
# top.mk  kmap top level from RTL to its views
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
TOP_LOGS         = $(TOP_WORK)/logs/asap7/kmap/$(TOP_VARIANT)
TOP_SETTINGS    ?=

# A stand-in source list may replace the RTL
TOP_BANK_RTL     = $(addprefix $(KMAP_ROOT)/rtl/, kmap_bank% kmap_inflight.v kmap_probe.v kmap_retry.v \
                     kmap_sweep.v kmap_sram.v)
TOP_RTL         ?= $(filter-out $(TOP_BANK_RTL),$(wildcard $(KMAP_ROOT)/rtl/*.v))

top_orfs = $(call kmap_orfs,$(TOP_CONFIG),$(abspath $(TOP_WORK)),$(TOP_VARIANT),$(TOP_CPUS),$(KMAP_DONT_USE),\
             $(1) KMAP_BANK_VIEWS=$(abspath $(TOP_BANK_VIEWS)) KMAP_TOP_RTL="$(abspath $(TOP_RTL))" $(TOP_SETTINGS))
top_views = $(call top_orfs,run RUN_SCRIPT=$(KMAP_ROOT)/flow/common/views.tcl \
              RUN_LOG_NAME_STEM=7_views_$(1)_$(2) KMAP_VIEW_STAGE=$(1) KMAP_VIEW_CORNER=$(2) \
              KMAP_VIEW_FILE=kmap_$(2)_writer.lib)

# ============================================================================
# Stage keys
# ============================================================================

TOP_HOOKS        = $(KMAP_ROOT)/flow/kmap
TOP_COMMON       = $(wildcard $(KMAP_ROOT)/flow/common/*.tcl)
TOP_BANK_FILES   = $(addprefix $(TOP_BANK_VIEWS)/, kmap_bank.lef kmap_bank_slow.lib kmap_bank_fast.lib \
                     kmap_bank_typ.lib 6_final.gds)

TOP_SYNTH_KEY     := $(call kmap_key,$(TOP_RTL) $(TOP_CONFIG) $(TOP_COMMON) $(TOP_BANK_FILES) \
                       $(TOP_HOOKS)/post_synth.tcl $(TOP_HOOKS)/scan.tcl \
                       $(KMAP_ROOT)/constraints/kmap.sdc,$(TECH_KEY) $(TOP_SETTINGS))
TOP_FLOORPLAN_KEY := $(call kmap_key,$(addprefix $(TOP_HOOKS)/, pins.tcl banks.tcl pdn.tcl route_layers.tcl \
                       post_floorplan.tcl),$(TOP_SYNTH_KEY))
# Placement's repair splits nets of more than 32 loads (pre_resize.tcl), because
# all 64 pins over the slew limit in run t10 were on one net of 74 loads.
TOP_PLACE_SETTINGS := PRE_RESIZE_TCL=$(TOP_HOOKS)/pre_resize.tcl KMAP_MAX_FANOUT=32
TOP_PLACE_KEY     := $(call kmap_key,$(addprefix $(TOP_HOOKS)/, port_registers.tcl post_global_place.tcl \
                       pre_resize.tcl post_resize.tcl post_detail_place.tcl),$(TOP_FLOORPLAN_KEY) $(TOP_PLACE_SETTINGS))
TOP_CTS_KEY       := $(call kmap_key,$(addprefix $(TOP_HOOKS)/, pre_cts.tcl post_cts.tcl clock.tcl trunk.tcl scan_hops.tcl),$(TOP_PLACE_KEY))
# Global route weighs each layer's resistance, so long nets climb to M5 to M7.
# Without it, nets from the spine to the north strip ran up a channel on M2 and
# M3, and setup with global-route parasitics was -1,185 ps before repair; with
# it, -64 ps on the same database (run kmap-t3, runs/kmap-t4.rst).
TOP_GRT_SETTINGS := ENABLE_RESISTANCE_AWARE=1
# The flow's repair after global route is skipped. Its incremental route
# stopped with GRT-0183 (heap underflow in 3D maze routing) on a net of the
# repair's new buffers (run t7), and setup and slew are repaired at the tree
# and by the post-route ECO.
TOP_GRT_SETTINGS += SKIP_INCREMENTAL_REPAIR=1
TOP_GRT_KEY       := $(call kmap_key,$(addprefix $(TOP_HOOKS)/, post_global_route.tcl spine_cuts.tcl),$(TOP_CTS_KEY) $(TOP_GRT_SETTINGS))
# Detailed routing stops after its seventh round (0 to 6). At 14 threads the
# router's stubborn-tile rounds after it grew from 18 to 49 GB and the kernel
# killed it with 55 violations left (run kmap-t3); those are left to an ECO.
TOP_ROUTE_SETTINGS := DETAILED_ROUTE_END_ITERATION=6
TOP_ROUTE_KEY     := $(call kmap_key,$(TOP_HOOKS)/pre_detail_route.tcl,$(TOP_GRT_KEY) $(TOP_ROUTE_SETTINGS))
# Post-route ECO: threshold swaps for hold and setup on extracted parasitics,
# and the nets of the router's violations routed again (flow/kmap/eco.tcl).
# Hold swaps go to paths within 25 ps of a miss at any corner, at cells with
# 100 ps of setup slack to spare; setup swaps to paths within 15 ps of a miss
# at SS (see eco.tcl). The ECO route runs at most five rounds and
# is kept only if it leaves fewer violations. Run t8's detailed route ended
# with 3 violations on M3 beside the supply stacks, so the ECO route is on.
# At 8 threads its first round had grown from 3 to 20 GB within a tenth of the
# die beside a sign-off run (run kmap-e1), so it must run alone. Run t9's ECO
# route, on the three violating nets alone, left one short in three rounds. On
# run t10's router database (3 violations, all on M3 beside the spine's supply
# stacks), the violating nets alone took five rounds to 0 (54, 8, 2, 1, 0),
# while the 663 nets whose guides pass within 2 um of a marker, routed with
# them, ended with 8 (trials beside run t10). The ECO route therefore takes
# the violating nets alone (reach -1) for up to five rounds. Drivers of nets
# over the slew limit, registers too, become SLVT where hold allows, and the
# drivers of nets above 80% of the limit keep their threshold in the hold
# swaps (eco.tcl): an LVT register made RVT drives its net about a fifth slower.
# A driver whose net is still over the slew limit, or itself over its load
# limit, is then sized up in the free sites beside it until its net is under
# 95% of the slew limit, and its nets are routed again (run t19).
# A data cell is slowed for hold only with 100 ps of setup slack at each of
# its pins, a register with 50 ps: its swap costs at most 25 ps at SS, which
# leaves more than the setup margin (eco.tcl).
TOP_ECO_SETTINGS  := KMAP_ECO_PASSES=10 KMAP_ECO_HOLD_MARGIN=25 KMAP_ECO_HOLD_SETUP_GUARD=100 \
                     KMAP_ECO_HOLD_REGISTER_GUARD=50 \
                     KMAP_ECO_SETUP_MARGIN=15 KMAP_ECO_SLEW_NEAR=0.8 KMAP_ECO_SIZE_SHARE=0.95 \
                     KMAP_ECO_ROUTE=1 KMAP_ECO_ROUTE_ITERATIONS=5 KMAP_ECO_ROUTE_REACH=-1
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch; that net then loses its wires too, and the ECO
# route starts again, at most four times. It starts again as well when it
# leaves as many violations as it found on nets it had not routed
# (FLW-0978), with those nets; the last attempt that still does so keeps the
# swapped database unrouted (eco_route.tcl).
TOP_ECO_ROUTE_ATTEMPTS := 4
TOP_ECO_KEY       := $(call kmap_key,$(addprefix $(TOP_HOOKS)/, eco.tcl eco_route.tcl eco_fill.tcl),$(TOP_ROUTE_KEY) $(TOP_ECO_SETTINGS) ATTEMPTS=$(TOP_ECO_ROUTE_ATTEMPTS))
TOP_FINAL_KEY     := $(call kmap_key,$(TOP_HOOKS)/post_final_report.tcl $(KMAP_ROOT)/flow/common/pin_metal.py,$(TOP_ECO_KEY))
TOP_VIEWS_KEY     := $(call kmap_key,$(KMAP_ROOT)/flow/common/views.tcl,$(TOP_FINAL_KEY) WRITER=1)
TOP_TABLES_KEY    := $(call kmap_key,$(KMAP_ROOT)/flow/common/view_tables.tcl $(TOP_HOOKS)/view_tables.tcl \
                       $(KMAP_ROOT)/constraints/kmap.sdc $(addprefix $(TOP_BANK_VIEWS)/, 6_final.v 6_final.spef),$(TOP_VIEWS_KEY))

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
	$(call top_orfs,do-place $(TOP_PLACE_SETTINGS))
	touch $@

$(TOP_STAMPS)/cts-$(TOP_CTS_KEY): | $(TOP_STAMPS)/place-$(TOP_PLACE_KEY)
	$(call top_orfs,do-cts)
	touch $@

# Global route is judged, overflow and slack, before detailed routing starts
$(TOP_STAMPS)/grt-$(TOP_GRT_KEY): | $(TOP_STAMPS)/cts-$(TOP_CTS_KEY)
	$(call top_orfs,do-5_1_grt SETUP_SLACK_MARGIN=$(KMAP_SETUP_MARGIN_GRT) $(TOP_GRT_SETTINGS))
	touch $@

# Fill after routing
# The platform appends its other flavours' fillers to any FILL_CELLS of the
# configuration, so the list goes on the command line. Each flavour needs its
# own fillers, because the filler must match the implant of the cells beside it.
TOP_FILL_CELLS := $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))

$(TOP_STAMPS)/route-$(TOP_ROUTE_KEY): | $(TOP_STAMPS)/grt-$(TOP_GRT_KEY)
	$(call top_orfs,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc FILL_CELLS='$(TOP_FILL_CELLS)' \
	    $(TOP_ROUTE_SETTINGS))
	touch $@

# The ECO reads the router's database and writes the filled one in its place
$(TOP_STAMPS)/eco-$(TOP_ECO_KEY): | $(TOP_STAMPS)/route-$(TOP_ROUTE_KEY)
	$(call top_orfs,run RUN_SCRIPT=$(TOP_HOOKS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(TOP_ECO_SETTINGS))
	rm -f $(TOP_RESULTS)/5_4_eco_access_pins $(TOP_RESULTS)/5_4_eco_more_nets
	for attempt in $$(seq $(TOP_ECO_ROUTE_ATTEMPTS)); do \
	    log=$(TOP_LOGS)/5_5_eco_route_$$attempt.log; \
	    if $(call top_orfs,run RUN_SCRIPT=$(TOP_HOOKS)/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route_$$attempt \
	           FILL_CELLS='$(TOP_FILL_CELLS)' $(TOP_ECO_SETTINGS) \
	           KMAP_ECO_ATTEMPT=$$attempt KMAP_ECO_ATTEMPTS=$(TOP_ECO_ROUTE_ATTEMPTS)); then break; fi; \
	    pins=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $$log); \
	    moved=$$(grep -c 'FLW-0978' $$log); \
	    if { test -z "$$pins" && test "$$moved" = 0; } || test $$attempt -eq $(TOP_ECO_ROUTE_ATTEMPTS); then \
	        echo "top-eco: the ECO route failed in attempt $$attempt, see $$log" >&2; exit 1; \
	    fi; \
	    if test -n "$$pins"; then \
	        echo "top-eco: attempt $$attempt stopped on pins without an access point: $$pins"; \
	        echo "$$pins" >> $(TOP_RESULTS)/5_4_eco_access_pins; \
	    else \
	        echo "top-eco: attempt $$attempt moved its violations onto nets that it had not routed; they are routed with the others"; \
	    fi; \
	done
	if test -f $(TOP_RESULTS)/5_4_eco_rejected; then \
	    $(call top_orfs,run RUN_SCRIPT=$(TOP_HOOKS)/eco_fill.tcl RUN_LOG_NAME_STEM=5_6_eco_fill \
	        FILL_CELLS='$(TOP_FILL_CELLS)'); \
	fi
	touch $@

# The GDS gets drawn metal under its pin shapes (pin_metal.py)
$(TOP_STAMPS)/final-$(TOP_FINAL_KEY): | $(TOP_STAMPS)/eco-$(TOP_ECO_KEY)
	$(call top_orfs,do-finish do-gds)
	$(PYTHON_EXE) $(KMAP_ROOT)/flow/common/pin_metal.py $(TOP_RESULTS)/6_final.gds kmap
	touch $@

# Views, one corner to a session
# A session with both corners loaded gives the fast view the slow clock to
# output, which would hide hold misses at the chip level. Netlist, SPEF and
# SDC come from the final stage and must be there.
$(TOP_STAMPS)/views-$(TOP_VIEWS_KEY): | $(TOP_STAMPS)/final-$(TOP_FINAL_KEY)
	$(call top_views,6_final,slow)
	$(call top_views,6_final,typ)
	$(call top_views,6_final,fast)
	for file in kmap.lef kmap_slow_writer.lib kmap_typ_writer.lib kmap_fast_writer.lib 6_final.v 6_final.spef 6_final.sdc 6_final.gds; do \
	    test -s $(TOP_RESULTS)/$$file || { echo "top-views: $$file is missing" >&2; exit 1; }; \
	done
	touch $@

# The top's Liberty views, measured on the routed top with the partitions'
# routed netlists and parasitics linked in, one corner to a session, the
# three side by side (about 40 minutes and 6 GB each)
# (flow/kmap/view_tables.tcl). The writer's views stay beside them as
# kmap_CORNER_writer.lib. Each corner links the kit's cells and the SRAM's
# view, as the own checks do (SLOW_LIBS, TYP_LIBS and FAST_LIBS of the
# Makefile), and not the partition's view, which the flow's lists hold.
TOP_TABLE_CORNERS = slow:SLOW_LIBS typ:TYP_LIBS fast:FAST_LIBS
TOP_TABLE_DESIGN ?= kmap
TOP_TABLE_BLOCK  ?= kmap_bank
TOP_TABLE_SDC    ?= $(KMAP_ROOT)/constraints/kmap.sdc

$(TOP_STAMPS)/tables-$(TOP_TABLES_KEY): | $(TOP_STAMPS)/views-$(TOP_VIEWS_KEY)
	@for entry in $(foreach entry,$(TOP_TABLE_CORNERS),$(firstword $(subst :, ,$(entry))):$(words $($(lastword $(subst :, ,$(entry)))))); do \
	    test $${entry#*:} -gt 1 || { echo "top-tables: no libraries for the $${entry%%:*} corner" >&2; exit 1; }; \
	done
	@log=$(TOP_WORK)/logs/asap7/kmap/$(TOP_VARIANT); \
	for corner in slow typ fast; do \
	    case $$corner in slow) libs="$(SLOW_LIBS)";; typ) libs="$(TYP_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	    view=$(abspath $(TOP_RESULTS))/$(TOP_TABLE_DESIGN)_$$corner.lib; rm -f $$view; \
	    DESIGN=$(TOP_TABLE_DESIGN) NETLISTS="$(abspath $(TOP_BANK_VIEWS))/6_final.v $(abspath $(TOP_RESULTS))/6_final.v" \
	    SPEF=$(abspath $(TOP_RESULTS))/6_final.spef BLOCK=$(TOP_TABLE_BLOCK) BLOCK_SPEF=$(abspath $(TOP_BANK_VIEWS))/6_final.spef \
	    SDC=$(TOP_TABLE_SDC) CORNER=$$corner LIBS="$$libs" \
	    SOURCE=$(abspath $(TOP_RESULTS))/$(TOP_TABLE_DESIGN)_$${corner}_writer.lib OUT=$$view \
	        taskset -c $(TOP_CPUS) sta -no_init -threads 1 -exit $(TOP_HOOKS)/view_tables.tcl >$$log/7_tables_$$corner.log 2>&1 & \
	done; \
	wait; \
	status=0; \
	for corner in slow typ fast; do \
	    view=$(abspath $(TOP_RESULTS))/$(TOP_TABLE_DESIGN)_$$corner.lib; \
	    grep -h '^view_tables:' $$log/7_tables_$$corner.log; \
	    if [[ ! -s $$view ]] || ! grep -q '^view_tables: done' $$log/7_tables_$$corner.log; then \
	        tail -3 $$log/7_tables_$$corner.log; echo "top-tables: the $$corner view was not measured" >&2; status=1; \
	    fi; \
	done; \
	exit $$status
	touch $@

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-views top-tables top-images top-keys \
        top-picture
top-synth:     $(TOP_STAMPS)/synth-$(TOP_SYNTH_KEY)
top-floorplan: $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_KEY)
top-place:     $(TOP_STAMPS)/place-$(TOP_PLACE_KEY)
top-cts:       $(TOP_STAMPS)/cts-$(TOP_CTS_KEY)
top-grt:       $(TOP_STAMPS)/grt-$(TOP_GRT_KEY)
top-route:     $(TOP_STAMPS)/route-$(TOP_ROUTE_KEY)
top-eco:       $(TOP_STAMPS)/eco-$(TOP_ECO_KEY)
top-final:     $(TOP_STAMPS)/final-$(TOP_FINAL_KEY)
top-views:     $(TOP_STAMPS)/views-$(TOP_VIEWS_KEY)
top-tables:    $(TOP_STAMPS)/tables-$(TOP_TABLES_KEY)

# Pictures of the floorplan and placement, drawn without a display from the
# placed database that is there
top-images:
	test -f $(TOP_RESULTS)/3_place.odb
	mkdir -p -m 700 $(TOP_WORK)/xdg
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(TOP_WORK))/xdg \
	    $(call top_orfs,run RUN_SCRIPT=$(TOP_HOOKS)/images.tcl RUN_LOG_NAME_STEM=3_8_images)

# Stage keys of the top, to tell which stages a change redoes
top-keys:
	@echo "synth $(TOP_SYNTH_KEY) floorplan $(TOP_FLOORPLAN_KEY) place $(TOP_PLACE_KEY) cts $(TOP_CTS_KEY) grt $(TOP_GRT_KEY)" \
	    "route $(TOP_ROUTE_KEY) eco $(TOP_ECO_KEY) final $(TOP_FINAL_KEY)"

# A script of its own in a flow session of the top, for analysis and ECO
# stages: make top-script TOP_SCRIPT=FILE TOP_SCRIPT_LOG=NAME
top-script:
	test -f "$(TOP_SCRIPT)"
	$(call top_orfs,run RUN_SCRIPT=$(abspath $(TOP_SCRIPT)) RUN_LOG_NAME_STEM=$(TOP_SCRIPT_LOG))

# Picture of the final GDS for the README, drawn by KLayout without a display
TOP_PICTURE ?= $(KMAP_ROOT)/runs/kmap.png
top-picture:
	test -f $(TOP_RESULTS)/6_final.gds
	$(PYTHON_EXE) $(KMAP_ROOT)/flow/common/picture.py $(TOP_RESULTS)/6_final.gds $(TOP_PICTURE) 1000
