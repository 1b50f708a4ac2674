# ============================================================================
# mutants.mk : tests of the pac_lp mutant survivors
# ============================================================================

# Included by lp/lp.mk after lp/patch_checks.mk, or read alone as
# `make -f lp/mutants.mk TARGET`. Each survivor of the revision's mutant draw
# is a patch applied on top of lp/rtl. The sign-off mutant score does not
# count these tests, because it runs only the locked testbench.

ifndef lp_check_lockstep
include lp/patch_checks.mk
endif

LP_MUTANT_BUILD      := build/lp_mutants

# NUMBER=PATCH in place of tests/cases/lp_mutant_NUMBER.patch
LP_MUTANT_PATCHES    ?=

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

LP_MUTANT_SCHED_BENCH := tests/sched_bench/pac_sched_tb.sv
LP_MUTANT_LIMIT_S     := 60

# One thread keeps the checker inside four cores. The aperture proof then
# takes about 70 s.
LP_MUTANT_EQUIV_THREADS := 1

# $(call lp_check_sched_bench,PATCHED_RTL_DIR,OUT)
lp_check_sched_bench  = lp/checks/sched_bench.sh --out $(2) --limit $(LP_MUTANT_LIMIT_S) \
                        --command "$(call lp_sim_plain,pac_sched_tb,$(1)/pac_sched.v $(LP_MUTANT_SCHED_BENCH))"

# The mutant's picker from the copy against the revision's, under resets of
# at least 16 clock edges.
# $(call lp_check_reset_proof,PATCHED_RTL_DIR,OUT)
lp_check_reset_proof  = $(MAKE) --no-print-directory -f lp/reset_proof.mk lp-mutant-106-proof \
                        LP_RESET_MUTANT_RTL=$(1) LP_RESET_BUILD=$(2)

# The scripts run the aperture proof as lp/patch_checks.mk calls it, with
# the thread count above.
LP_MUTANT_MAKE        = $(MAKE) --no-print-directory -f lp/mutants.mk LP_EQUIV_THREADS=$(LP_MUTANT_EQUIV_THREADS)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: lp-mutant-tests test-lp-mutant-tests
lp-mutant-tests:
	@lp/checks/mutant_tests.sh --make "$(LP_MUTANT_MAKE)" --out $(LP_MUTANT_BUILD)/revision $(LP_COPY_INPUTS)

test-lp-mutant-tests:
	@lp/checks/test_mutant_tests.sh --make "$(LP_MUTANT_MAKE)" --out $(LP_MUTANT_BUILD) \
	    $(foreach mutant,$(LP_MUTANT_PATCHES),--mutant $(mutant)) $(LP_COPY_INPUTS)
