# ============================================================================
# Makefile  Flow, sign-off and own checks of Ilheus-KMAP
# ============================================================================

SHELL           := /bin/bash
.DEFAULT_GOAL   := help
PYTHON          ?= python3
THREADS         ?= 2
CI_CPUS         ?= 12-13
export FLOW_HOME ?= /opt/orfs/flow

# Flow and model rules
-include flow/bank.mk
-include flow/top.mk
-include model/model.mk

, := ,

# Stop a recipe with a clear message when a rule file or target of the flow is absent
need = @for file in $(1); do test -f $$file || { echo "make: $$file is missing, so '$@' cannot run" >&2; exit 1; }; done
need_target = @$(MAKE) -n $(1) >/dev/null 2>&1 || { echo "make: the flow has no target $(1), so '$@' cannot run" >&2; exit 1; }

# ============================================================================
# Build locations
# ============================================================================

CI_WORK          = build/ci
CI_BANK_WORK     = $(CI_WORK)/flow_bank
CI_TOP_WORK      = $(CI_WORK)/flow_top
CI_BANK_RESULTS  = $(CI_BANK_WORK)/results/asap7/kmap_bank/base
CI_TOP_RESULTS   = $(CI_TOP_WORK)/results/asap7/kmap/base
CI_BANK_PLACED   = $(CI_BANK_RESULTS)/3_place.odb
CI_TOP_SYNTH     = $(CI_TOP_RESULTS)/1_2_yosys.v
CI_TOP_FLOOR     = $(CI_TOP_RESULTS)/2_floorplan.odb

BANK_RESULTS     = build/flow_bank/results/asap7/kmap_bank/base
TOP_RESULTS_DIR  = build/flow_top/results/asap7/kmap/base
SIGNOFF_OUT      = build/signoff

KIT_LIBS         = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS        = $(wildcard $(KIT_LIBS)/asap7sc7p5t_*_[LRS]*VT_SS_nldm_*.lib*) $(KIT_LIBS)/fakeram_256x64.lib
FAST_LIBS        = $(wildcard $(KIT_LIBS)/asap7sc7p5t_*_[LRS]*VT_FF_nldm_*.lib*) $(KIT_LIBS)/fakeram_256x64.lib

# ============================================================================
# Sign-off runs
# ============================================================================
# A run passes here when its verdict is PASS, OPEN or PARTIAL.

