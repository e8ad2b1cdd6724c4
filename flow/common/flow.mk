# ============================================================================
# flow.mk  Technology setup and stage keys shared by both levels
# ============================================================================
# A stage is redone when the content of its inputs changes: each stage leaves
# a stamp named by the hash of its inputs and of the stamp before it, and the
# stamps are joined by order-only prerequisites, so file dates never count.

KMAP_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
KMAP_BUILD := $(KMAP_ROOT)/build
TECH_DIR   := $(KMAP_BUILD)/tech

# A Python with the klayout module, for the GDS steps and pictures
PYTHON_EXE ?= python3

# Content key of files and settings
# Paths in the settings count from the project's root, so a clone elsewhere
# reuses the stages of one with the same content.
kmap_key = $(shell (cat $(sort $(wildcard $(1))) /dev/null; echo '$(subst $(KMAP_ROOT)/,,$(2))') | sha256sum | cut -c1-16)

# ============================================================================
# Technology setup
# ============================================================================

TECH_INPUTS := $(KMAP_ROOT)/flow/tech/settings.tcl $(KMAP_ROOT)/flow/tech/generate.tcl \
               $(addprefix $(FLOW_HOME)/platforms/asap7/, config.mk setRC.tcl rcx_patterns.rules \
                 lef/asap7_tech_1x_201209.lef)
TECH_KEY   := $(call kmap_key,$(TECH_INPUTS),$(shell cd $(FLOW_HOME)/platforms/asap7/lib/NLDM && stat -c '%n %s' * | sha256sum))
TECH_STAMP := $(TECH_DIR)/stamps/$(TECH_KEY)

$(TECH_STAMP):
	tclsh $(KMAP_ROOT)/flow/tech/generate.tcl $(TECH_DIR)
	mkdir -p $(@D)
	touch $@ $(TECH_DIR)/asap7.mk

# Stages key on the generated files, so a change of the generator that leaves
# its outputs alone redoes nothing downstream. The recipe makes make read the
# settings again once they are written, since without it a first build in a
# clean checkout ran with no dont-use cells.
$(TECH_DIR)/asap7.mk: $(TECH_STAMP)
	touch $@

.PHONY: tech
tech: $(TECH_STAMP)

-include $(TECH_DIR)/asap7.mk
TECH_OUTPUTS = $(TECH_DIR)/asap7.mk $(wildcard $(TECH_DIR)/layer_rc_*.tcl)

# The partition keys on its own share of the setup, so that a change of the
# top's margins or layer RC leaves the partition and its views alone
TECH_BANK_NAMES   = TECH_SLVT_CAP_PCT TECH_SLVT_SUFFIX TECH_CTS_BUF_LIST TECH_CTS_ROOT_BUF TECH_HOLD_BUF_LIST \
                    TECH_VT_LIST KMAP_BANK_DONT_USE KMAP_BANK_MIN_LAYER KMAP_BANK_MAX_LAYER KMAP_BANK_MIN_CLK_LAYER \
                    KMAP_BANK_SUPPLY_LAYER KMAP_BANK_LAYER_RC KMAP_BANK_SETUP_MARGIN_PLACE KMAP_BANK_SETUP_MARGIN_CTS \
                    KMAP_BANK_SETUP_MARGIN_GRT KMAP_BANK_HOLD_MARGIN
# The layer RC enters by its content, not by its path
TECH_BANK_VALUES  = $(foreach name,$(filter-out KMAP_BANK_LAYER_RC,$(TECH_BANK_NAMES)),$(name)=$($(name)))
TECH_BANK_OUTPUTS = $(TECH_DIR)/layer_rc_kmap_bank.tcl
ifneq ($(wildcard $(TECH_DIR)/asap7.mk),)
tech_unkeyed := $(filter-out $(TECH_BANK_NAMES),$(shell grep -o -E '^(TECH|KMAP_BANK)_[A-Z_]+' $(TECH_DIR)/asap7.mk))
ifneq ($(tech_unkeyed),)
$(error the setup defines $(tech_unkeyed), which the partition's stage keys leave out (flow/common/flow.mk))
endif
endif

# ============================================================================
# ORFS call
# ============================================================================
# kmap_orfs CONFIG, WORK, VARIANT, CPUS, DONT_USE, TARGETS AND SETTINGS
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.

kmap_orfs = MAKEFLAGS= taskset -c $(4) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_VARIANT=$(3) \
              NUM_CORES=$(words $(shell seq $(subst -, ,$(4)))) \
              DONT_USE_CELLS='$(5)' $(6)
