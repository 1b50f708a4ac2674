# ============================================================================
# lp_pair_proof.mk : SBY calls of the pac_lp lane pair proof
# ============================================================================

LP_PAIR_FORMAL           := sby
LP_PAIR_SBY              := tools/lp_pair_proof.sby
LP_PAIR_RELATION_DEPTH   := 6
LP_PAIR_PROVE_LIMIT_S    ?= 600
LP_PAIR_RELATION_LIMIT_S ?= 300
LP_PAIR_SEARCH_LIMIT_S   ?= 300

# eqcheck gave no answer on the pair in 1,135 s of a 1,200 s budget with
# three threads, and refused the relation as hints, so SBY takes the step.

# $(call lp_pair_limit_s,TASK)
lp_pair_limit_s  = $(or $(if $(filter prove,$(1)),$(LP_PAIR_PROVE_LIMIT_S))$\
                        $(if $(filter relation,$(1)),$(LP_PAIR_RELATION_LIMIT_S))$\
                        $(if $(filter outputs,$(1)),$(LP_PAIR_SEARCH_LIMIT_S)),$\
                        $(error lp_pair_proof.mk: the job has no task $(1)))

# ----------------------------------------------------------------------------
# One task
# ----------------------------------------------------------------------------

# Runs TASK of the job in DIR, with SBY's output in DIR/TASK.log, and prints
# one line, 'TASK: STATUS[ at line L step S] (ENGINE[, depth D])'. STATUS is
# SBY's own word (PASS, FAIL, UNKNOWN, ERROR) or LIMIT where the call was
# stopped, and L and S give the first failed assertion by its line in
# pair_miter.sv. A job that could not be written gives 'TASK: UNWRITTEN'.
# $(call lp_pair_task,DIR,TASK)
lp_pair_task     = status=ERROR; \
                   if ! sed 's/@RELATION_DEPTH@/$(LP_PAIR_RELATION_DEPTH)/' $(LP_PAIR_SBY) \
                            > $(1)/pair.sby 2> $(1)/$(2).log; then \
                       echo "$(2): UNWRITTEN"; exit 0; \
                   fi; \
                   ( cd $(1) && timeout $(call lp_pair_limit_s,$(2)) $(LP_PAIR_FORMAL) -f pair.sby $(2) ) \
                       > $(1)/$(2).log 2>&1; \
                   if [ $$? -eq 124 ]; then status=LIMIT; \
                   elif [ -s $(1)/pair_$(2)/status ]; then status=$$(cut -d ' ' -f 1 $(1)/pair_$(2)/status); fi; \
                   failed=$$(sed -n 's/.*summary: *failed assertion .* at pair_miter\.sv:\([0-9]*\)\.[0-9.-]* step \([0-9]*\).*/ at line \1 step \2/p' \
                                 $(1)/$(2).log | head -n 1); \
                   engine=$$(sed -n '/^\[engines\]/,/^\[/s/^$(2): *//p' $(1)/pair.sby); \
                   depth=$$(sed -n '/^\[options\]/,/^\[/s/^$(2): *depth *//p' $(1)/pair.sby); \
                   echo "$(2): $$status$$failed ($$engine$${depth:+, depth $$depth})"