define signoff_run
mkdir -p $(dir $(2))
signoff run $(1) -j $(THREADS) --out $(2) $(3) 2>&1 | tee $(2).log; \
verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(2).log | tail -1); \
echo "verdict of $(notdir $(2)): $${verdict:-none}"; \
[[ "$$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
endef

.PHONY: signoff-bench signoff-bank-bench signoff-bank-early signoff-top-early signoff-bank signoff-top signoff

signoff-bench:
	@$(call signoff_run,signoff/kmap.toml,$(CI_WORK)/signoff/kmap.bench,--only lock$(,)design$(,)bench$(,)coverage$(,)mutants)

# The partition is tested where it stands, by the top's bench
signoff-bank-bench:
	@$(call signoff_run,signoff/kmap_bank.toml,$(CI_WORK)/signoff/kmap_bank.bench,--only coverage)

signoff-bank-early: ci-bank-place
	@$(call signoff_run,signoff/kmap_bank.toml,$(CI_WORK)/signoff/kmap_bank.early,--early $(CI_BANK_PLACED))

signoff-top-early: ci-top-synth
	@$(call signoff_run,signoff/kmap.toml,$(CI_WORK)/signoff/kmap.early,--early $(CI_TOP_SYNTH) -D bank=$(CI_BANK_RESULTS))

signoff-bank:
	@$(call signoff_run,signoff/kmap_bank.toml,$(SIGNOFF_OUT)/kmap_bank)

signoff-top:
	@$(call signoff_run,signoff/kmap.toml,$(SIGNOFF_OUT)/kmap)

# ============================================================================
# Flow through global placement, under build/ci
# ============================================================================

.PHONY: ci-bank-place ci-bank-views ci-bank-gate ci-top-synth ci-top-floorplan

ci-bank-place:
	$(call need,flow/bank.mk)
	$(MAKE) --no-print-directory bank-place BANK_WORK=$(abspath $(CI_BANK_WORK)) BANK_CPUS=$(CI_CPUS)

# Views of the placed partition, for the top's synthesis and floorplan
ci-bank-views: ci-bank-place
	$(call need_target,bank-early-views)
	$(MAKE) --no-print-directory bank-early-views BANK_WORK=$(abspath $(CI_BANK_WORK)) BANK_CPUS=$(CI_CPUS)

# Unconstrained endpoints, unmatched names, illegal macros, loose supplies, one session per mode
ci-bank-gate: ci-bank-place
	for mode in func shift; do \
	    ODB=$(CI_BANK_PLACED) SDC=constraints/kmap_bank_$$mode.sdc LIBS="$(SLOW_LIBS)" \
	        openroad -no_init -threads $(THREADS) -exit scripts/check_placed.tcl >$(CI_WORK)/check_placed_$$mode.log 2>&1; \
	    status=$$?; grep '^check_placed:' $(CI_WORK)/check_placed_$$mode.log | tail -20; \
	    test $$status -eq 0 || exit 1; \
	done

TOP_CI_SETTINGS = TOP_WORK=$(CI_TOP_WORK) TOP_BANK_VIEWS=$(CI_BANK_RESULTS) TOP_CPUS=$(CI_CPUS) \
                  TOP_THREADS=$(words $(shell seq $(subst -, ,$(CI_CPUS))))

ci-top-synth: ci-bank-views
	$(call need,flow/top.mk)
	$(MAKE) --no-print-directory top-synth $(TOP_CI_SETTINGS)

ci-top-floorplan: ci-top-synth
	$(call need,flow/top.mk)
	$(MAKE) --no-print-directory top-floorplan $(TOP_CI_SETTINGS)

# ============================================================================
# Own checks
# ============================================================================

.PHONY: check-floorplan-bank check-floorplan-top check-reset check-scan check-slvt check-flat-timing \
        check-rc check-margins check-cases check-faults checks

BANK_FLOW_SETTINGS = UTILIZATION=53 MIN_LAYER=M2 MAX_LAYER=M6 HALO_UM=1.0
TOP_FLOW_SETTINGS  = UTILIZATION=53 MIN_LAYER=M2 MAX_LAYER=M7 HALO_UM=1.0

# Settings as the flow reads them
flow_value = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) print-$(2) 2>/dev/null | sed -n -E 's/^$(2)( =|:) //p')

check-floorplan-bank: ci-bank-place
	LEVEL=kmap_bank ODB=$(CI_BANK_PLACED) STAGE=placed SCAN=required \
	UTILIZATION=$(call flow_value,flow/kmap_bank/config.mk,KMAP_UTILIZATION) \
	MIN_LAYER=$(call flow_value,flow/kmap_bank/config.mk,MIN_ROUTING_LAYER) \
	MAX_LAYER=$(call flow_value,flow/kmap_bank/config.mk,MAX_ROUTING_LAYER) \
	HALO_UM=$(call flow_value,flow/kmap_bank/config.mk,KMAP_MACRO_HALO) \
	    openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-top: ci-top-floorplan
	LEVEL=kmap ODB=$(CI_TOP_FLOOR) STAGE=floorplan SCAN=optional UTILIZATION=0 \
	MIN_LAYER=$(call flow_value,flow/kmap/config.mk,MIN_ROUTING_LAYER) \
	MAX_LAYER=$(call flow_value,flow/kmap/config.mk,MAX_ROUTING_LAYER) \
	HALO_UM=$(call flow_value,flow/kmap/config.mk,MACRO_ROWS_HALO_X) \
	    openroad -no_init -exit scripts/check_floorplan.tcl

