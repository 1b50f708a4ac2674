# ============================================================================
# proofs.mk : module proofs of the mutants that survive the bench
# ============================================================================

# Included by the top Makefile. Each mutant is a patch of the frozen RTL that
# makes at RTL level exactly the one change of the mutant tool. Every module
# that the patch changes is proved against its frozen version by the grade's
# module proof, from a reset of both held for two clock ticks.

include tools/mutant_proofs.mk

MUTANT_BUILD         := build/mutant_proofs
MUTANT_SURVIVORS     := 22 95
MUTANT_CAUGHT        := 17
mutant_patch          = tests/cases/mutant_$(1).patch

# The synthesis and the checker run one after the other, and the checker
# with two threads keeps about five cores busy.
MUTANT_SYNTH_THREADS := 4
MUTANT_EQUIV_THREADS := 2

mutant-proofs test-mutant-proofs: PATCH_THREADS = $(MUTANT_SYNTH_THREADS)
mutant-proofs test-mutant-proofs: PATCH_EQUIV_THREADS = $(MUTANT_EQUIV_THREADS)

# One line of verdict for the mutant, and exit 0 only when every module that
# it changes is proved equivalent.
# $(call mutant_proof,NUMBER,OUT)
mutant_proof          = rm -rf $(2); mkdir -p $(2); start=$$(date +%s); \
                        python3 scripts/grade_sources.py rtl --out $(2)/rtl --patch $(call mutant_patch,$(1)) $(RTL) \
                            > $(2)/sources.log 2>&1 \
                            || { echo "mutant-proofs: mutant $(1): not proved, the patch does not apply, see $(2)/sources.log"; \
                                 exit 2; }; \
                        ( $(call patch_proofs,$(2)/rtl,$(2)/proofs) ) > $(2)/proof.log 2>&1; \
                        proved=""; unequal=""; open=""; \
                        for dir in $(2)/proofs/*/; do \
                            dir=$${dir%/}; module=$$(basename $$dir); checker=$$(cat $$dir/checker_exit 2>/dev/null); \
                            case $$checker in \
                                0) proved="$$proved $$module" ;; \
                                1) unequal="$$unequal $$module"; \
                                   echo "mutant-proofs: mutant $(1): $$module: not equivalent (exit 1)," \
                                        "$$( $(call equiv_trace,$$dir/proof,$$dir/trace) )" ;; \
                                *) open="$$open $$module"; \
                                   echo "mutant-proofs: mutant $(1): $$module: not proved (exit $${checker:-none})," \
                                        "$$(grep -h '^equiv: ' $(2)/proof.log | paste -sd ' ')" ;; \
                            esac; \
                        done; \
                        took="$$(( $$(date +%s) - start )) s, see $(2)"; \
                        if [ -n "$$unequal" ]; then \
                            echo "mutant-proofs: mutant $(1): not equivalent:$$unequal ($$took)"; exit 1; \
                        elif [ -n "$$open" ] || [ -z "$$proved" ]; then \
                            echo "mutant-proofs: mutant $(1): not proved:$${open:- no module was proved} ($$took)"; exit 2; \
                        fi; \
                        echo "mutant-proofs: mutant $(1): proved equivalent:$$proved ($$took)"

.PHONY: mutant-proofs test-mutant-proofs
mutant-proofs:
	@failed=""; \
	for number in $(MUTANT_SURVIVORS); do \
	    ( $(call mutant_proof,$$number,$(MUTANT_BUILD)/$$number) ) || failed="$$failed $$number"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant-proofs: FAIL, not proved equivalent:$$failed" >&2; exit 1; fi; \
	echo "mutant-proofs: PASS, every surviving mutant is proved equivalent: $(MUTANT_SURVIVORS)"

# A mutant that the bench catches must be found not equivalent (exit 1), not
# merely left without an answer.
test-mutant-proofs:
	@status=0; \
	( $(call mutant_proof,$(MUTANT_CAUGHT),$(MUTANT_BUILD)/test_$(MUTANT_CAUGHT)) ) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "test-mutant-proofs: PASS, mutant $(MUTANT_CAUGHT) is found not equivalent"; \
	else \
	    echo "test-mutant-proofs: FAIL, mutant $(MUTANT_CAUGHT) gave exit $$status where 1 is due" >&2; exit 1; \
	fi

# scheduler bench of mutant 22
include mutants/sched_bench.mk
