# ============================================================================
# reset_proof.mk : pac_lp mutant 106 against the revision's picker
# ============================================================================

# Included by lp/lp.mk, or read alone as `make -f lp/reset_proof.mk TARGET`.
# The mutant's picker is proved against the revision's picker at the
# picker's ports, with every reset held for at least sixteen rising edges of
# the picker's clock, as the Hearst-PAC Interface Specification, section
# 5.3, asks of rst_n.

ifndef RTL
SHELL            := /bin/bash
.SHELLFLAGS      := -o pipefail -c
RTL              := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

include tools/lp_reset_proof.mk

LP_RESET_BUILD      ?= build/lp_reset_proof
LP_RESET_PATCHES    := $(sort $(wildcard lp/rtl/*.patch))
LP_RESET_STEPS      := lp/reset_proof/reset_steps.v
LP_RESET_MITER      := lp/reset_proof/pac_peak_miter.sv

# The mutant's picker comes from its patch, or from pac_peak.v in the
# patched copy LP_RESET_MUTANT_RTL, as the mutant tests give it.
LP_RESET_MUTANT     := tests/cases/lp_mutant_106.patch
LP_RESET_MUTANT_RTL ?=

LP_RESET_INPUTS      = $(if $(LP_RESET_MUTANT_RTL),--mutant-rtl $(LP_RESET_MUTANT_RTL),--mutant-patch $(LP_RESET_MUTANT)) \
                       $(foreach patch,$(LP_RESET_PATCHES),--patch $(patch)) $(RTL)

# The script adds the task, its folder and both prefixed pickers.
LP_RESET_PROVE       = $(MAKE) --no-print-directory -f lp/reset_proof.mk lp-reset-task

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Task spec must prove the ports equal, and both covers must be reached.
# The first shows busy differing inside a reset, which is why busy is
# compared ORed with the reset. The second shows a sum taken after a full
# reset, so that the proof is not vacuous.
.PHONY: lp-mutant-106-proof
lp-mutant-106-proof:
	@lp/checks/reset_proof.sh --prove "$(LP_RESET_PROVE)" --out $(LP_RESET_BUILD)/proof $(LP_RESET_INPUTS)

# With a reset allowed to end before its first edge, the mutant's flag can
# outlive the reset, and the proof must give a counterexample at a port.
.PHONY: test-lp-mutant-106-proof
test-lp-mutant-106-proof:
	@lp/checks/reset_proof.sh --test --prove "$(LP_RESET_PROVE)" --out $(LP_RESET_BUILD)/test $(LP_RESET_INPUTS)

# ----------------------------------------------------------------------------
# One task
# ----------------------------------------------------------------------------

.PHONY: lp-reset-task
lp-reset-task: $(LP_RESET_STEPS) $(LP_RESET_MITER)
	$(if $(and $(LP_RESET_TASK),$(LP_RESET_TASK_DIR),$(LP_RESET_REVISION_PICKER),$(LP_RESET_MUTANT_PICKER)),,$\
	    $(error lp-reset-task: LP_RESET_TASK, LP_RESET_TASK_DIR and both pickers must be set))
	@$(call lp_reset_proof,$(LP_RESET_TASK),$(LP_RESET_TASK_DIR),$(LP_RESET_STEPS),$(LP_RESET_MITER),$\
	    $(LP_RESET_REVISION_PICKER),$(LP_RESET_MUTANT_PICKER))
