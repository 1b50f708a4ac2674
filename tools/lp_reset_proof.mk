# ============================================================================
# lp_reset_proof.mk : SBY calls of the pac_lp mutant 106 proof
# ============================================================================

LP_RESET_FORMAL  := sby
LP_RESET_JOB     := tools/lp_reset_proof.sby
LP_RESET_LIMIT_S ?= 300

# eqcheck takes a reset for the first ticks only and leaves rst_n free after
# them, so it cannot hold later resets to a length. Its runs on this picker
# are kept in logs/lp_reset_proof.txt, and SBY takes the step.

# One line for a task of the job, as 'TASK: VERDICT (exit N, T s)' with the
# names of the failed assertions or unreached covers. VERDICT is one of
# proved, counterexample, reached, not reached and no answer, and only
# SBY's own PASS and FAIL give the first four.
# $(call lp_reset_proof,TASK,OUT,STEPS,MITER,REVISION,MUTANT)
lp_reset_proof = ( rm -rf $(2); mkdir -p $(2); \
                   sed -e "s|@STEPS@|$$(realpath $(3))|" \
                       -e "s|@MITER@|$$(realpath $(4))|" \
                       -e "s|@REVISION@|$$(realpath $(5))|" \
                       -e "s|@MUTANT@|$$(realpath $(6))|" \
                       $(LP_RESET_JOB) > $(2)/job.sby; \
                   cd $(2); start=$$(date +%s); status=0; \
                   timeout -k 10 $(LP_RESET_LIMIT_S) $(LP_RESET_FORMAL) -f job.sby $(1) > $(1).out 2>&1 || status=$$?; \
                   took="$$(( $$(date +%s) - start )) s"; \
                   log=job_$(1)/logfile.txt; \
                   done_line=$$(grep -o 'DONE (\(PASS\|FAIL\), rc=[0-9]*)' $$log 2>/dev/null); \
                   failed=$$(grep -o 'failed assertion pac_peak_miter\.[a-z_]*' $$log 2>/dev/null | sed 's/.*\.//' | sort -u | paste -sd ' '); \
                   reached=$$(grep -o '^.*summary: *reached cover statement pac_peak_miter\.[a-z_]*' $$log 2>/dev/null \
                       | sed 's/.*\.//' | sort -u | paste -sd ' '); \
                   unreached=$$(sed -n '/unreached cover statements:/,$$p' $$log 2>/dev/null \
                       | grep -o 'pac_peak_miter\.[a-z_]*' | sed 's/.*\.//' | sort -u | paste -sd ' '); \
                   mode=$$(sed -n 's/^$(1): *mode *//p' job.sby); \
                   case $$mode:$$status:$$done_line in \
                       prove:0:*PASS*) verdict="proved" ;; \
                       prove:2:*FAIL*) verdict="counterexample, failed: $${failed:-none named}" ;; \
                       cover:0:*PASS*) verdict="reached: $${reached:-none named}" ;; \
                       cover:2:*FAIL*) verdict="not reached: $${unreached:-none named}" ;; \
                       *) verdict="no answer" ;; \
                   esac; \
                   echo "$(1): $$verdict (exit $$status, $$took)"; \
                   exit $$status )