check-reset:
	$(PYTHON) scripts/reset_xcheck.py design.json --outputs pair_valid,coord_valid,vox_ready,ring_out_valid
	$(PYTHON) scripts/reset_xcheck.py designs/kmap_bank.json --cycles 600 \
	    --outputs req_credit,res_valid,sts_idle,sts_sweeping,sts_refused_load,sts_refused_slots

check-scan:
	$(PYTHON) scripts/scan_shift_sim.py $(SIGNOFF_OUT)/kmap_bank/layout/final.v --top kmap_bank \
	    --model tb/fakeram_256x64.v
	$(PYTHON) scripts/scan_shift_sim.py $(SIGNOFF_OUT)/kmap/layout/final.v --top kmap --clocks clk,ring_clk \
	    --block kmap_bank=$(SIGNOFF_OUT)/kmap_bank/layout/final.v --model tb/fakeram_256x64.v

check-slvt:
	$(PYTHON) scripts/slvt_share.py $(SIGNOFF_OUT)/kmap_bank/layout/final.v
	$(PYTHON) scripts/slvt_share.py $(SIGNOFF_OUT)/kmap/layout/final.v

check-flat-timing:
	TOP_OUT=$(SIGNOFF_OUT)/kmap BANK_OUT=$(SIGNOFF_OUT)/kmap_bank SDC=constraints/kmap.sdc CORNER=slow \
	    LIBS="$(SLOW_LIBS)" sta -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl
	TOP_OUT=$(SIGNOFF_OUT)/kmap BANK_OUT=$(SIGNOFF_OUT)/kmap_bank SDC=constraints/kmap.sdc CORNER=fast \
	    LIBS="$(FAST_LIBS)" sta -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl

