# ============================================================================
# pair_proof.mk : proof of the pac_lp lane and picker pair
# ============================================================================

# Included by lp/lp.mk, or read alone as `make -f lp/pair_proof.mk TARGET`.
# Both targets write under LP_PAIR_PROOF_DIR and read no other build folder.

ifndef RTL
SHELL            := /bin/bash
.SHELLFLAGS      := -o pipefail -c
RTL              := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
include tools/lp_pair_proof.mk

LP_PAIR_PROOF_DIR     ?= build/pac_lp_verify/pair_proof
LP_PAIR_PROOF_PATCHES := $(sort $(wildcard lp/rtl/*.patch))
LP_PAIR_PROOF_WRONG   := tests/cases/lp_lane_acc_start.patch
LP_PAIR_PROOF_INPUTS   = $(foreach patch,$(LP_PAIR_PROOF_PATCHES),--patch $(patch)) $(RTL)

# The script adds the task and its folder.
LP_PAIR_PROOF_PROVE    = $(MAKE) --no-print-directory -f lp/pair_proof.mk lp-pair-proof-task

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The patched lane keeps a resolved sum per lag and a start flag per lag,
# where the frozen lane keeps a carry-save pair and one start flag, and the
# picker drops the add of that pair. The miter relates the two states, so
# that one step of induction proves the pairs equal at every port.
.PHONY: lp-pair-proof
lp-pair-proof:
	@lp/checks/pair_proof.sh --prove "$(LP_PAIR_PROOF_PROVE)" --out $(LP_PAIR_PROOF_DIR)/lp \
	    $(LP_PAIR_PROOF_INPUTS)

# The wrong lane patch starts each sum one high. The run from reset finds
# the resolved sums apart from the frozen ones at step 4, and the port
# search does not reach the estimate, about 45 steps deep, within its limit,
# so a difference in the state is accepted as well as one at the ports.
.PHONY: test-lp-pair-proof
test-lp-pair-proof:
	@lp/checks/pair_proof.sh --wrong $(LP_PAIR_PROOF_WRONG) --prove "$(LP_PAIR_PROOF_PROVE)" \
	    --out $(LP_PAIR_PROOF_DIR)/test $(LP_PAIR_PROOF_INPUTS)

# ----------------------------------------------------------------------------
# One task
# ----------------------------------------------------------------------------

.PHONY: lp-pair-proof-task
lp-pair-proof-task:
	$(if $(and $(LP_PAIR_PROOF_TASK),$(LP_PAIR_PROOF_TASK_DIR)),,$\
	    $(error lp-pair-proof-task: LP_PAIR_PROOF_TASK and LP_PAIR_PROOF_TASK_DIR must be set))
	@$(call lp_pair_task,$(LP_PAIR_PROOF_TASK_DIR),$(LP_PAIR_PROOF_TASK))
