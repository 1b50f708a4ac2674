# ============================================================================
# mutants.mk : tests of the pac_lp mutant survivors
# ============================================================================

# Included by lp/lp.mk after lp/patch_checks.mk, or read alone as
# `make -f lp/mutants.mk TARGET`. Each survivor of the revision's mutant draw
# is a patch applied on top of lp/rtl. The sign-off mutant score does not
# count these tests, because it runs only the locked testbench.

ifndef lp_pair_lockstep
include lp/patch_checks.mk
endif

LP_MUTANT_BUILD      := build/lp_mutants
LP_MUTANTS           := 21 95 106
lp_mutant_patch       = $(or $(LP_MUTANT_PATCH_$(1)),tests/cases/lp_mutant_$(1).patch)

LP_MUTANT_CHECKS_21  := sched_bench
LP_MUTANT_CHECKS_95  := proof
LP_MUTANT_CHECKS_106 := pair_resets gate_rules
LP_MUTANT_CHECKS     := sched_bench pair_resets gate_rules proof

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

LP_MUTANT_SCHED_BENCH := tests/sched_bench/pac_sched_tb.sv
LP_MUTANT_LIMIT_S     := 60

# One reset in four of the pair lockstep's mid-run resets falls between two
# rising edges, which is where a flop without its reset differs at the ports.
LP_MUTANT_PAIR_SEEDS  := 1 2
LP_MUTANT_PAIR_CYCLES := 200000
LP_MUTANT_PAIR_RESETS := 40

# One thread keeps the checker inside four cores. The aperture proof then
# takes about 70 s.
LP_MUTANT_EQUIV_THREADS := 1

# $(call lp_mutant_pair,PATCHED_RTL_DIR,OUT)
lp_mutant_pair        = rm -rf $(2); mkdir -p $(2); \
                        $(LP_PATCH_CHECKS) prefix --prefix frozen_ --out $(2)/frozen $(addprefix rtl/,$(LP_PAIR_FILES)) \
                        && $(LP_PATCH_CHECKS) prefix --prefix patched_ --out $(2)/patched \
                               $(addprefix $(1)/,$(LP_PAIR_FILES)) \
                        || { echo "lp-mutant-pair: FAIL, the pair sources could not be written"; exit 1; }; \
                        failed=""; \
                        for seed in $(LP_MUTANT_PAIR_SEEDS); do \
                            status=0; \
                            timeout $(LP_MUTANT_LIMIT_S) $(call lp_sim,pair_lockstep,$(addprefix $(2)/frozen/,$(LP_PAIR_FILES)) \
                                $(addprefix $(2)/patched/,$(LP_PAIR_FILES)) $(LP_PAIR_BENCH),,$(2)/cache) \
                                +seed=$$seed +cycles=$(LP_MUTANT_PAIR_CYCLES) +resets=$(LP_MUTANT_PAIR_RESETS) \
                                > $(2)/seed_$$seed.log 2>&1 || status=$$?; \
                            summary="$$(grep -m 1 '^pair_lockstep: seed' $(2)/seed_$$seed.log)"; \
                            resets="$$(grep -o '[0-9]* mid-run resets, [0-9]* of them between two rising edges' $(2)/seed_$$seed.log)"; \
                            if [ $$status -eq 0 ] && grep -q '^pair_lockstep: PASS$$' $(2)/seed_$$seed.log; then \
                                echo "lp-mutant-pair: pass, $$summary, $${resets:-no resets}"; \
                            else \
                                echo "lp-mutant-pair: fail, exit $$status, $$(grep -m 1 'mismatch at' $(2)/seed_$$seed.log)," \
                                     "$${summary:-no summary}, $${resets:-no resets}"; failed="$$failed $$seed"; \
                            fi; \
                        done; \
                        [ -z "$$failed" ]

# $(call lp_mutant_check,CHECK,PATCHED_RTL_DIR,OUT)
lp_mutant_check       = case $(1) in \
                            sched_bench) mkdir -p $(3); \
                                timeout $(LP_MUTANT_LIMIT_S) $(SIM) $(2)/pac_sched.v $(LP_MUTANT_SCHED_BENCH) \
                                    --top pac_sched_tb > $(3)/bench.log 2>&1; status=$$?; \
                                grep '^sched-bench:' $(3)/bench.log | head -n 3; exit $$status ;; \
                            pair_resets) $(call lp_mutant_pair,$(2),$(3)) ;; \
                            gate_rules) $(call lp_gate_rules,$(2),$(3)) ;; \
                            proof) $(call lp_proofs,$(2),$(3),pac_aperture) ;; \
                            *) echo "lp-mutant-tests: no check named $(1)"; exit 2 ;; \
                        esac