check-rc:
	$(PYTHON) scripts/rc_correlation.py --layer-rc build/tech/layer_rc_kmap_bank.tcl \
	    --def $(BANK_RESULTS)/6_final.def --spef $(lastword $(wildcard $(SIGNOFF_OUT)/kmap_bank/parasitics/*TT*.spef))
	$(PYTHON) scripts/rc_correlation.py --layer-rc build/tech/layer_rc_kmap.tcl \
	    --def $(TOP_RESULTS_DIR)/6_final.def --spef $(lastword $(wildcard $(SIGNOFF_OUT)/kmap/parasitics/*TT*.spef))

# Endpoint slacks of each stage against sign-off, per level
define margin_level
	@mkdir -p $(CI_WORK)/margins
	for entry in place:3_place cts:4_cts grt:5_1_grt; do \
	    stage=$${entry%%:*}; database=$${entry#*:}; \
	    ODB=$(2)/$$database.odb SDC=$(3) LIBS="$(SLOW_LIBS) $(4)" LAYER_RC=build/tech/layer_rc_$(1).tcl STAGE=$$stage \
	    OUT=$(CI_WORK)/margins/$(1)_$$stage.tsv openroad -no_init -threads $(THREADS) -exit scripts/endpoint_slacks.tcl || exit 1; \
	done
	ODB=$(2)/6_final.odb SDC=$(3) LIBS="$(SLOW_LIBS) $(4)" LAYER_RC=build/tech/layer_rc_$(1).tcl STAGE=signoff \
	    SPEF=$(lastword $(wildcard $(SIGNOFF_OUT)/$(1)/parasitics/*SS*.spef)) OUT=$(CI_WORK)/margins/$(1)_signoff.tsv \
	    openroad -no_init -threads $(THREADS) -exit scripts/endpoint_slacks.tcl
	$(PYTHON) scripts/margin_correlation.py --signoff $(CI_WORK)/margins/$(1)_signoff.tsv \
	    --stage place=$(CI_WORK)/margins/$(1)_place.tsv:$(5) --stage cts=$(CI_WORK)/margins/$(1)_cts.tsv:$(6) \
	    --stage grt=$(CI_WORK)/margins/$(1)_grt.tsv:$(7)
endef

check-margins:
	$(call need,build/tech/asap7.mk)
	$(call margin_level,kmap_bank,$(BANK_RESULTS),constraints/kmap_bank_func.sdc,,$(shell sed -n 's/^KMAP_BANK_SETUP_MARGIN_PLACE := //p' build/tech/asap7.mk),$(shell sed -n 's/^KMAP_BANK_SETUP_MARGIN_CTS   := //p' build/tech/asap7.mk),$(shell sed -n 's/^KMAP_BANK_SETUP_MARGIN_GRT   := //p' build/tech/asap7.mk))
	$(call margin_level,kmap,$(TOP_RESULTS_DIR),constraints/kmap.sdc,$(BANK_RESULTS)/kmap_bank_slow.lib,$(shell sed -n 's/^KMAP_SETUP_MARGIN_PLACE := //p' build/tech/asap7.mk),$(shell sed -n 's/^KMAP_SETUP_MARGIN_CTS   := //p' build/tech/asap7.mk),$(shell sed -n 's/^KMAP_SETUP_MARGIN_GRT   := //p' build/tech/asap7.mk))

checks: check-reset check-scan check-slvt check-flat-timing check-rc check-margins

check-cases:
	$(PYTHON) scripts/make_check_cases.py

# ============================================================================
# Each own check fails on a bad input
# ============================================================================
# A demonstration passes only when the check exits 1 with its own FAIL line,
# so a crash or a missing tool is not taken for a caught fault.

FAULTS = $(CI_WORK)/faults
CASES  = tests/cases/checks

define expect
	@mkdir -p $(FAULTS)
	@$(2) >$(FAULTS)/$(1).log 2>&1; status=$$?; verdict=$$(grep -E '^[a-z_]+: (PASS|FAIL)' $(FAULTS)/$(1).log | tail -1); \
	if [[ $(3) == pass && $$status == 0 && $$verdict == *PASS* ]] || [[ $(3) == fail && $$status == 1 && $$verdict == *FAIL* ]]; then \
	    echo "$(1): as expected, $(3) ($$verdict)"; \
	else \
	    echo "$(1): expected to $(3), exit $$status ($${verdict:-no verdict}), see $(FAULTS)/$(1).log"; exit 1; \
	fi
endef

.PHONY: check-faults check-faults-placed

check-faults:
	$(call expect,reset_good,$(PYTHON) scripts/reset_xcheck.py $(CASES)/xcheck_good.json --outputs valid --cycles 50 --out $(FAULTS),pass)
	$(call expect,reset_unreset,$(PYTHON) scripts/reset_xcheck.py $(CASES)/xcheck_unreset.json --outputs valid --cycles 50 --out $(FAULTS),fail)
	$(call expect,scan_good,$(PYTHON) scripts/scan_shift_sim.py $(CASES)/scan_chain_good.v --top scan_chain_good --max-length 16 --out $(FAULTS),pass)
	$(call expect,scan_broken,$(PYTHON) scripts/scan_shift_sim.py $(CASES)/scan_chain_broken.v --top scan_chain_broken --max-length 16 --out $(FAULTS),fail)
	$(call expect,slvt_light,$(PYTHON) scripts/slvt_share.py $(CASES)/slvt_light.v,pass)
	$(call expect,slvt_heavy,$(PYTHON) scripts/slvt_share.py $(CASES)/slvt_heavy.v,fail)
	$(call expect,margin_good,$(PYTHON) scripts/margin_correlation.py --signoff $(CASES)/margin_signoff_good.tsv --stage place=$(CASES)/margin_stage_good.tsv:50,pass)
	$(call expect,margin_short,$(PYTHON) scripts/margin_correlation.py --signoff $(CASES)/margin_signoff_short.tsv --stage place=$(CASES)/margin_stage_short.tsv:50,fail)
	$(call expect,margin_missing,$(PYTHON) scripts/margin_correlation.py --signoff $(FAULTS)/none.tsv --stage place=$(FAULTS)/none.tsv:50,fail)
	$(call expect,rc_good,$(PYTHON) scripts/rc_correlation.py --layer-rc $(CASES)/rc_layers.tcl --table $(CASES)/rc_nets_good.tsv,pass)
	$(call expect,rc_off,$(PYTHON) scripts/rc_correlation.py --layer-rc $(CASES)/rc_layers.tcl --table $(CASES)/rc_nets_off.tsv,fail)
	$(call expect,rc_missing,$(PYTHON) scripts/rc_correlation.py --layer-rc $(CASES)/rc_layers.tcl --def $(FAULTS)/none.def --spef $(FAULTS)/none.spef,fail)
	$(call expect,flat_missing,TOP_OUT=$(FAULTS)/none BANK_OUT=$(FAULTS)/none SDC=constraints/kmap.sdc CORNER=slow LIBS="$(SLOW_LIBS)" sta -no_init -exit scripts/flat_timing.tcl,fail)

# Damaged copies of the placed partition
check-faults-placed: ci-bank-place
	@mkdir -p $(FAULTS)
	for edit in $(CASES)/placed_*.tcl $(CASES)/floorplan_*.tcl; do \
	    ODB=$(CI_BANK_PLACED) EDIT=$$edit OUT=$(FAULTS)/$$(basename $$edit .tcl).odb \
	        openroad -no_init -exit scripts/damage_odb.tcl >$(FAULTS)/$$(basename $$edit .tcl).edit.log 2>&1 || exit 1; \
	done
	$(call expect,placed_clean,ODB=$(CI_BANK_PLACED) SDC="constraints/kmap_bank_func.sdc" LIBS="$(SLOW_LIBS)" openroad -no_init -exit scripts/check_placed.tcl,pass)
	$(call expect,placed_unmatched,ODB=$(CI_BANK_PLACED) SDC="constraints/kmap_bank_func.sdc $(CASES)/unmatched.sdc" LIBS="$(SLOW_LIBS)" openroad -no_init -exit scripts/check_placed.tcl,fail)
	$(call expect,placed_unconstrained,ODB=$(CI_BANK_PLACED) SDC="$(CASES)/clock_only.sdc" LIBS="$(SLOW_LIBS)" openroad -no_init -exit scripts/check_placed.tcl,fail)
	$(call expect,placed_macro_overlap,ODB=$(FAULTS)/placed_macro_overlap.odb SDC="constraints/kmap_bank_func.sdc" LIBS="$(SLOW_LIBS)" openroad -no_init -exit scripts/check_placed.tcl,fail)
	$(call expect,placed_supply_open,ODB=$(FAULTS)/placed_supply_open.odb SDC="constraints/kmap_bank_func.sdc" LIBS="$(SLOW_LIBS)" openroad -no_init -exit scripts/check_placed.tcl,fail)
	$(call expect,floorplan_sram_r0,LEVEL=kmap_bank STAGE=placed ODB=$(FAULTS)/floorplan_sram_r0.odb SCAN=optional $(BANK_FLOW_SETTINGS) openroad -no_init -exit scripts/check_floorplan.tcl,fail)
	$(call expect,floorplan_pin_north,LEVEL=kmap_bank STAGE=placed ODB=$(FAULTS)/floorplan_pin_north.odb SCAN=optional $(BANK_FLOW_SETTINGS) openroad -no_init -exit scripts/check_floorplan.tcl,fail)
	$(call expect,floorplan_chain_cut,LEVEL=kmap_bank STAGE=placed ODB=$(FAULTS)/floorplan_chain_cut.odb SCAN=required $(BANK_FLOW_SETTINGS) openroad -no_init -exit scripts/check_floorplan.tcl,fail)
	$(call expect,floorplan_layers,LEVEL=kmap_bank STAGE=placed ODB=$(CI_BANK_PLACED) SCAN=optional UTILIZATION=53 MIN_LAYER=M2 MAX_LAYER=M7 HALO_UM=1.0 openroad -no_init -exit scripts/check_floorplan.tcl,fail)
	$(call expect,floorplan_utilization,LEVEL=kmap_bank STAGE=placed ODB=$(CI_BANK_PLACED) SCAN=optional UTILIZATION=60 MIN_LAYER=M2 MAX_LAYER=M6 HALO_UM=1.0 openroad -no_init -exit scripts/check_floorplan.tcl,fail)

# ============================================================================
# CI
# ============================================================================
# Three lanes run side by side on their own cores: the bench, the flow from
# the partition to the top's floorplan, and the checks of the placed
# partition, which wait for that lane's placement. Each step runs on, so that
# one failure does not hide the next.

CI_BENCH_CPUS   ?= 0-4
CI_FLOW_CPUS    ?= 5-12
CI_CHECK_CPUS   ?= 13-14
CI_BENCH_STEPS   = check-faults signoff-bench signoff-bank-bench
CI_FLOW_STEPS    = ci-bank-place ci-bank-views ci-top-synth signoff-top-early ci-top-floorplan check-floorplan-top
CI_CHECK_STEPS   = ci-bank-gate signoff-bank-early check-floorplan-bank check-faults-placed
CI_PLACED_FLAG   = $(CI_WORK)/lanes/placed

cpu_count = $(words $(shell seq $(subst -, ,$(1))))

# ci_lane NAME, CPUS, STEPS: a lane's steps in order, each step's verdict in the lane's log
define ci_lane
	for step in $(3); do \
	    if [[ $(1) == check && $$step == ci-bank-gate ]]; then \
	        while [[ ! -f $(CI_PLACED_FLAG) ]]; do sleep 10; done; \
	        if [[ $$(cat $(CI_PLACED_FLAG)) != passed ]]; then echo "==== $$step FAILED, the partition was not placed"; continue; fi; \
	    fi; \
	    echo "==== $$step"; start=$$SECONDS; \
	    if taskset -c $(2) $(MAKE) --no-print-directory $$step THREADS=$(call cpu_count,$(2)) CI_CPUS=$(2); then \
	        echo "==== $$step passed in $$((SECONDS - start)) s"; result=passed; \
	    else \
	        echo "==== $$step FAILED in $$((SECONDS - start)) s"; result=failed; \
	    fi; \
	    if [[ $$step == ci-bank-place ]]; then echo $$result >$(CI_PLACED_FLAG); fi; \
	done >$(CI_WORK)/lanes/$(1).log 2>&1
endef

.PHONY: ci
ci:
	@rm -rf $(CI_WORK)/lanes
	@mkdir -p $(CI_WORK)/lanes
	@begin=$$SECONDS; \
	( $(call ci_lane,bench,$(CI_BENCH_CPUS),$(CI_BENCH_STEPS)) ) & \
	( $(call ci_lane,flow,$(CI_FLOW_CPUS),$(CI_FLOW_STEPS)) ) & \
	( $(call ci_lane,check,$(CI_CHECK_CPUS),$(CI_CHECK_STEPS)) ) & \
	wait; \
	for lane in bench flow check; do echo "======== lane $$lane"; cat $(CI_WORK)/lanes/$$lane.log; done; \
	echo "======== summary"; grep -h -E '^==== .* (passed|FAILED)' $(CI_WORK)/lanes/*.log; \
	passed=$$(cat $(CI_WORK)/lanes/*.log | grep -c -E '^==== .* passed in'); \
	failed=$$(cat $(CI_WORK)/lanes/*.log | grep -c -E '^==== .* FAILED'); \
	expected=$$(echo $(CI_BENCH_STEPS) $(CI_FLOW_STEPS) $(CI_CHECK_STEPS) | wc -w); \
	echo "ci took $$((SECONDS - begin)) s"; \
	echo "$$passed passed, $$failed failed, of $$expected steps"; \
	test $$failed -eq 0 && test $$passed -eq $$expected

# ============================================================================
# Full sign-off, outside CI
# ============================================================================

signoff:
	$(call need,flow/bank.mk flow/top.mk)
	$(call need_target,top-final)
	$(MAKE) --no-print-directory bank-final bank-abstract
	$(MAKE) --no-print-directory signoff-bank
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory checks

.PHONY: help
help:
	@echo "make ci                 checks of every landing (about 20 minutes)"
	@echo "make check-faults       each own check fails on its bad input"
	@echo "make signoff            both levels to GDS, sign-off and own checks"
	@echo "make checks             own checks on the signed-off levels"
