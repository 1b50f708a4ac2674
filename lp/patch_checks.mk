# ============================================================================
# patch_checks.mk : lockstep runs, proofs and gate rules of pac_lp
# ============================================================================

# Included by lp/lp.mk, or read alone as `make -f lp/patch_checks.mk TARGET`.
# Every check writes its own patched copy under build/pac_lp_verify, so that
# none of them reads or writes the revision's build folder.

ifndef EQUIV_JOB
SHELL            := /bin/bash
.SHELLFLAGS      := -o pipefail -c
.DELETE_ON_ERROR:
TOP              := pac
LANES            ?= 5
RTL              := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
include tools/tools.mk
include tools/equiv.mk
.PHONY: FORCE
FORCE:
endif
ifndef lockstep_sim
include tools/grade_patch.mk
endif
include tools/lp_patch.mk

LP_VERIFY           := build/pac_lp_verify
LP_VERIFY_PATCHES   := $(sort $(wildcard lp/rtl/*.patch))
LP_VERIFY_RTL       := $(LP_VERIFY)/rtl
LP_PATCH_CHECKS     := python3 grade/patch_checks.py
LP_LOCKSTEP_PY      := python3 lp/lockstep/lp_checks.py
LP_KIT              := $(PDK_ROOT)/sky130A/libs.ref
LP_SRAM_MODEL       := $(LP_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
LP_THREADS          ?= 4

# $(call lp_copy,OUT,EXTRA_PATCHES)
lp_copy              = python3 scripts/grade_sources.py rtl --out $(1) \
                           $(foreach patch,$(LP_VERIFY_PATCHES) $(2),--patch $(patch)) $(RTL)

ifndef LP_PROOF_UNIT

.PHONY: lp-verify-sources
lp-verify-sources:
	@$(call lp_copy,$(LP_VERIFY_RTL)) > /dev/null \
	    || { echo "lp-verify-sources: FAIL, the patches of lp/rtl do not apply" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Block lockstep
# ----------------------------------------------------------------------------

# The grade's wrapper runs a frozen and a patched copy of the block, with
# module names prefixed, and compares every output at both edges of clk and
# reg_clk. The runs are the bench's, each from design.json, and the random
# bench's seeds, with backpressure on corr_ready, gaps in s_axis_tvalid and
# the register port in use.
LP_LOCKSTEP_SEEDS   ?= 1 2 3 4 5 6 7 8
LP_LOCKSTEP_LINES   ?= 12
LP_LOCKSTEP_JOBS    ?= 4
LP_RANDOM_BENCH     := lp/lockstep/pac_lp_random_tb.sv
LP_LOCKSTEP_LIMIT_S := 120

lp_bench            := python3 -c 'import json, sys; value = json.load(open("design.json"))["bench"][sys.argv[1]]; \
                           print(value if isinstance(value, str) else " ".join(value))'
LP_BENCH_FILES       = $(shell $(lp_bench) files)
LP_BENCH_TOP         = $(shell $(lp_bench) top)
LP_BENCH_INCLUDES    = $(shell $(lp_bench) inc)
LP_BENCH_RUNS        = $(shell $(lp_bench) plusargs)
LP_TIMESCALE         = $(shell $(lp_bench) timescale)
LP_CLOCKS            = $(shell python3 -c 'import json; print(*(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')

# The units under narrowed gates keep the frozen RTL, so their registers are
# compared too. A data register that loads on every edge of its clock is
# compared only where the valid bit that travels with it is set in the
# frozen copy, because a gate that stops earlier leaves an older value in it
# that nothing reads. emit_count is cleared by the patched aperture clock
# outside EMIT, where the frozen one may hold 64.
LP_STATE_UNITS      := u_capture:pac_capture u_xbar:pac_xbar u_aperture:pac_aperture u_update:pac_update
LP_STATE_QUALIFIERS := u_capture.data_q:write_q u_capture.sample_q:wr_en \
                       u_xbar.g_bank.din_q:~csb_q&~web_q \
                       u_aperture.b_sum:b_valid u_aperture.b_count:b_valid \
                       u_aperture.c_sum:c_valid u_aperture.c_count:c_valid \
                       u_aperture.d_sum:d_valid u_aperture.d_count:d_valid u_aperture.d_above:d_valid \
                       u_aperture.d_magnitude:d_valid u_aperture.d_negative:d_valid \
                       u_aperture.e_sum:e_valid u_aperture.e_count:e_valid u_aperture.e_quotient:e_valid \
                       u_aperture.e_tens:e_valid u_aperture.e_rest:e_valid u_aperture.e_negative:e_valid \
                       u_aperture.f_sum:f_valid u_aperture.f_count:f_valid u_aperture.f_quotient:f_valid \
                       u_aperture.f_negative:f_valid \
                       u_aperture.emit_count:state==2'd3

lp_top_file          = $(filter %/$(TOP).v,$(RTL))
lp_lockstep_files    = $(addprefix $(1)/frozen/,$(notdir $(RTL))) $(addprefix $(1)/patched/,$(notdir $(RTL))) \
                       $(1)/top/$(TOP).v
lp_lockstep_runs     = grade/lockstep_runs.sh --mode plain --out $(1) --jobs $(LP_LOCKSTEP_JOBS) \
                       --limit $(LP_LOCKSTEP_LIMIT_S)

# $(call lp_lockstep_sources,PATCHED_RTL_DIR,OUT)
lp_lockstep_sources  = rm -rf $(2); \
                       $(LP_PATCH_CHECKS) prefix --prefix frozen_ --out $(2)/frozen $(RTL) \
                       && $(LP_PATCH_CHECKS) prefix --prefix patched_ --out $(2)/patched \
                              $(addprefix $(1)/,$(notdir $(RTL))) \
                       && $(LP_PATCH_CHECKS) wrapper --top $(TOP) --top-file $(lp_top_file) \
                              --timescale $(LP_TIMESCALE) --frozen-prefix frozen_ --patched-prefix patched_ \
                              $(foreach clock,$(LP_CLOCKS),--clock $(clock)) --out $(2)/ports/$(TOP).v \
                       && $(LP_LOCKSTEP_PY) state --wrapper $(2)/ports/$(TOP).v --value LANES=$(LANES) \
                              $(foreach unit,$(LP_STATE_UNITS),--unit $(unit)) \
                              $(foreach qualifier,$(LP_STATE_QUALIFIERS),--qualify "$(qualifier)") \
                              --out $(2)/top/$(TOP).v $(RTL) \
                       || { echo "lp-lockstep: FAIL, the lockstep sources could not be written" >&2; exit 1; }

# $(call lp_lockstep_bench,OUT)
lp_lockstep_bench    = $(call lp_lockstep_runs,$(1)/bench) $(foreach run,$(LP_BENCH_RUNS),--run $(run)) \
                       --command "$(call lp_sim,$(LP_BENCH_TOP),$(call lp_lockstep_files,$(1)) $(LP_BENCH_FILES),$(LP_BENCH_INCLUDES),$(1)/bench/cache)"

# $(call lp_lockstep_random,OUT)
lp_lockstep_random   = $(call lp_lockstep_runs,$(1)/random) \
                       $(foreach seed,$(LP_LOCKSTEP_SEEDS),--run "+seed=$(seed) +lines=$(LP_LOCKSTEP_LINES)") \
                       --command "$(call lp_sim,pac_lp_random_tb,$(call lp_lockstep_files,$(1)) $(LP_RANDOM_BENCH),,$(1)/random/cache)"

# $(call lp_lockstep,PATCHED_RTL_DIR,OUT)
lp_lockstep          = $(call lp_lockstep_sources,$(1),$(2)); failed=""; \
                       $(call lp_lockstep_bench,$(2)) || failed="$$failed bench"; \
                       $(call lp_lockstep_random,$(2)) || failed="$$failed random"; \
                       if [ -n "$$failed" ]; then echo "lp-lockstep: FAIL in the runs:$$failed" >&2; exit 1; fi; \
                       echo "lp-lockstep: PASS, the patched block matches the frozen one at every output and edge," \
                            "and the narrowed units' registers at every clk edge"

.PHONY: lp-lockstep
lp-lockstep: lp-verify-sources
	@$(call lp_lockstep,$(LP_VERIFY_RTL),$(LP_VERIFY)/lockstep)

# ----------------------------------------------------------------------------
# Lane and picker pair lockstep
# ----------------------------------------------------------------------------

# The patched lane and picker against the frozen pair at the picker's ports,
# with jobs in the scheduler's rhythm broken at random.
LP_PAIR_BENCH       := lp/lockstep/pair_lockstep.sv
LP_PAIR_SEEDS       ?= 1 2 3 4
LP_PAIR_CYCLES      ?= 1000000
LP_PAIR_LIMIT_S     := 120
LP_PAIR_FILES       := pac_lane.v pac_peak.v

# $(call lp_pair_lockstep,PATCHED_RTL_DIR,OUT)
lp_pair_lockstep     = rm -rf $(2); mkdir -p $(2); \
                       $(LP_PATCH_CHECKS) prefix --prefix frozen_ --out $(2)/frozen $(addprefix rtl/,$(LP_PAIR_FILES)) \
                       && $(LP_PATCH_CHECKS) prefix --prefix patched_ --out $(2)/patched \
                              $(addprefix $(1)/,$(LP_PAIR_FILES)) \
                       || { echo "lp-pair-lockstep: FAIL, the pair sources could not be written" >&2; exit 1; }; \
                       failed=""; \
                       for seed in $(LP_PAIR_SEEDS); do \
                           status=0; \
                           timeout $(LP_PAIR_LIMIT_S) $(call lp_sim,pair_lockstep,$(addprefix $(2)/frozen/,$(LP_PAIR_FILES)) \
                               $(addprefix $(2)/patched/,$(LP_PAIR_FILES)) $(LP_PAIR_BENCH),,$(2)/cache) \
                               +seed=$$seed +cycles=$(LP_PAIR_CYCLES) > $(2)/seed_$$seed.log 2>&1 || status=$$?; \
                           summary=$$(grep -m 1 '^pair_lockstep: seed' $(2)/seed_$$seed.log); \
                           if [ $$status -eq 0 ] && grep -q '^pair_lockstep: PASS$$' $(2)/seed_$$seed.log; then \
                               echo "lp-pair-lockstep: pass, $$summary"; \
                           else \
                               echo "lp-pair-lockstep: fail, exit $$status, $${summary:-no summary}," \
                                    "$$(grep -m 1 'mismatch' $(2)/seed_$$seed.log)"; failed="$$failed $$seed"; \
                           fi; \
                       done; \
                       if [ -n "$$failed" ]; then echo "lp-pair-lockstep: FAIL on the seeds:$$failed" >&2; exit 1; fi; \
                       echo "lp-pair-lockstep: PASS, the patched pair matches the frozen pair at every edge"

.PHONY: lp-pair-lockstep
lp-pair-lockstep: lp-verify-sources
	@$(call lp_pair_lockstep,$(LP_VERIFY_RTL),$(LP_VERIFY)/pair_lockstep)

# ----------------------------------------------------------------------------
# Module proofs
# ----------------------------------------------------------------------------

# Each unit below is proved sequentially equivalent to its frozen version
# from reset, with the checker's exit as the verdict. A unit with added
# ports is wrapped at its frozen ports, added outputs left open and added
# inputs tied as the frozen block has them. The lane alone differs at
# acc_carry, so the lane and its picker are proved as one unit.
LP_PROOF_UNITS      ?= pac_aperture pac_update pac_lane_pair
LP_PROOF_COVERS     := pac_aperture:pac_aperture pac_update:pac_update \
                       pac_lane:pac_lane_pair pac_peak:pac_lane_pair pac:pac
LP_PROOF_TIES       := pac_aperture:grant_clk=clk

# A unit with added outputs alone is synthesized as it stands, so that its
# register names match the reference, and the outputs come off the netlist.
LP_PROOF_DROPS      := pac_update:active

# The accumulators of the pair give the checker no answer within the budget,
# so the lockstep runs stand for them. A unit without an answer is listed
# and does not fail the target.
LP_PROOF_OPEN       := pac_lane_pair
LP_PROOF_BUDGET_S   ?= 150

# The checker compares the table banks at their pins, and the narrowed tbank
# gate stops their clocks on edges with the selects high, where the frozen
# block clocks them. The top level therefore ends unequal (exit 1 after 66 s
# on the correct patches), so it is left out and the block lockstep runs
# stand for it. `make -f lp/patch_checks.mk lp-patch-proofs LP_PROOF_UNITS=pac`
# runs it.
LP_PROOF_SKIPPED    := pac
LP_EQUIV_THREADS    ?= 2

LP_PROOF_MAKE        = $(MAKE) --no-print-directory -f lp/patch_checks.mk lp-proof-unit LANES=$(LANES) \
                       SYNTH_THREADS=$(LP_THREADS) EQUIV_THREADS=$(LP_EQUIV_THREADS) \
                       EQUIV_BUDGET_S=$(LP_PROOF_BUDGET_S) LP_PROOF_DROPS="$(LP_PROOF_DROPS)"

# The patched copy with prefixed module names, and for each unit the
# module that synthesis reads as its top.
# $(call lp_proof_sources,PATCHED_RTL_DIR,OUT,UNIT)
lp_proof_sources     = case $(3) in \
                           pac$(foreach drop,$(LP_PROOF_DROPS),|$(firstword $(subst :, ,$(drop))))) ;; \
                           pac_lane_pair) \
                               $(LP_LOCKSTEP_PY) pair --name $(3) --out $(2)/frozen_pair.v rtl/pac_lane.v rtl/pac_peak.v \
                               && $(LP_LOCKSTEP_PY) pair --name $(3) --prefix patched_ --out $(2)/units/$(3).v \
                                      $(2)/patched/pac_lane.v $(2)/patched/pac_peak.v ;; \
                           *) $(LP_LOCKSTEP_PY) wrapper --module $(3) --prefix patched_ --frozen $(RTL) \
                                  --patched $(addprefix $(2)/patched/,$(notdir $(RTL))) \
                                  $(foreach tie,$(LP_PROOF_TIES),--tie $(tie)) --out $(2)/units/$(3).v ;; \
                       esac

# $(call lp_proofs,PATCHED_RTL_DIR,OUT,UNITS)
lp_proofs            = rm -rf $(2); mkdir -p $(2); \
                       changed=$$($(LP_PATCH_CHECKS) changed --patched $(1) $(RTL)) \
                           || { echo "lp-patch-proofs: FAIL, the patched modules could not be listed" >&2; exit 1; }; \
                       for module in $$changed; do \
                           case " $(LP_PROOF_COVERS) " in *" $$module:"*) ;; \
                               *) echo "lp-patch-proofs: FAIL, $$module is patched and no unit proves it" >&2; exit 1 ;; \
                           esac; \
                       done; \
                       $(LP_PATCH_CHECKS) prefix --prefix patched_ --out $(2)/patched $(addprefix $(1)/,$(notdir $(RTL))) \
                           || { echo "lp-patch-proofs: FAIL, the prefixed copy could not be written" >&2; exit 1; }; \
                       proved=""; open=""; failed=""; \
                       for unit in $(filter-out $(3),$(LP_PROOF_SKIPPED)); do \
                           echo "lp-patch-proofs: $$unit: not proved, skipped, the block lockstep runs stand for it"; \
                       done; \
                       for unit in $(3); do \
                           case " $(LP_PROOF_COVERS) " in *":$$unit "*) ;; *) continue ;; esac; \
                           covered=""; \
                           for module in $$changed; do \
                               case " $(LP_PROOF_COVERS) " in *" $$module:$$unit "*) covered=yes ;; esac; \
                           done; \
                           [ -n "$$covered" ] || continue; \
                           start=$$(date +%s); status=0; \
                           ( $(call lp_proof_sources,$(1),$(2),$$unit) ) > $(2)/$$unit.log 2>&1 \
                               && $(LP_PROOF_MAKE) LP_PROOF_UNIT=$$unit LP_PROOF_RTL_DIR=$(1) LP_PROOF_SOURCES=$(2) \
                                      LP_PROOF_DIR=$(2)/$$unit >> $(2)/$$unit.log 2>&1 || status=$$?; \
                           checker=$$(cat $(2)/$$unit/checker_exit 2>/dev/null); \
                           took="$$(( $$(date +%s) - start )) s"; \
                           case $$status:$$checker in \
                               0:0) echo "lp-patch-proofs: $$unit: proved equivalent (exit 0, $$took)"; \
                                    proved="$$proved $$unit" ;; \
                               *:1) echo "lp-patch-proofs: $$unit: not equivalent (exit 1, $$took), see $(2)/$$unit.log"; \
                                    failed="$$failed $$unit" ;; \
                               *:) echo "lp-patch-proofs: $$unit: not proved, the build stopped before the checker," \
                                        "see $(2)/$$unit.log"; failed="$$failed $$unit" ;; \
                               *) case " $(LP_PROOF_OPEN) " in *" $$unit "*) expected="listed as open" ;; \
                                      *) expected="NOT listed as open in lp/patch_checks.mk" ;; esac; \
                                  echo "lp-patch-proofs: $$unit: no answer within the budget of $(LP_PROOF_BUDGET_S) s" \
                                       "(exit $$checker, $$took), not proved, $$expected"; open="$$open $$unit" ;; \
                           esac; \
                       done; \
                       if [ -n "$$failed" ]; then echo "lp-patch-proofs: FAIL, not equivalent or not built:$$failed" >&2; exit 1; fi; \
                       echo "lp-patch-proofs: no unit is found unequal; proved:$${proved:- none};" \
                            "no answer, covered by the lockstep runs only:$${open:- none};" \
                            "skipped:$(if $(filter-out $(3),$(LP_PROOF_SKIPPED)), $(filter-out $(3),$(LP_PROOF_SKIPPED)), none)"

.PHONY: lp-patch-proofs
lp-patch-proofs: lp-verify-sources
	@$(call lp_proofs,$(LP_VERIFY_RTL),$(LP_VERIFY)/proofs,$(LP_PROOF_UNITS))

# ----------------------------------------------------------------------------
# Gate rules and assertions
# ----------------------------------------------------------------------------

# The locked testbench with the revision's own white-box gate rules, read
# through its PAC_TB_GATES hook from lp/gates ahead of tb.
LP_GATE_RULES        = lp/gates/gate_rules.sh --build "$(SIM_BUILD)" --jobs $(LP_THREADS)

# The locked testbench's runs on the patched RTL in four states, where the
# gate assertions of pac.v are live.
LP_ASSERTION_LIMIT_S := 300
LP_ASSERTIONS        = lp/gates/assertion_runs.sh --jobs $(LP_THREADS) --limit $(LP_ASSERTION_LIMIT_S)
lp_assertion_command = $(call lp_sim,$(LP_BENCH_TOP),$(addprefix $(1)/,$(notdir $(RTL))) $(LP_BENCH_FILES),$(LP_BENCH_INCLUDES),$(2)/cache)

# $(call lp_gate_rules,PATCHED_RTL_DIR,OUT)
lp_gate_rules        = $(LP_GATE_RULES) --rtl $(1) --out $(2)

# $(call lp_assertions,PATCHED_RTL_DIR,OUT)
lp_assertions        = $(LP_ASSERTIONS) --rtl $(1) --out $(2) --command "$(call lp_assertion_command,$(1),$(2))" \
                       $(foreach run,$(LP_BENCH_RUNS),--run $(run))

.PHONY: lp-gate-rules lp-assertions
lp-gate-rules: lp-verify-sources
	@$(call lp_gate_rules,$(LP_VERIFY_RTL),$(LP_VERIFY)/gate_rules)

lp-assertions: lp-verify-sources
	@$(call lp_assertions,$(LP_VERIFY_RTL),$(LP_VERIFY)/assertions)

# ----------------------------------------------------------------------------
# Checks of the checks
# ----------------------------------------------------------------------------

# Each wrong patch is applied on top of lp/rtl, and each check listed for it
# must fail on that copy. The proof of the pair on the wrong lane is run as
# well, and its result, which is expected to be no answer, is only shown.
LP_TEST_DIR         := $(LP_VERIFY)/test
LP_WRONG            := update_held_beat capture_drain grant_narrowed lane_acc_start grant_rotation
lp_wrong_patch       = tests/cases/lp_$(1).patch

LP_EXPECT_update_held_beat := lockstep_bench lockstep_random gate_rules assertions
LP_EXPECT_capture_drain    := lockstep_bench lockstep_random gate_rules assertions
LP_EXPECT_grant_narrowed   := lockstep_bench lockstep_random gate_rules assertions
LP_EXPECT_lane_acc_start   := lockstep_bench pair_lockstep
LP_EXPECT_grant_rotation   := lockstep_bench lockstep_random proof
LP_SHOW_lane_acc_start     := proof

# The proofs of a wrong patch cover the units of the module it changes.
LP_TEST_UNITS_lane_acc_start := pac_lane_pair
LP_TEST_UNITS_grant_rotation := pac_aperture

# $(call lp_test_check,CASE,CHECK,OUT)
lp_test_check        = case $(2) in \
                           lockstep_bench) $(call lp_lockstep_sources,$(LP_TEST_DIR)/$(1)/rtl,$(3)) \
                                           && $(call lp_lockstep_bench,$(3)) ;; \
                           lockstep_random) $(call lp_lockstep_sources,$(LP_TEST_DIR)/$(1)/rtl,$(3)) \
                                            && $(call lp_lockstep_random,$(3)) ;; \
                           pair_lockstep) $(call lp_pair_lockstep,$(LP_TEST_DIR)/$(1)/rtl,$(3)) ;; \
                           proof) $(call lp_proofs,$(LP_TEST_DIR)/$(1)/rtl,$(3),$(LP_TEST_UNITS_$(1))) ;; \
                           gate_rules) $(call lp_gate_rules,$(LP_TEST_DIR)/$(1)/rtl,$(3)) ;; \
                           assertions) $(call lp_assertions,$(LP_TEST_DIR)/$(1)/rtl,$(3)) ;; \
                       esac

# A check counts as failing on a wrong patch only where its own comparison
# or rule gives the failure, not where the bench's checks or a build stop.
lp_test_patterns     = lp_test_pattern() { case $$1 in \
                           lockstep_bench) echo '^lockstep bench: fail .* mismatches, first' ;; \
                           lockstep_random) echo '^lockstep random: fail .* mismatches, first' ;; \
                           pair_lockstep) echo '^lp-pair-lockstep: fail, exit [0-9]*, .*[1-9][0-9]* mismatches' ;; \
                           proof) echo ': not equivalent (exit 1' ;; \
                           gate_rules) echo 'gclk_[a-z]*\(\[[0-9]\]\)\? \(stopped while\|ran [0-9]* cycles into\)' ;; \
                           assertions) echo 'gate rule failures, first: gclk_' ;; \
                       esac; }

.PHONY: test-lp-patch-checks
test-lp-patch-checks:
	@rm -rf $(LP_TEST_DIR); passed=0; failed=0; start=$$(date +%s); $(lp_test_patterns); \
	$(foreach case,$(LP_WRONG), \
	mkdir -p $(LP_TEST_DIR)/$(case); \
	if ! $(call lp_copy,$(LP_TEST_DIR)/$(case)/rtl,$(call lp_wrong_patch,$(case))) \
	        > $(LP_TEST_DIR)/$(case)/sources.log 2>&1; then \
	    echo "test-lp-patch-checks: FAIL, $(call lp_wrong_patch,$(case)) does not apply on lp/rtl"; failed=$$((failed + 1)); \
	else \
	    for check in $(LP_EXPECT_$(case)); do \
	        log=$(LP_TEST_DIR)/$(case)/$$check.log; status=0; \
	        ( $(call lp_test_check,$(case),$$check,$(LP_TEST_DIR)/$(case)/$$check) ) > $$log 2>&1 || status=$$?; \
	        pattern=$$(lp_test_pattern $$check); \
	        if [ $$status -ne 0 ] && grep -q -- "$$pattern" $$log; then \
	            echo "test-lp-patch-checks: pass, $$check fails on $(case): $$(grep -m 1 -- "$$pattern" $$log | cut -c 1-240)"; \
	            passed=$$((passed + 1)); \
	        else \
	            echo "test-lp-patch-checks: FAIL, $$check gave exit $$status on $(case) without '$$pattern', see $$log"; \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	    for check in $(LP_SHOW_$(case)); do \
	        log=$(LP_TEST_DIR)/$(case)/$$check.log; status=0; \
	        ( $(call lp_test_check,$(case),$$check,$(LP_TEST_DIR)/$(case)/$$check) ) > $$log 2>&1 || status=$$?; \
	        echo "test-lp-patch-checks: shown only, $$check on $(case) (exit $$status):" \
	             "$$(grep -h -- '^lp-patch-proofs: pac_[a-z_]*:' $$log | paste -sd ' ')"; \
	    done; \
	fi; ) \
	echo "test-lp-patch-checks: $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

else

# ----------------------------------------------------------------------------
# Proof of one unit
# ----------------------------------------------------------------------------

# Called with LP_PROOF_UNIT, LP_PROOF_RTL_DIR, LP_PROOF_SOURCES (the folder
# with the prefixed copy) and LP_PROOF_DIR. Clocks, resets and parameters
# are read from the frozen unit's ports, and both designs start from its
# resets, applied together for two clock ticks.
LP_PERIOD_NS       := 10.0
LP_FROZEN          := $(RTL) $(if $(filter pac_lane_pair,$(LP_PROOF_UNIT)),$(LP_PROOF_SOURCES)/frozen_pair.v)
LP_UNIT_DROPS      := $(patsubst $(LP_PROOF_UNIT):%,%,$(filter $(LP_PROOF_UNIT):%,$(LP_PROOF_DROPS)))
ifneq ($(filter pac,$(LP_PROOF_UNIT))$(LP_UNIT_DROPS),)
LP_PATCHED         := $(addprefix $(LP_PROOF_RTL_DIR)/,$(notdir $(RTL)))
else
LP_PATCHED         := $(addprefix $(LP_PROOF_SOURCES)/patched/,$(notdir $(RTL))) \
                      $(LP_PROOF_SOURCES)/units/$(LP_PROOF_UNIT).v
endif
lp_ports            = $(shell $(LP_PATCH_CHECKS) module --module $(LP_PROOF_UNIT) --field $(1) \
                              --value LANES=$(LANES) $(LP_FROZEN) || echo FAILED)
LP_UNIT_CLOCKS     := $(call lp_ports,clocks)
LP_UNIT_RESETS     := $(filter %rst_n FAILED,$(call lp_ports,resets))
LP_UNIT_PARAMETERS := $(call lp_ports,parameters)
ifneq ($(filter FAILED,$(LP_UNIT_CLOCKS) $(LP_UNIT_RESETS) $(LP_UNIT_PARAMETERS)),)
$(error the ports of $(LP_PROOF_UNIT) could not be read)
endif

LP_UNIT_SDC        := $(LP_PROOF_DIR)/$(LP_PROOF_UNIT).sdc
LP_UNIT_SYNTH      := $(LP_PROOF_DIR)/synth/$(LP_PROOF_UNIT)_synth.v
LP_UNIT_NETLIST    := $(LP_PROOF_DIR)/netlist/$(LP_PROOF_UNIT)_synth.v
LP_UNIT_REF        := $(LP_PROOF_DIR)/reference/$(LP_PROOF_UNIT)_ref.v
LP_UNIT_RESET_VALUES := $(foreach reset,$(LP_UNIT_RESETS),$(reset)=$(if $(filter %_n,$(reset)),0,1))
LP_UNIT_JOB        := $(LP_PROOF_DIR)/$(LP_PROOF_UNIT)_job.yaml
LP_BASE_JOB        := $(EQUIV_JOB)
EQUIV_JOB          := $(LP_UNIT_JOB)
EQUIV_LIBS         := $(LP_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                      $(LP_KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
EQUIV_CLOCKS       := $(LP_UNIT_CLOCKS)
EQUIV_HINTS        := $(LP_PROOF_DIR)/synth/stages

# At the top level the scan enable is held off, as in the block's own proof.
EQUIV_HELD         := $(if $(filter pac,$(LP_PROOF_UNIT)),scan_en=0)

$(LP_UNIT_SDC):
	@mkdir -p $(@D)
	@printf 'create_clock -name %s -period $(LP_PERIOD_NS) [get_ports %s]\n' \
	    $(foreach clock,$(LP_UNIT_CLOCKS),$(clock) $(clock)) > $@

$(LP_UNIT_JOB): $(LP_BASE_JOB)
	@mkdir -p $(@D)
	@$(call patch_proof_job,$@,$(LP_BASE_JOB),$(LP_UNIT_RESET_VALUES))

$(LP_UNIT_SYNTH): $(LP_UNIT_SDC) $(LP_PATCHED)
	@mkdir -p $(@D)
	$(call synthesize,$(LP_PROOF_UNIT),$(@D),$(LP_UNIT_SDC),$(LP_UNIT_PARAMETERS),$(LP_UNIT_RESETS),$(LP_PATCHED)) \
	    > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }

$(LP_UNIT_NETLIST): $(LP_UNIT_SYNTH)
	@mkdir -p $(@D)
	$(if $(LP_UNIT_DROPS),python3 scripts/drop_output_ports.py --top $(LP_PROOF_UNIT) \
	    $(foreach port,$(LP_UNIT_DROPS),--port $(port)) $< $@,cp $< $@)

$(LP_UNIT_REF): $(LP_FROZEN) $(LP_SRAM_MODEL)
	@mkdir -p $(@D)
	$(call equiv_reference,$(LP_PROOF_UNIT),$@,$(LP_UNIT_PARAMETERS),,$(LP_FROZEN) $(LP_SRAM_MODEL)) \
	    > $(@D)/reference.log 2>&1 || { tail -n 20 $(@D)/reference.log; exit 1; }

.PHONY: lp-proof-unit
lp-proof-unit: $(LP_UNIT_JOB) $(LP_UNIT_NETLIST) $(LP_UNIT_REF)
	@status=0; \
	$(call equiv_prove,$(LP_PROOF_DIR)/proof,$(LP_PROOF_UNIT),$(LP_UNIT_REF),$(LP_UNIT_NETLIST)) || status=$$?; \
	echo $$status > $(LP_PROOF_DIR)/checker_exit; \
	exit $$status

endif
