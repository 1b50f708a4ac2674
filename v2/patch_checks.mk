# ============================================================================
# patch_checks.mk : proofs and lockstep runs of the pac_v2 stack
# ============================================================================

# Included by v2/v2.mk, or read alone as `make -f v2/patch_checks.mk TARGET`.
# The checks are the low-power revision's scripts, called here on the
# stacked copy under build/pac_v2_verify, with the revision's layers as the
# reference. Each v2_check_NAME below gives the call of one on any copy.

ifndef LP_VERIFY
SHELL               := /bin/bash
.SHELLFLAGS         := -o pipefail -c
.DELETE_ON_ERROR:
TOP                 := pac
LANES               ?= 5
RTL                 := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifdef V2_PROOF_REFERENCE
RTL                 := $(addprefix $(V2_PROOF_REFERENCE)/,$(notdir $(RTL)))
endif
METAL_RTL_PATCH     ?= eco/metal/rtl.patch
METAL_TB_PATCH      ?= eco/metal/tb.patch
METAL_TB_FILES      ?= $(sort $(wildcard tb/*.sv tb/*.svh))
include tools/tools.mk
include tools/equiv.mk
.PHONY: FORCE
FORCE:
include lp/patch_checks.mk
endif

ifndef LP_PROOF_UNIT

V2_VERIFY           := build/pac_v2_verify
V2_VERIFY_RTL       := $(V2_VERIFY)/rtl
V2_VERIFY_LP        := $(V2_VERIFY)/lp_rtl
V2_VERIFY_METAL     := $(V2_VERIFY)/metal_rtl
V2_VERIFY_REFERENCE := $(V2_VERIFY)/reference
V2_VERIFY_TB        := $(V2_VERIFY)/tb

# The stack of v2/v2.mk, low-power patches first, where that file is read.
V2_STACK            := $(if $(V2_PATCHES),$(V2_PATCHES),$(LP_VERIFY_PATCHES) $(METAL_RTL_PATCH))
V2_COPY_INPUTS      := $(foreach patch,$(V2_STACK),--patch $(patch)) $(RTL)
V2_LP_RTL            = $(addprefix $(V2_VERIFY_LP)/,$(notdir $(RTL)))
V2_REFERENCE_RTL     = $(addprefix $(V2_VERIFY_REFERENCE)/,$(notdir $(RTL)))

# Files that the metal change patches, which the reference takes from the
# metal copy and every other file from the low-power copy.
V2_METAL_FILES       = $(notdir $(shell sed -n 's|^+++ b/||p' $(METAL_RTL_PATCH)))

v2_design           := python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; \
                           print(value if isinstance(value, str) else " ".join(value))'

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# The low-power patches must leave alone every file that the metal change
# patches, or the reference would hold two different versions of it.
.PHONY: v2-verify-sources
v2-verify-sources:
	@test -n "$(V2_METAL_FILES)" || { echo "v2-verify-sources: FAIL, $(METAL_RTL_PATCH) patches no file" >&2; exit 1; }
	@python3 scripts/grade_sources.py rtl --out $(V2_VERIFY_RTL) $(V2_COPY_INPUTS) > /dev/null \
	    || { echo "v2-verify-sources: FAIL, the stack of low-power and metal patches does not apply" >&2; exit 1; }
	@python3 scripts/grade_sources.py rtl --out $(V2_VERIFY_LP) $(LP_COPY_INPUTS) > /dev/null \
	    || { echo "v2-verify-sources: FAIL, the patches of lp/rtl do not apply" >&2; exit 1; }
	@python3 scripts/grade_sources.py rtl --out $(V2_VERIFY_METAL) --patch $(METAL_RTL_PATCH) $(RTL) > /dev/null \
	    || { echo "v2-verify-sources: FAIL, $(METAL_RTL_PATCH) does not apply" >&2; exit 1; }
	@$(foreach file,$(V2_METAL_FILES),cmp -s $(V2_VERIFY_LP)/$(file) $(filter %/$(file),$(RTL)) \
	    || { echo "v2-verify-sources: FAIL, the low-power patches change $(file), which the metal change patches" >&2; exit 1; };)
	@python3 scripts/grade_sources.py rtl --out $(V2_VERIFY_REFERENCE) \
	    $(filter-out $(addprefix %/,$(V2_METAL_FILES)),$(V2_LP_RTL)) \
	    $(addprefix $(V2_VERIFY_METAL)/,$(V2_METAL_FILES)) > /dev/null
	@python3 scripts/grade_sources.py rtl --out $(V2_VERIFY_TB) --patch $(METAL_TB_PATCH) $(METAL_TB_FILES) > /dev/null \
	    || { echo "v2-verify-sources: FAIL, $(METAL_TB_PATCH) does not apply" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Module proofs
# ----------------------------------------------------------------------------

# Every module that the stack changes is proved at its own ports against
# the reference: pac_regs against the metal change's, the others against
# the low-power revision's. Both sides hold the same ports and registers,
# so every unit is synthesized as it stands, with register names that match
# the reference's, and no unit needs ties, dropped outputs or the lane pair.
# Through a wrapper the lane gave no answer within 300 s (exit 2 after 265 s)
# and the update stage took 111 s.
V2_PROOF_UNITS      ?= pac_regs pac_update pac_aperture pac_peak pac_lane pac
V2_PROOF_COVERS     := pac_regs:pac_regs pac_update:pac_update pac_aperture:pac_aperture \
                       pac_peak:pac_peak pac_lane:pac_lane pac:pac

# Units without an answer within the budget, each with its reason. Every
# unit is answered, so none is listed.
V2_PROOF_OPEN       :=
V2_PROOF_BUDGET_S   ?= 150

V2_PROOF_MAKE        = $(MAKE) --no-print-directory -f v2/patch_checks.mk lp-proof-unit \
                       V2_PROOF_REFERENCE=$(V2_VERIFY_REFERENCE) LANES=$(LANES) \
                       SYNTH_THREADS=$(LP_THREADS) EQUIV_THREADS=$(LP_EQUIV_THREADS) \
                       EQUIV_BUDGET_S=$(V2_PROOF_BUDGET_S)

# $(call v2_check_proof,STACKED_RTL_DIR,OUT)
v2_check_proof       = lp/checks/proofs.sh --label v2-module-proofs --listed-in v2/patch_checks.mk \
                       --rtl $(1) --out $(2) --prove "$(V2_PROOF_MAKE)" --budget $(V2_PROOF_BUDGET_S) \
                       $(foreach unit,$(V2_PROOF_UNITS),--unit $(unit)) \
                       $(foreach cover,$(V2_PROOF_COVERS),--cover $(cover)) \
                       $(foreach unit,$(V2_PROOF_UNITS),--as-is $(unit)) \
                       $(foreach unit,$(V2_PROOF_OPEN),--open $(unit)) \
                       $(foreach file,$(RTL),--changed-from $(file)) $(V2_REFERENCE_RTL)

.PHONY: v2-module-proofs
v2-module-proofs: v2-verify-sources
	@$(call v2_check_proof,$(V2_VERIFY_RTL),$(V2_VERIFY)/proofs)

# ----------------------------------------------------------------------------
# Lockstep against pac_lp
# ----------------------------------------------------------------------------

# The low-power block is the lockstep's frozen copy and the stacked block
# its patched copy. The version and REJECTED reach the ports only through
# reg_rdata, which is compared outside ID [15:8] and STATUS [4] while the
# access in hand is at that address. A write's acknowledge also carries the
# register's old value, so the masks apply to writes as well as reads.
V2_LOCKSTEP_SEEDS   ?= 1 2 3 4 5 6 7 8
V2_LOCKSTEP_LINES   ?= 12
V2_LOCKSTEP_IGNORES := "reg_rdata[15:8]:u_regport.hold_addr==8'h00" \
                       "reg_rdata[4]:u_regport.hold_addr==8'h14"

V2_LP_DESIGN        := designs/pac_lp.json
V2_LP_BENCH_TOP      = $(shell $(v2_design) $(V2_LP_DESIGN) top)
V2_LP_BENCH_FILES    = $(shell $(v2_design) $(V2_LP_DESIGN) files)
V2_LP_BENCH_INCLUDES = $(shell $(v2_design) $(V2_LP_DESIGN) inc)
V2_LP_BENCH_RUNS     = $(shell $(v2_design) $(V2_LP_DESIGN) plusargs)

# $(call v2_lockstep_bench,OUT) and $(call v2_lockstep_random,OUT)
v2_lockstep_bench    = --bench-command "$(call lp_sim,$(V2_LP_BENCH_TOP),$(call lp_lockstep_files,$(1)) \
                           $(V2_LP_BENCH_FILES),$(V2_LP_BENCH_INCLUDES),$(1)/bench/cache)" \
                       $(foreach run,$(V2_LP_BENCH_RUNS),--bench-run $(run))
v2_lockstep_random   = --random-command "$(call lp_sim,pac_lp_random_tb,$(call lp_lockstep_files,$(1)) \
                           $(LP_RANDOM_BENCH),,$(1)/random/cache)" \
                       --seeds "$(V2_LOCKSTEP_SEEDS)" --lines $(V2_LOCKSTEP_LINES)

V2_LOCKSTEP          = $(LP_LOCKSTEP) --label v2-lockstep $(foreach ignore,$(V2_LOCKSTEP_IGNORES),--ignore $(ignore))

# $(call v2_check_lockstep,STACKED_RTL_DIR,OUT), and the same for one stimulus
v2_check_lockstep        = $(V2_LOCKSTEP) --rtl $(1) --out $(2) $(call v2_lockstep_bench,$(2)) \
                           $(call v2_lockstep_random,$(2)) $(V2_LP_RTL)
v2_check_lockstep_bench  = $(V2_LOCKSTEP) --rtl $(1) --out $(2) $(call v2_lockstep_bench,$(2)) $(V2_LP_RTL)
v2_check_lockstep_random = $(V2_LOCKSTEP) --rtl $(1) --out $(2) $(call v2_lockstep_random,$(2)) $(V2_LP_RTL)

.PHONY: v2-lockstep
v2-lockstep: v2-verify-sources
	@$(call v2_check_lockstep,$(V2_VERIFY_RTL),$(V2_VERIFY)/lockstep)

# ----------------------------------------------------------------------------
# Bench of the metal change
# ----------------------------------------------------------------------------

# The metal change's cases sit inside the regport and resets runs, and each
# run must print the lines of its cases as well as pass.
V2_DESIGN           := designs/pac_v2.json
V2_BENCH_TOP         = $(shell $(v2_design) $(V2_DESIGN) top)
V2_BENCH_RUNS        = $(shell $(v2_design) $(V2_DESIGN) plusargs)
V2_REJECTED_RUNS    := +test=regport +test=resets
V2_REJECTED_MARKS   := --mark 'regport=REJECTED edge: ' --mark 'regport=REJECTED read edge: ' \
                       --mark 'resets=rst_n asserted with REJECTS at '
V2_REJECTED_LIMIT_S := 300

# $(call v2_bench_command,STACKED_RTL_DIR,OUT)
v2_bench_command     = $(call lp_sim,$(V2_BENCH_TOP),$(addprefix $(1)/,$(notdir $(RTL))) \
                           $(V2_VERIFY_TB)/pac_tb.sv,$(V2_VERIFY_TB),$(2)/cache)

# $(call v2_check_rejected,STACKED_RTL_DIR,OUT)
v2_check_rejected    = v2/checks/rejected.sh --jobs $(LP_THREADS) --limit $(V2_REJECTED_LIMIT_S) \
                       --out $(2) --command "$(call v2_bench_command,$(1),$(2))" \
                       $(foreach run,$(V2_REJECTED_RUNS),--run $(run)) $(V2_REJECTED_MARKS)

.PHONY: v2-rejected
v2-rejected: v2-verify-sources
	@$(call v2_check_rejected,$(V2_VERIFY_RTL),$(V2_VERIFY)/rejected)

# ----------------------------------------------------------------------------
# Gate rules and assertions of pac_lp
# ----------------------------------------------------------------------------

# The low-power revision's rules and assertions under the metal change's
# bench, since the locked bench expects version 0x01 and STATUS [4] clear.
# $(call v2_check_gate_rules,STACKED_RTL_DIR,OUT)
v2_check_gate_rules  = $(call lp_check_gate_rules,$(1),$(2)) --bench $(V2_VERIFY_TB)

# $(call v2_check_assertions,STACKED_RTL_DIR,OUT)
v2_check_assertions  = lp/gates/assertion_runs.sh --jobs $(LP_THREADS) --limit $(LP_ASSERTION_LIMIT_S) \
                       --rtl $(1) --out $(2) --command "$(call v2_bench_command,$(1),$(2))" \
                       $(foreach run,$(V2_BENCH_RUNS),--run $(run))

.PHONY: v2-gate-rules v2-assertions
v2-gate-rules: v2-verify-sources
	@$(call v2_check_gate_rules,$(V2_VERIFY_RTL),$(V2_VERIFY)/gate_rules)

v2-assertions: v2-verify-sources
	@$(call v2_check_assertions,$(V2_VERIFY_RTL),$(V2_VERIFY)/assertions)

.PHONY: v2-patch-checks
v2-patch-checks: v2-module-proofs v2-lockstep v2-rejected v2-gate-rules v2-assertions

# ----------------------------------------------------------------------------
# Checks of the checks
# ----------------------------------------------------------------------------

# Prints the call of check V2_CHECK (NAME of a v2_check_NAME) on the copy in
# V2_CHECK_RTL with results in V2_CHECK_OUT, for the test script.
.PHONY: v2-check-command
v2-check-command:
	$(if $(value v2_check_$(V2_CHECK)),,$(error v2-check-command: no check named '$(V2_CHECK)'))
	$(if $(and $(V2_CHECK_RTL),$(V2_CHECK_OUT)),,$(error v2-check-command: V2_CHECK_RTL and V2_CHECK_OUT must be set))
	@:$(info $(strip $(call v2_check_$(V2_CHECK),$(V2_CHECK_RTL),$(V2_CHECK_OUT))))

# Each wrong stack of tests/cases must fail the named checks by their own
# comparison. The script lists the cases and the checks of each.
v2_test              = v2/checks/test_checks.sh --make "$(MAKE) --no-print-directory -f v2/patch_checks.mk" \
                       --out $(V2_VERIFY)/test/$(1) $(foreach check,$(2),--check $(check)) $(V2_COPY_INPUTS)

.PHONY: test-v2-module-proofs test-v2-lockstep test-v2-rejected test-v2-patch-checks
test-v2-module-proofs: v2-verify-sources
	@$(call v2_test,proofs,proof)

test-v2-lockstep: v2-verify-sources
	@$(call v2_test,lockstep,lockstep_bench lockstep_random)

test-v2-rejected: v2-verify-sources
	@$(call v2_test,rejected,rejected)

test-v2-patch-checks: test-v2-module-proofs test-v2-lockstep test-v2-rejected

endif