# What each check must print on the revision, and on a mutant that it kills.
# Only a failure of the check's own comparison or rule counts as a kill, and
# the aperture mutant must be proved equivalent.
lp_mutant_patterns    = lp_mutant_pass() { case $$1 in \
                            sched_bench) echo '^sched-bench: PASS$$' ;; \
                            pair_resets) echo '^lp-mutant-pair: pass' ;; \
                            gate_rules) echo '^[0-9]* passed, 0 failed$$' ;; \
                            proof) echo '^lp-patch-proofs: pac_aperture: proved equivalent (exit 0' ;; \
                        esac; }; \
                        lp_mutant_kill() { case $$1 in \
                            sched_bench) echo '^sched-bench: lane_phase' ;; \
                            pair_resets) echo '^lp-mutant-pair: fail, exit [1-9][0-9]*, pair_lockstep: [a-z ]*mismatch at cycle .* [1-9][0-9]* mismatches' ;; \
                            gate_rules) echo 'peak_busy\[[0-4]\].* set while rst_n was low' ;; \
                            proof) echo '^lp-patch-proofs: pac_aperture: proved equivalent (exit 0' ;; \
                        esac; }

.PHONY: lp-mutant-tests test-lp-mutant-tests
lp-mutant-tests test-lp-mutant-tests: LP_EQUIV_THREADS = $(LP_MUTANT_EQUIV_THREADS)

lp-mutant-tests:
	@rm -rf $(LP_MUTANT_BUILD)/revision; mkdir -p $(LP_MUTANT_BUILD)/revision; $(lp_mutant_patterns); \
	start=$$(date +%s); failed=""; \
	$(call lp_copy,$(LP_MUTANT_BUILD)/revision/rtl) > $(LP_MUTANT_BUILD)/revision/sources.log 2>&1 \
	    || { echo "lp-mutant-tests: FAIL, the patches of lp/rtl do not apply" >&2; exit 1; }; \
	for check in $(LP_MUTANT_CHECKS); do \
	    out=$(LP_MUTANT_BUILD)/revision/$$check; log=$$out.log; began=$$(date +%s); status=0; \
	    ( $(call lp_mutant_check,$$check,$(LP_MUTANT_BUILD)/revision/rtl,$$out) ) > $$log 2>&1 || status=$$?; \
	    pattern=$$(lp_mutant_pass $$check); took="$$(( $$(date +%s) - began )) s"; \
	    if [ $$status -eq 0 ] && grep -q -- "$$pattern" $$log; then \
	        echo "lp-mutant-tests: pass, $$check on the revision ($$took)"; \
	    else \
	        echo "lp-mutant-tests: FAIL, $$check gave exit $$status on the revision without '$$pattern', see $$log"; \
	        failed="$$failed $$check"; \
	    fi; \
	done; \
	echo "lp-mutant-tests: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "lp-mutant-tests: FAIL:$$failed" >&2; exit 1; fi; \
	echo "lp-mutant-tests: PASS, every mutant test passes on the revision"

test-lp-mutant-tests:
	@$(lp_mutant_patterns); start=$$(date +%s); failed=""; \
	$(foreach number,$(LP_MUTANTS), \
	dir=$(LP_MUTANT_BUILD)/mutant_$(number); rm -rf $$dir; mkdir -p $$dir; \
	if ! $(call lp_copy,$$dir/rtl,$(call lp_mutant_patch,$(number))) > $$dir/sources.log 2>&1; then \
	    echo "test-lp-mutant-tests: mutant $(number): FAIL, $(call lp_mutant_patch,$(number)) does not apply on lp/rtl"; \
	    failed="$$failed $(number)"; \
	else \
	    verdicts=""; missed=""; \
	    for check in $(LP_MUTANT_CHECKS_$(number)); do \
	        out=$$dir/$$check; log=$$out.log; began=$$(date +%s); status=0; \
	        ( $(call lp_mutant_check,$$check,$$dir/rtl,$$out) ) > $$log 2>&1 || status=$$?; \
	        pattern=$$(lp_mutant_kill $$check); took="$$(( $$(date +%s) - began )) s"; \
	        if [ $$check = proof ] && [ $$status -eq 0 ] && grep -q -- "$$pattern" $$log; then \
	            verdicts="$$verdicts, proved equivalent by $$check ($$took)"; \
	        elif [ $$check != proof ] && [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q -- "$$pattern" $$log \
	                && ! grep -q 'watchdog' $$log; then \
	            verdicts="$$verdicts, killed by $$check ($$took): $$(grep -m 1 -- "$$pattern" $$log | cut -c 1-200)"; \
	        else \
	            missed="$$missed $$check"; \
	            verdicts="$$verdicts, NOT $$([ $$check = proof ] && echo proved equivalent || echo killed) by $$check" \
	                     "(exit $$status, $$took), see $$log"; \
	        fi; \
	    done; \
	    echo "test-lp-mutant-tests: mutant $(number)$$verdicts"; \
	    [ -z "$$missed" ] || failed="$$failed $(number)"; \
	fi; ) \
	echo "test-lp-mutant-tests: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "test-lp-mutant-tests: FAIL, not killed or not proved:$$failed" >&2; exit 1; fi; \
	echo "test-lp-mutant-tests: PASS, every survivor is killed or proved equivalent: $(LP_MUTANTS)"
