# ============================================================================
# flow.mk  Technology setup and stage keys shared by both levels
# ============================================================================
# A stage is redone when the content of its inputs changes: each stage leaves
# a stamp named by the hash of its inputs and of the stamp before it, and the
# stamps are joined by order-only prerequisites, so file dates never count.

KMAP_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
KMAP_BUILD := $(KMAP_ROOT)/build
TECH_DIR   := $(KMAP_BUILD)/tech

# Content key of files and settings
kmap_key = $(shell (cat $(sort $(wildcard $(1))) /dev/null; echo '$(2)') | sha256sum | cut -c1-16)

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

# ============================================================================
# ORFS call
# ============================================================================
# kmap_orfs CONFIG, WORK, VARIANT, CPUS, DONT_USE, TARGETS AND SETTINGS
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.

kmap_orfs = MAKEFLAGS= taskset -c $(4) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_VARIANT=$(3) \
              NUM_CORES=$(words $(shell seq $(subst -, ,$(4)))) \
              DONT_USE_CELLS='$(5)' $(6)
