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
# A dry run would still start the flow, whose recipes call make, so the rule files are searched instead.
need_target = @grep -q -E '^$(1):' flow/*.mk || { echo "make: the flow has no target $(1), so '$@' cannot run" >&2; exit 1; }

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

# SIGNOFF_ARGS passes options to both levels' full runs, such as --record after
# a change that moves the recorded figures (runs/signoff.csv)
SIGNOFF_ARGS ?=

signoff-bank:
	@$(call signoff_run,signoff/kmap_bank.toml,$(SIGNOFF_OUT)/kmap_bank,$(SIGNOFF_ARGS))

signoff-top:
	@$(call signoff_run,signoff/kmap.toml,$(SIGNOFF_OUT)/kmap,$(SIGNOFF_ARGS))

# Release bars of both levels on the databases that make signoff built, each
# in a folder of its own (a run empties its folder); nothing may be open. The
# partition's run goes beside the top's, on cores of its own.
RELEASE_OUT ?= $(SIGNOFF_OUT)/release
.PHONY: release
release:
	@mkdir -p $(RELEASE_OUT)
	@status=0; \
	( taskset -c $(SIGNOFF_SIDE_CPUS) $(MAKE) --no-print-directory release-level RELEASE_LEVEL=kmap_bank \
	    THREADS=$(call cpu_count,$(SIGNOFF_SIDE_CPUS)) >$(RELEASE_OUT)/kmap_bank.out 2>&1 ) & side=$$!; \
	taskset -c $(SIGNOFF_TOP_CPUS) $(MAKE) --no-print-directory release-level RELEASE_LEVEL=kmap \
	    THREADS=$(call cpu_count,$(SIGNOFF_TOP_CPUS)) || status=1; \
	wait $$side || status=1; \
	tail -3 $(RELEASE_OUT)/kmap_bank.out; \
	exit $$status

release-level:
	@$(call signoff_run,signoff/$(RELEASE_LEVEL).toml,$(RELEASE_OUT)/$(RELEASE_LEVEL),--release)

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

.PHONY: drop-maps check-floorplan-bank check-floorplan-top check-reset check-scan check-slvt check-flat-timing check-liberty liberty-cases \
        check-rc check-margins check-floorplan-final check-cases check-faults checks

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

# Drop maps of the top's rails for runs/, from its sign-off's drop analysis
drop-maps:
	$(PYTHON) scripts/drop_map.py $(TOP_SIGNOFF)/ir VDD 0.7 runs/kmap-drop-vdd.png
	$(PYTHON) scripts/drop_map.py $(TOP_SIGNOFF)/ir VSS 0.7 runs/kmap-drop-vss.png

# Each level's final netlist from its sign-off run
check-reset:
	$(PYTHON) scripts/reset_xcheck.py designs/kmap_bank.json --cycles 600 \
	    --netlist $(SIGNOFF_OUT)/kmap_bank/layout/final.v --out $(CHECK_WORK)/reset \
	    --outputs req_credit,res_valid,sts_idle,sts_sweeping,sts_refused_load,sts_refused_slots
	$(PYTHON) scripts/reset_xcheck.py design.json --netlist $(SIGNOFF_OUT)/kmap/layout/final.v \
	    $(SIGNOFF_OUT)/kmap_bank/layout/final.v --out $(CHECK_WORK)/reset \
	    --outputs pair_valid,coord_valid,vox_ready,ring_out_valid

check-scan:
	$(PYTHON) scripts/scan_shift_sim.py $(SIGNOFF_OUT)/kmap_bank/layout/final.v --top kmap_bank \
	    --model tb/fakeram_256x64.v
	$(PYTHON) scripts/scan_shift_sim.py $(SIGNOFF_OUT)/kmap/layout/final.v --top kmap --clocks clk,ring_clk \
	    --block kmap_bank=$(SIGNOFF_OUT)/kmap_bank/layout/final.v --model tb/fakeram_256x64.v

check-slvt:
	$(PYTHON) scripts/slvt_share.py $(SIGNOFF_OUT)/kmap_bank/layout/final.v
	$(PYTHON) scripts/slvt_share.py $(SIGNOFF_OUT)/kmap/layout/final.v

# Own checks on the sign-off runs of both levels write under CHECK_WORK
CHECK_WORK   ?= build/checks
CHECK_CPUS   ?= 0-1
CHECK_PIN     = taskset -c $(CHECK_CPUS)
BANK_SIGNOFF  = $(SIGNOFF_OUT)/kmap_bank
TOP_SIGNOFF   = $(SIGNOFF_OUT)/kmap

# Each mode at both corners, every bank read from its own instance path
check-flat-timing:
	@mkdir -p $(CHECK_WORK)/flat
	@status=0; \
	for mode in func shift; do \
	    for entry in slow:SS fast:FF; do \
	        corner=$${entry%%:*}; extraction=$${entry#*:}; log=$(CHECK_WORK)/flat/kmap_$${mode}_$$corner.log; \
	        libs="$(SLOW_LIBS)"; [[ $$corner == fast ]] && libs="$(FAST_LIBS)"; \
	        DESIGN=kmap NETLISTS="$(BANK_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v" \
	        SPEF=$(TOP_SIGNOFF)/parasitics/$$extraction.spef BLOCK=kmap_bank BLOCK_SPEF=$(BANK_SIGNOFF)/parasitics/$$extraction.spef \
	        SDC=constraints/kmap_$$mode.sdc MODE=$$mode CORNER=$$corner LIBS="$$libs" REFERENCE_CLOCKS=clk \
	            $(CHECK_PIN) sta -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl >$$log 2>&1 || status=1; \
	        grep -h -E '^(flat_timing:|[a-z]+ mode, )' $$log || { echo "flat_timing: FAIL, no verdict in $$log"; status=1; }; \
	    done; \
	done; \
	exit $$status

TYP_LIBS = $(wildcard $(KIT_LIBS)/asap7sc7p5t_*_[LRS]*VT_TT_nldm_*.lib*) $(KIT_LIBS)/fakeram_256x64.lib

# Each corner's Liberty view of the partition against its routed netlist and
# SPEF, then the top's against its own and the partitions' netlists and SPEF,
# each partition read under its instance, all from the sign-off runs
check-liberty:
	@mkdir -p $(CHECK_WORK)/liberty
	@status=0; \
	for level in kmap_bank kmap; do \
	    echo "$$level:"; \
	    for entry in slow:SS typ:TT fast:FF; do \
	        corner=$${entry%%:*}; extraction=$${entry#*:}; log=$(CHECK_WORK)/liberty/$${level}_$$corner.log; \
	        libs="$(SLOW_LIBS)"; [[ $$corner == typ ]] && libs="$(TYP_LIBS)"; [[ $$corner == fast ]] && libs="$(FAST_LIBS)"; \
	        if [[ $$level == kmap_bank ]]; then \
	            netlists=$(BANK_SIGNOFF)/layout/final.v; view=$(BANK_RESULTS)/kmap_bank_$$corner.lib; block=""; block_spef=""; \
	        else \
	            netlists="$(BANK_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v"; view=$(TOP_RESULTS_DIR)/kmap_$$corner.lib; \
	            block=kmap_bank; block_spef=$(BANK_SIGNOFF)/parasitics/$$extraction.spef; \
	        fi; \
	        DESIGN=$$level NETLIST="$$netlists" SPEF=$(SIGNOFF_OUT)/$$level/parasitics/$$extraction.spef VIEW=$$view \
	        BLOCK=$$block BLOCK_SPEF=$$block_spef SDC=constraints/$$level.sdc CORNER=$$corner LIBS="$$libs" \
	            $(CHECK_PIN) sta -no_init -threads 1 -exit scripts/liberty_vs_flat.tcl >$$log 2>&1 || status=1; \
	        grep -h '^liberty_vs_flat:' $$log || { echo "liberty_vs_flat: FAIL, no verdict in $$log"; status=1; }; \
	    done; \
	done; \
	exit $$status

liberty-cases:
	sta -no_init -threads 1 -exit $(CASES)/make_liberty_case.tcl

# Routed wires of the database that sign-off extracted, against its typical SPEF
define rc_level
	ODB=$(SIGNOFF_OUT)/$(1)/layout/final.odb OUT=$(CHECK_WORK)/rc/$(1)_wires.tsv \
	    $(CHECK_PIN) openroad -no_init -threads $(THREADS) -exit scripts/routed_wires.tcl >$(CHECK_WORK)/rc/$(1)_wires.log 2>&1 \
	    || { tail -1 $(CHECK_WORK)/rc/$(1)_wires.log; false; } && \
	$(PYTHON) scripts/rc_correlation.py --layer-rc $(TECH_DIR)/layer_rc_$(1).tcl --wires $(CHECK_WORK)/rc/$(1)_wires.tsv \
	    --spef $(SIGNOFF_OUT)/$(1)/parasitics/TT.spef
endef

check-rc:
	@mkdir -p $(CHECK_WORK)/rc
	@status=0; \
	echo "kmap_bank:"; $(call rc_level,kmap_bank) || status=1; \
	echo "kmap:"; $(call rc_level,kmap) || status=1; \
	exit $$status

# Endpoint slacks of each stage against sign-off, per level
# margin_level LEVEL, RESULTS, SDC, BLOCK LIBERTY, MARGINS AT PLACE CTS GRT
define margin_level
	for entry in place:3_place cts:4_cts grt:5_1_grt signoff:6_final; do \
	    stage=$${entry%%:*}; database=$${entry#*:}; \
	    ODB=$(2)/$$database.odb SDC=$(3) LIBS="$(SLOW_LIBS) $(4)" LAYER_RC=$(TECH_DIR)/layer_rc_$(1).tcl STAGE=$$stage \
	    SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/SS.spef OUT=$(CHECK_WORK)/margins/$(1)_$$stage.tsv \
	        $(CHECK_PIN) openroad -no_init -threads $(THREADS) -exit scripts/endpoint_slacks.tcl \
	        >$(CHECK_WORK)/margins/$(1)_$$stage.log 2>&1; \
	    grep -h '^endpoint_slacks:' $(CHECK_WORK)/margins/$(1)_$$stage.log || echo "endpoint_slacks: FAIL, no verdict at $$stage"; \
	done; \
	$(PYTHON) scripts/margin_correlation.py --signoff $(CHECK_WORK)/margins/$(1)_signoff.tsv \
	    --stage place=$(CHECK_WORK)/margins/$(1)_place.tsv:$(5) --stage cts=$(CHECK_WORK)/margins/$(1)_cts.tsv:$(6) \
	    --stage grt=$(CHECK_WORK)/margins/$(1)_grt.tsv:$(7)
endef

# A stage whose slacks were not written leaves an old table, so every table goes first.
check-margins:
	$(call need,$(TECH_DIR)/asap7.mk)
	@mkdir -p $(CHECK_WORK)/margins
	@rm -f $(CHECK_WORK)/margins/*.tsv
	@status=0; \
	echo "kmap_bank:"; \
	$(call margin_level,kmap_bank,$(BANK_RESULTS),constraints/kmap_bank_func.sdc,,$(KMAP_BANK_SETUP_MARGIN_PLACE),$(KMAP_BANK_SETUP_MARGIN_CTS),$(KMAP_BANK_SETUP_MARGIN_GRT)) || status=1; \
	echo "kmap:"; \
	$(call margin_level,kmap,$(TOP_RESULTS_DIR),constraints/kmap_func.sdc,$(BANK_RESULTS)/kmap_bank_slow.lib,$(KMAP_SETUP_MARGIN_PLACE),$(KMAP_SETUP_MARGIN_CTS),$(KMAP_SETUP_MARGIN_GRT)) || status=1; \
	exit $$status

# Starting utilization of the partition and channel width at the top, on the
# placed databases of the build that is signed off
check-floorplan-final:
	@status=0; \
	LEVEL=kmap_bank ODB=$(BANK_RESULTS)/3_place.odb STAGE=placed SCAN=required \
	UTILIZATION=$(call flow_value,flow/kmap_bank/config.mk,KMAP_UTILIZATION) \
	MIN_LAYER=$(call flow_value,flow/kmap_bank/config.mk,MIN_ROUTING_LAYER) \
	MAX_LAYER=$(call flow_value,flow/kmap_bank/config.mk,MAX_ROUTING_LAYER) \
	HALO_UM=$(call flow_value,flow/kmap_bank/config.mk,KMAP_MACRO_HALO) \
	    $(CHECK_PIN) openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl || status=1; \
	LEVEL=kmap ODB=$(TOP_RESULTS_DIR)/3_place.odb STAGE=placed SCAN=required UTILIZATION=0 \
	MIN_LAYER=$(call flow_value,flow/kmap/config.mk,MIN_ROUTING_LAYER) \
	MAX_LAYER=$(call flow_value,flow/kmap/config.mk,MAX_ROUTING_LAYER) \
	HALO_UM=$(call flow_value,flow/kmap/config.mk,MACRO_ROWS_HALO_X) \
	    $(CHECK_PIN) openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl || status=1; \
	exit $$status

# Every own check runs, so that one failure does not hide the next
OWN_CHECKS = check-scan check-reset check-flat-timing check-liberty check-slvt check-floorplan-final check-rc check-margins

checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "==== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "own checks failed:$${failed:- none}"; \
	test -z "$$failed"

check-cases:
	$(PYTHON) scripts/make_check_cases.py

# Feed points of the top's IR analysis, from the bump plan of the grid script
# (flow/kmap/pdn.tcl): 60 um sites from (10.7, 39.2) with 20 um pads over M9
# straps 1.5 um wide on a 2.5 um pitch.
.PHONY: bump-sources
bump-sources:
	$(PYTHON) scripts/bump_sources.py --die 548.64 274.32 --origin 10.7 39.2 --pitch 60 --pad 20 \
	    --strap-pitch 2.5 --strap-width 1.5 --rows -6 0 6 --out signoff/kmap_bumps.toml

# Every reStructuredText document parses without a warning
# Docutils is the Debian package (.ci/run), so the check runs under Debian's Python.
RST_PYTHON ?= /usr/bin/python3

.PHONY: check-rst
check-rst:
	$(RST_PYTHON) scripts/check_rst.py .

# ============================================================================
# Each own check fails on a bad input
# ============================================================================
# A demonstration passes only when the check exits 1 with its own FAIL line,
# so a crash or a missing tool is not taken for a caught fault.

FAULTS = $(CI_WORK)/faults
CASES  = tests/cases/checks

# Two copies of a small block under a small top, timed flat
FLAT_LIBS = $(KIT_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
FLAT_CASE = DESIGN=flat_top NETLISTS="$(CASES)/flat_block.v $(CASES)/flat_top.v" SPEF=$(CASES)/flat_top.spef \
            BLOCK=flat_block BLOCK_SPEF=$(CASES)/flat_block.spef SDC=$(CASES)/flat_case.sdc MODE=case CORNER=slow \
            LIBS="$(FLAT_LIBS)"

# The flat block against its own Liberty views, slow and fast
FLAT_FAST_LIBS    = $(KIT_LIBS)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib $(KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
LIBERTY_CASE      = DESIGN=flat_block NETLIST=$(CASES)/flat_block.v SPEF=$(CASES)/liberty_block.spef SDC=$(CASES)/flat_case.sdc \
                    CORNER=slow LIBS="$(FLAT_LIBS)" VIEW=$(CASES)/liberty_good.lib
LIBERTY_FAST_CASE = $(LIBERTY_CASE) CORNER=fast LIBS="$(FLAT_FAST_LIBS)" VIEW=$(CASES)/liberty_fast.lib

# Two flat blocks under a top with a reset bound and a second clock, and the
# top's views of it: the writer's, and the one flow/kmap/view_tables.tcl
# measures (tests/cases/checks/make_liberty_case.tcl)
LIBERTY_TOP_CASE  = DESIGN=liberty_top NETLIST="$(CASES)/flat_block.v $(CASES)/liberty_top.v" SPEF=$(CASES)/liberty_top.spef \
                    BLOCK=flat_block BLOCK_SPEF=$(CASES)/flat_block.spef SDC=$(CASES)/liberty_top.sdc CORNER=slow LIBS="$(FLAT_LIBS)"
TABLES_TOP_CASE   = DESIGN=liberty_top NETLISTS="$(CASES)/flat_block.v $(CASES)/liberty_top.v" SPEF=$(CASES)/liberty_top.spef \
                    BLOCK=flat_block BLOCK_SPEF=$(CASES)/flat_block.spef SDC=$(CASES)/liberty_top.sdc CORNER=slow LIBS="$(FLAT_LIBS)" \
                    SOURCE=$(CASES)/liberty_top_writer.lib OUT=$(FAULTS)/liberty_top_slow.lib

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
	$(call expect,rc_good,$(PYTHON) scripts/rc_correlation.py --layer-rc $(CASES)/rc_layers.tcl --wires $(CASES)/rc_wires.tsv --spef $(CASES)/rc_good.spef,pass)
	$(call expect,rc_off,$(PYTHON) scripts/rc_correlation.py --layer-rc $(CASES)/rc_layers.tcl --wires $(CASES)/rc_wires.tsv --spef $(CASES)/rc_off.spef,fail)
	$(call expect,rc_missing,$(PYTHON) scripts/rc_correlation.py --layer-rc $(CASES)/rc_layers.tcl --wires $(CASES)/rc_wires.tsv --spef $(FAULTS)/none.spef,fail)
	$(call expect,flat_good,$(FLAT_CASE) sta -no_init -threads 1 -exit scripts/flat_timing.tcl,pass)
	$(call expect,flat_reference,$(FLAT_CASE) REFERENCE_CLOCKS=clk sta -no_init -threads 1 -exit scripts/flat_timing.tcl,pass)
	$(call expect,flat_reference_none,$(FLAT_CASE) REFERENCE_CLOCKS=ring_clk sta -no_init -threads 1 -exit scripts/flat_timing.tcl,fail)
	$(call expect,flat_no_netlist,$(FLAT_CASE) NETLISTS="$(FAULTS)/none.v $(CASES)/flat_top.v" sta -no_init -threads 1 -exit scripts/flat_timing.tcl,fail)
	$(call expect,flat_black_box,$(FLAT_CASE) NETLISTS="$(CASES)/flat_top.v" sta -no_init -threads 1 -exit scripts/flat_timing.tcl,fail)
	$(call expect,flat_no_spef,$(FLAT_CASE) BLOCK_SPEF=$(FAULTS)/none.spef sta -no_init -threads 1 -exit scripts/flat_timing.tcl,fail)
	$(call expect,flat_unannotated,$(FLAT_CASE) BLOCK_SPEF=$(CASES)/flat_block_partial.spef sta -no_init -threads 1 -exit scripts/flat_timing.tcl,fail)
	$(call expect,slacks_no_spef,ODB=$(CASES)/none.odb SDC=$(CASES)/flat_case.sdc LIBS="$(FLAT_LIBS)" LAYER_RC=$(CASES)/rc_layers.tcl STAGE=signoff OUT=$(FAULTS)/slacks.tsv openroad -no_init -threads 1 -exit scripts/endpoint_slacks.tcl,fail)
	$(call expect,bumps_good,$(PYTHON) scripts/bump_sources.py --die 120 120 --origin 30 30 --pitch 60 --pad 20 --strap-pitch 2.5 --strap-width 1.5 --rows 0 --out $(FAULTS)/bumps.toml,pass)
	$(call expect,bumps_off_die,$(PYTHON) scripts/bump_sources.py --die 120 120 --origin 5 30 --pitch 60 --pad 20 --strap-pitch 2.5 --strap-width 1.5 --rows 0 --out $(FAULTS)/bumps.toml,fail)
	$(call expect,rst_good,$(RST_PYTHON) scripts/check_rst.py $(CASES)/rst_good.rst,pass)
	$(call expect,rst_broken,$(RST_PYTHON) scripts/check_rst.py $(CASES)/rst_broken.rst,fail)
	$(call expect,wires_no_database,ODB=$(FAULTS)/none.odb OUT=$(FAULTS)/wires.tsv openroad -no_init -threads 1 -exit scripts/routed_wires.tcl,fail)
	$(call expect,liberty_good,$(LIBERTY_CASE) sta -no_init -threads 1 -exit scripts/liberty_vs_flat.tcl,pass)
	$(call expect,liberty_off,$(LIBERTY_CASE) VIEW=$(CASES)/liberty_off.lib sta -no_init -threads 1 -exit scripts/liberty_vs_flat.tcl,fail)
	$(call expect,liberty_fast,$(LIBERTY_FAST_CASE) sta -no_init -threads 1 -exit scripts/liberty_vs_flat.tcl,pass)
	$(call expect,liberty_fast_slow_clock,$(LIBERTY_FAST_CASE) VIEW=$(CASES)/liberty_fast_slow_clock.lib sta -no_init -threads 1 -exit scripts/liberty_vs_flat.tcl,fail)
	$(call expect,liberty_other_corner,$(LIBERTY_CASE) VIEW=$(CASES)/liberty_fast.lib sta -no_init -threads 1 -exit scripts/liberty_vs_flat.tcl,fail)
	$(call expect,liberty_phantom,$(LIBERTY_CASE) VIEW=$(CASES)/liberty_phantom.lib sta -no_init -threads 1 -exit scripts/liberty_vs_flat.tcl,fail)
	$(call expect,liberty_no_hold,$(LIBERTY_CASE) VIEW=$(CASES)/liberty_no_hold.lib sta -no_init -threads 1 -exit scripts/liberty_vs_flat.tcl,fail)
	$(call expect,liberty_no_arcs,$(LIBERTY_CASE) VIEW=$(CASES)/liberty_no_arcs.lib sta -no_init -threads 1 -exit scripts/liberty_vs_flat.tcl,fail)
	$(call expect,liberty_measured,$(LIBERTY_CASE) SPEF=$(CASES)/flat_block.spef VIEW=$(CASES)/liberty_measured.lib sta -no_init -threads 1 -exit scripts/liberty_vs_flat.tcl,pass)
	$(call expect,liberty_writer_wire,$(LIBERTY_CASE) SPEF=$(CASES)/flat_block.spef sta -no_init -threads 1 -exit scripts/liberty_vs_flat.tcl,fail)
	$(call expect,liberty_early_late,$(LIBERTY_CASE) SPEF=$(CASES)/flat_block.spef VIEW=$(CASES)/liberty_early_late.lib sta -no_init -threads 1 -exit scripts/liberty_vs_flat.tcl,fail)
	$(call expect,liberty_no_view,$(LIBERTY_CASE) VIEW=$(FAULTS)/none.lib sta -no_init -threads 1 -exit scripts/liberty_vs_flat.tcl,fail)
	$(call expect,liberty_unannotated,$(LIBERTY_CASE) SPEF=$(CASES)/flat_block_partial.spef sta -no_init -threads 1 -exit scripts/liberty_vs_flat.tcl,fail)
	$(call expect,liberty_top_measured,$(LIBERTY_TOP_CASE) VIEW=$(CASES)/liberty_top_measured.lib sta -no_init -threads 1 -exit scripts/liberty_vs_flat.tcl,pass)
	$(call expect,liberty_top_writer,$(LIBERTY_TOP_CASE) VIEW=$(CASES)/liberty_top_writer.lib sta -no_init -threads 1 -exit scripts/liberty_vs_flat.tcl,fail)
	$(call expect,liberty_top_port_load,$(LIBERTY_TOP_CASE) VIEW=$(CASES)/liberty_top_port_load.lib sta -no_init -threads 1 -exit scripts/liberty_vs_flat.tcl,fail)
	$(call expect,liberty_top_unlinked,$(LIBERTY_TOP_CASE) VIEW=$(CASES)/liberty_top_measured.lib BLOCK= sta -no_init -threads 1 -exit scripts/liberty_vs_flat.tcl,fail)
	$(call expect,tables_top_partial,$(TABLES_TOP_CASE) BLOCK_SPEF=$(CASES)/flat_block_partial.spef sta -no_init -threads 1 -exit flow/kmap/view_tables.tcl,fail)
	$(call expect,tables_top_no_block,$(TABLES_TOP_CASE) BLOCK=liberty_top sta -no_init -threads 1 -exit flow/kmap/view_tables.tcl,fail)
	$(call expect,pins_good,$(PYTHON_EXE) scripts/check_pins.py --lef $(CASES)/pins_good.lef --gds $(CASES)/pins_good.gds --top pins_case --order $(CASES)/pins_order.rst,pass)
	$(call expect,pins_moved,$(PYTHON_EXE) scripts/check_pins.py --lef $(CASES)/pins_moved.lef --gds $(CASES)/pins_good.gds --top pins_case,fail)
	$(call expect,pins_unlabelled,$(PYTHON_EXE) scripts/check_pins.py --lef $(CASES)/pins_good.lef --gds $(CASES)/pins_unlabelled.gds --top pins_case,fail)
	$(call expect,pins_layer,$(PYTHON_EXE) scripts/check_pins.py --lef $(CASES)/pins_layer.lef --gds $(CASES)/pins_good.gds --top pins_case,fail)
	$(call expect,pins_swapped_unordered,$(PYTHON_EXE) scripts/check_pins.py --lef $(CASES)/pins_swapped.lef --gds $(CASES)/pins_swapped.gds --top pins_case,pass)
	$(call expect,pins_swapped,$(PYTHON_EXE) scripts/check_pins.py --lef $(CASES)/pins_swapped.lef --gds $(CASES)/pins_swapped.gds --top pins_case --order $(CASES)/pins_order.rst,fail)
	$(call expect,pins_table_swapped,$(PYTHON_EXE) scripts/check_pins.py --lef $(CASES)/pins_swapped.lef --gds $(CASES)/pins_swapped.gds --top pins_case --order $(CASES)/pins_order_swapped.rst,fail)
	$(call expect,pins_unparsed,$(PYTHON_EXE) scripts/check_pins.py --lef $(CASES)/pins_unparsed.lef --gds $(CASES)/pins_good.gds --top pins_case,fail)
	$(call expect,pins_no_gds,$(PYTHON_EXE) scripts/check_pins.py --lef $(CASES)/pins_good.lef --gds $(FAULTS)/none.gds --top pins_case,fail)
	$(call expect,pins_no_order,$(PYTHON_EXE) scripts/check_pins.py --lef $(CASES)/pins_good.lef --gds $(CASES)/pins_good.gds --top pins_case --order $(FAULTS)/none.rst,fail)
	$(call expect,pins_absent_top,$(PYTHON_EXE) scripts/check_pins.py --lef $(CASES)/pins_good.lef --gds $(CASES)/pins_good.gds --top pins_absent,fail)
	$(call expect,pins_no_pins,$(PYTHON_EXE) scripts/check_pins.py --lef $(CASES)/pins_good.lef --gds $(CASES)/pins_good.gds --top pins_spare,fail)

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

# Bad inputs taken from the routed partition, outside CI
.PHONY: check-faults-routed
check-faults-routed:
	@mkdir -p $(FAULTS)
	$(call expect,slacks_no_route,ODB=$(BANK_RESULTS)/3_place.odb SDC=constraints/kmap_bank_func.sdc LIBS="$(SLOW_LIBS)" LAYER_RC=$(TECH_DIR)/layer_rc_kmap_bank.tcl STAGE=grt OUT=$(FAULTS)/slacks.tsv $(CHECK_PIN) openroad -no_init -threads $(THREADS) -exit scripts/endpoint_slacks.tcl,fail)
	$(call expect,slacks_other_spef,ODB=$(BANK_RESULTS)/6_final.odb SDC=constraints/kmap_bank_func.sdc LIBS="$(SLOW_LIBS)" LAYER_RC=$(TECH_DIR)/layer_rc_kmap_bank.tcl STAGE=signoff SPEF=$(CASES)/rc_good.spef OUT=$(FAULTS)/slacks.tsv $(CHECK_PIN) openroad -no_init -threads $(THREADS) -exit scripts/endpoint_slacks.tcl,fail)
	$(call expect,wires_unrouted,ODB=$(BANK_RESULTS)/3_place.odb OUT=$(FAULTS)/wires_placed.tsv $(CHECK_PIN) openroad -no_init -threads $(THREADS) -exit scripts/routed_wires.tcl,fail)
	$(call expect,wires_routed,ODB=$(BANK_RESULTS)/6_final.odb OUT=$(FAULTS)/wires_routed.tsv $(CHECK_PIN) openroad -no_init -threads $(THREADS) -exit scripts/routed_wires.tcl,pass)
	$(call expect,rc_other_spef,$(PYTHON) scripts/rc_correlation.py --layer-rc $(TECH_DIR)/layer_rc_kmap_bank.tcl --wires $(FAULTS)/wires_routed.tsv --spef $(CASES)/rc_good.spef,fail)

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
CI_CHECK_STEPS   = check-rst ci-bank-gate signoff-bank-early check-floorplan-bank check-faults-placed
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

# Both levels from the checkout to GDS, then sign-off of each and the own
# checks. The top is built only once the partition's views exist, and every
# later step runs on after a failure, so that one does not hide the next.
# The partition's sign-off runs beside the top's flow, on cores of its own,
# since neither reads what the other writes, and the top's measured Liberty
# views are made beside the top's sign-off, which does not read them, on
# three cores. The top's sign-off, the own checks and the hand-off take the whole
# machine. The top's flow keeps the thread count of its recorded runs (10),
# since runs repeat exactly only at a fixed count.
# The flow's targets are looked up in its rule files, because a dry run of
# them would start the flow, whose recipes call make.

SIGNOFF_BANK_FLOW = bank-final bank-abstract
SIGNOFF_TOP_FLOW  = top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-views
SIGNOFF_TOP_CPUS  ?= 0-9
SIGNOFF_SIDE_CPUS ?= 10-14
SIGNOFF_ALL_CPUS  ?= 0-14
# The top's measured Liberty views, the three corners side by side, beside its sign-off
SIGNOFF_TABLES_CPUS ?= 12-14

.PHONY: signoff handoff
signoff:
	$(call need,flow/bank.mk flow/top.mk)
	@for target in $(SIGNOFF_BANK_FLOW) $(SIGNOFF_TOP_FLOW); do \
	    grep -q -E "^$$target:" flow/bank.mk flow/top.mk || { echo "make: the flow has no target $$target, so 'signoff' cannot run" >&2; exit 1; }; \
	done
	@mkdir -p $(SIGNOFF_OUT)
	@failed=""; begin=$$SECONDS; \
	step() { name=$$1; shift; echo "==== $$name"; start=$$SECONDS; \
	    if $(MAKE) --no-print-directory "$$@"; then echo "==== $$name passed in $$((SECONDS - start)) s"; \
	    else echo "==== $$name FAILED in $$((SECONDS - start)) s"; failed="$$failed $$name"; return 1; fi; }; \
	if step partition $(SIGNOFF_BANK_FLOW); then \
	    echo "==== partition-signoff started beside the top's flow, on cores $(SIGNOFF_SIDE_CPUS)"; side_start=$$SECONDS; \
	    taskset -c $(SIGNOFF_SIDE_CPUS) $(MAKE) --no-print-directory signoff-bank \
	        THREADS=$(call cpu_count,$(SIGNOFF_SIDE_CPUS)) >$(SIGNOFF_OUT)/partition-signoff.out 2>&1 & side=$$!; \
	    step top $(SIGNOFF_TOP_FLOW) TOP_CPUS=$(SIGNOFF_TOP_CPUS); top=$$?; \
	    if wait $$side; then echo "==== partition-signoff passed in $$((SECONDS - side_start)) s"; \
	    else echo "==== partition-signoff FAILED"; failed="$$failed partition-signoff"; fi; \
	    tail -5 $(SIGNOFF_OUT)/partition-signoff.out; \
	    if [[ $$top == 0 ]]; then \
	        echo "==== top-tables started beside the top's sign-off, on cores $(SIGNOFF_TABLES_CPUS)"; tables_start=$$SECONDS; \
	        $(MAKE) --no-print-directory top-tables TOP_CPUS=$(SIGNOFF_TABLES_CPUS) >$(SIGNOFF_OUT)/top-tables.out 2>&1 & tables=$$!; \
	        step top-signoff signoff-top THREADS=$(call cpu_count,$(SIGNOFF_ALL_CPUS)) || true; \
	        if wait $$tables; then echo "==== top-tables passed in $$((SECONDS - tables_start)) s"; \
	        else echo "==== top-tables FAILED"; failed="$$failed top-tables"; fi; \
	        grep -h -E '^(view_tables|top-tables):' $(SIGNOFF_OUT)/top-tables.out; \
	    fi; \
	else \
	    echo "==== top not built, because the partition has no views"; failed="$$failed top"; \
	fi; \
	step own-checks checks THREADS=$(call cpu_count,$(SIGNOFF_ALL_CPUS)) CHECK_CPUS=$(SIGNOFF_ALL_CPUS); \
	step handoff handoff && step pins check-pins CHECK_CPUS=$(SIGNOFF_ALL_CPUS) || true; \
	echo "signoff took $$((SECONDS - begin)) s, failed:$${failed:- nothing}"; \
	test -z "$$failed"

# ============================================================================
# Hand-off views
# ============================================================================
# Views of the routed and signed-off levels, under the level's name. SPEF per
# corner is the sign-off extraction. The mode SDCs go with the shared file that
# they source.

HANDOFF = build/handoff

# handoff_level LEVEL, FLOW RESULTS
define handoff_level
	@rm -rf $(HANDOFF)/$(1)
	@mkdir -p $(HANDOFF)/$(1)
	@status=0; \
	for pair in 6_final.gds:$(1).gds $(1).lef:$(1).lef 6_final.v:$(1).v \
	            $(1)_slow.lib:$(1)_slow.lib $(1)_typ.lib:$(1)_typ.lib $(1)_fast.lib:$(1)_fast.lib; do \
	    source=$(2)/$${pair%%:*}; \
	    if [[ -s $$source ]]; then cp $$source $(HANDOFF)/$(1)/$${pair#*:}; \
	    else echo "handoff: $$source is missing, so $(1) has no $${pair#*:}" >&2; status=1; fi; \
	done; \
	for pair in SS:slow TT:typ FF:fast; do \
	    source=$(SIGNOFF_OUT)/$(1)/parasitics/$${pair%%:*}.spef; \
	    if [[ -s $$source ]]; then cp $$source $(HANDOFF)/$(1)/$(1)_$${pair#*:}.spef; \
	    else echo "handoff: $$source is missing, so $(1) has no $${pair#*:} SPEF (run its sign-off)" >&2; status=1; fi; \
	done; \
	for sdc in $(1).sdc $(1)_func.sdc $(1)_shift.sdc; do \
	    if [[ -s constraints/$$sdc ]]; then cp constraints/$$sdc $(HANDOFF)/$(1)/$$sdc; \
	    else echo "handoff: constraints/$$sdc is missing" >&2; status=1; fi; \
	done; \
	ls $(HANDOFF)/$(1); \
	exit $$status
endef

handoff:
	$(call handoff_level,kmap_bank,$(BANK_RESULTS))
	$(call handoff_level,kmap,$(TOP_RESULTS_DIR))

# Pins of each level's abstract against its GDS, and the top's north edge
# against the generated pin table and the engine's order. The check reads GDS
# through KLayout's Python module.
.PHONY: check-pins
check-pins:
	$(call need,$(HANDOFF)/kmap_bank/kmap_bank.lef $(HANDOFF)/kmap_bank/kmap_bank.gds $(HANDOFF)/kmap/kmap.lef $(HANDOFF)/kmap/kmap.gds)
	@status=0; \
	echo "kmap_bank:"; \
	$(CHECK_PIN) $(PYTHON_EXE) scripts/check_pins.py --lef $(HANDOFF)/kmap_bank/kmap_bank.lef \
	    --gds $(HANDOFF)/kmap_bank/kmap_bank.gds --top kmap_bank || status=1; \
	echo "kmap:"; \
	$(CHECK_PIN) $(PYTHON_EXE) scripts/check_pins.py --lef $(HANDOFF)/kmap/kmap.lef \
	    --gds $(HANDOFF)/kmap/kmap.gds --top kmap --order doc/integration_pins.rst || status=1; \
	exit $$status

.PHONY: pin-cases
pin-cases:
	$(PYTHON_EXE) tests/cases/checks/make_pin_cases.py

.PHONY: help
help:
	@echo "make ci                 checks of every landing (about 20 minutes)"
	@echo "make check-faults       each own check fails on its bad input"
	@echo "make check-faults-routed  the same on inputs from the routed partition"
	@echo "make signoff            both levels to GDS, sign-off and own checks"
	@echo "make checks             own checks on the signed-off levels"
	@echo "make handoff            views of both levels under build/handoff"
