# ============================================================================
# patch_checks.mk : proofs and lockstep runs of the grade's RTL patches
# ============================================================================

# Included by grade/grade.mk. The proof of one module runs in a make of its
# own, which reads this file alone with PATCH_MODULE set.

ifndef EQUIV_JOB
SHELL            := /bin/bash
.SHELLFLAGS      := -o pipefail -c
.DELETE_ON_ERROR:
LANES            ?= 5
RTL              := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
include tools/tools.mk
include tools/equiv.mk
endif
include tools/grade_patch.mk

PATCH_CHECKS        := python3 grade/patch_checks.py
PATCH_THREADS       ?= 4
PATCH_KIT           := $(PDK_ROOT)/sky130A/libs.ref
PATCH_SRAM_MODEL    := $(PATCH_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

ifndef PATCH_MODULE

# ----------------------------------------------------------------------------
# Module proofs
# ----------------------------------------------------------------------------

# Every module whose text a patch changes is synthesized from the patched
# copy and proved equivalent, at its own ports, to a reference written from
# the frozen RTL. Only the checker's exit 0 counts as proved.
PATCH_CHECKS_BUILD  ?= $(GRADE_BUILD)/patch_checks

# The checker keeps more cores busy than its thread count: about five with
# two threads. With one it found no answer on the wrong split in 545 s.
PATCH_EQUIV_THREADS ?= 2
PATCH_PROOF_MAKE     = $(MAKE) --no-print-directory -f grade/patch_checks.mk patch-proof-module \
                       LANES=$(LANES) SYNTH_THREADS=$(PATCH_THREADS) EQUIV_THREADS=$(PATCH_EQUIV_THREADS)

# $(call patch_proofs,PATCHED_RTL_DIR,OUT)
patch_proofs = modules=$$($(PATCH_CHECKS) changed --patched $(1) $(GRADE_BASE_RTL)) \
                   || { echo "grade-patch-proofs: FAIL, the patched modules could not be listed" >&2; exit 1; }; \
               if [ -z "$$modules" ]; then \
                   echo "grade-patch-proofs: PASS, no module is patched, so there is nothing to prove"; exit 0; \
               fi; \
               failed=""; \
               for module in $$modules; do \
                   rm -rf $(2)/$$module; mkdir -p $(2)/$$module; status=0; \
                   $(PATCH_PROOF_MAKE) PATCH_MODULE=$$module PATCH_RTL_DIR=$(1) PATCH_PROOF_DIR=$(2)/$$module \
                       || status=$$?; \
                   checker=$$(cat $(2)/$$module/checker_exit 2>/dev/null); \
                   case $$status:$$checker in \
                       0:0) echo "grade-patch-proofs: $$module: proved equivalent (exit 0)" ;; \
                       *:1) echo "grade-patch-proofs: $$module: not equivalent (exit 1)"; failed="$$failed $$module" ;; \
                       *:) echo "grade-patch-proofs: $$module: not proved, the build stopped before the checker"; \
                           failed="$$failed $$module" ;; \
                       *) echo "grade-patch-proofs: $$module: not proved (exit $$checker)"; failed="$$failed $$module" ;; \
                   esac; \
               done; \
               if [ -n "$$failed" ]; then \
                   echo "grade-patch-proofs: FAIL, not proved:$$failed" >&2; exit 1; \
               fi; \
               echo "grade-patch-proofs: PASS, every patched module is proved:" $$modules

.PHONY: grade-patch-proofs
grade-patch-proofs: grade-sources
	@$(call patch_proofs,$(GRADE_RTL_DIR),$(PATCH_CHECKS_BUILD)/proofs)

# ----------------------------------------------------------------------------
# Lockstep runs
# ----------------------------------------------------------------------------

# A wrapper named after the top runs a copy of the frozen block and a copy of
# the patched block, each with its module names prefixed, and compares every
# output at both edges of every clock. The testbench drives it in every run
# that design.json lists, first plainly, then with the counters below loaded
# near their wrap in both copies after the core reset is first released.
# Loaded counters break the bench's own expected values, so in those runs
# only the comparison decides, while the bench must still reach its end.
#
# The counters are those read through a register: LINES and REJECTS. The
# other counters of the RTL sequence a line, a clear or a frame, and run
# through their whole range in every line of the bench.
#
# A patch that renames a counter gives, in a file beside it with the ending
# .counters, one line for each such counter: its path in the frozen block,
# then the statements that load the patched block, with VALUE for the value
# loaded into the frozen counter, for example
#
#   u_regs.reject_count  {u_regs.reject_high, u_regs.reject_low} = VALUE; u_regs.reject_full = 1'b0;
LOCKSTEP_COUNTERS   := u_regs.processed_count:16 u_regs.discarded_count:16 u_regs.reject_count:32
LOCKSTEP_BELOW      ?= 3
LOCKSTEP_RELEASE    := rst_core_n

# Each run keeps about two cores busy.
LOCKSTEP_JOBS       ?= 2

# The bench's files, runs and limits come from design.json, read only where a
# lockstep target runs. Each run holds two blocks and is compiled on its
# own, so it may take three times the bench's own limit.
lockstep_bench      := python3 -c 'import json, sys; value = json.load(open("design.json"))["bench"][sys.argv[1]]; \
                           print(value if isinstance(value, str) else " ".join(value))'
LOCKSTEP_TOP_FILE   := $(filter %/$(TOP).v,$(GRADE_BASE_RTL))
LOCKSTEP_CLOCKS      = $(shell python3 -c 'import json; print(*(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')
LOCKSTEP_BENCH       = $(shell $(lockstep_bench) files)
LOCKSTEP_BENCH_TOP   = $(shell $(lockstep_bench) top)
LOCKSTEP_INCLUDES    = $(shell $(lockstep_bench) inc)
LOCKSTEP_RUNS        = $(shell $(lockstep_bench) plusargs)
LOCKSTEP_TIMESCALE   = $(shell $(lockstep_bench) timescale)
LOCKSTEP_LIMIT_S     = $(shell python3 -c 'import json; print(3 * json.load(open("design.json"))["bench"]["seconds"])')

lockstep_wrapper     = $(PATCH_CHECKS) wrapper --top $(TOP) --top-file $(LOCKSTEP_TOP_FILE) \
                       --timescale $(LOCKSTEP_TIMESCALE) --frozen-prefix frozen_ --patched-prefix patched_ \
                       $(foreach clock,$(LOCKSTEP_CLOCKS),--clock $(clock))
lockstep_files       = $(addprefix $(1)/frozen/,$(notdir $(GRADE_BASE_RTL))) \
                       $(addprefix $(1)/patched/,$(notdir $(GRADE_BASE_RTL))) \
                       $(1)/$(2)/$(TOP).v $(LOCKSTEP_BENCH)
lockstep_runs        = grade/lockstep_runs.sh --out $(1)/$(2) --jobs $(LOCKSTEP_JOBS) --limit $(LOCKSTEP_LIMIT_S) \
                       $(foreach run,$(LOCKSTEP_RUNS),--run $(run))

# $(call lockstep,PATCHED_RTL_DIR,PATCHES,OUT)
lockstep = test -n "$(LOCKSTEP_TOP_FILE)" -a -n "$(LOCKSTEP_RUNS)" -a -n "$(LOCKSTEP_CLOCKS)" \
               || { echo "grade-lockstep: FAIL, the top file, clocks or runs are not in design.json" >&2; exit 1; }; \
           rm -rf $(3); \
           $(PATCH_CHECKS) prefix --prefix frozen_ --out $(3)/frozen $(GRADE_BASE_RTL) \
               && $(PATCH_CHECKS) prefix --prefix patched_ --out $(3)/patched \
                      $(addprefix $(1)/,$(notdir $(GRADE_BASE_RTL))) \
               && $(lockstep_wrapper) --out $(3)/plain/$(TOP).v \
               $(foreach below,$(LOCKSTEP_BELOW),\
               && $(lockstep_wrapper) --below $(below) --release $(LOCKSTEP_RELEASE) \
                      $(foreach counter,$(LOCKSTEP_COUNTERS),--counter $(counter)) \
                      $(foreach map,$(wildcard $(patsubst %.patch,%.counters,$(2))),--map $(map)) \
                      --out $(3)/preload_$(below)/$(TOP).v) \
               || { echo "grade-lockstep: FAIL, the lockstep sources could not be written" >&2; exit 1; }; \
           failed=""; \
           $(call lockstep_runs,$(3),plain) --mode plain \
               --command "$(call lockstep_sim,$(LOCKSTEP_BENCH_TOP),$(call lockstep_files,$(3),plain),$(LOCKSTEP_INCLUDES))" \
               || failed="$$failed plain"; \
           $(foreach below,$(LOCKSTEP_BELOW),\
           $(call lockstep_runs,$(3),preload_$(below)) --mode preload --plain $(3)/plain \
               --command "$(call lockstep_sim_loose,$(LOCKSTEP_BENCH_TOP),$(call lockstep_files,$(3),preload_$(below)),$(LOCKSTEP_INCLUDES))" \
               || failed="$$failed preload_$(below)"; ) \
           if [ -n "$$failed" ]; then echo "grade-lockstep: FAIL in the runs:$$failed" >&2; exit 1; fi; \
           echo "grade-lockstep: PASS, the patched block matches the frozen one at every output and edge," \
                "plainly and with the counters $(LOCKSTEP_BELOW) below their wrap"

.PHONY: grade-lockstep
grade-lockstep: grade-sources
	@$(if $(GRADE_PATCHES),echo "grade-lockstep: patches $(GRADE_PATCHES)",echo "grade-lockstep: no patch, so the patched copy is the frozen RTL")
	@$(call lockstep,$(GRADE_RTL_DIR),$(GRADE_PATCHES),$(PATCH_CHECKS_BUILD)/lockstep)

# ----------------------------------------------------------------------------
# Checks of the checks
# ----------------------------------------------------------------------------

# Scratch copies of the grade's RTL: none without a patch, split with a
# correct split of the reject counter, wrong with the split whose registered
# carry lags one cycle after the low half wraps, and lost with the split
# whose carry is lost unless the next increment follows at once. The proof
# must pass on the correct split and fail on both others, with exit 1 where
# the checker finds the difference (exit 2 is accepted on the lost carry,
# where it may give no answer). The lockstep runs must pass on the correct
# split and fail on the lost carry, but only when the counters are loaded.
# The bench reads REJECTS once in a run, hundreds of cycles after its last
# increment, so the one-cycle lag is left to the proof, and the lockstep
# result on it is only shown, once every run has come to its end.
PATCH_TEST_DIR      := $(PATCH_CHECKS_BUILD)/test
patch_test_file      = tests/cases/grade_$(1)_reject_counter.patch

# $(call patch_test_expect,CASE,CHECK,COMMAND,failing|passing,PATTERN)
patch_test_expect    = log=$(PATCH_TEST_DIR)/$(1)/$(2).log; status=0; \
                       ( $(3) ) > $$log 2>&1 || status=$$?; \
                       if [ "$(4)" = passing ] && [ $$status -eq 0 ] && grep -q -- "$(5)" $$log; then \
                           echo "test-grade-patch-checks: pass, $(2) passes on $(1)"; passed=$$((passed + 1)); \
                       elif [ "$(4)" = failing ] && [ $$status -ne 0 ] && grep -q -- "$(5)" $$log; then \
                           echo "test-grade-patch-checks: pass, $(2) fails on $(1): $$(grep -m 1 -- "$(5)" $$log)"; \
                           passed=$$((passed + 1)); \
                       else \
                           echo "test-grade-patch-checks: FAIL, $(2) on $(1) gave exit $$status without '$(5)', see $$log"; \
                           failed=$$((failed + 1)); \
                       fi

.PHONY: test-grade-patch-checks
test-grade-patch-checks:
	@rm -rf $(PATCH_TEST_DIR); passed=0; failed=0; \
	for case in none split wrong lost; do \
	    patch=""; [ $$case = none ] || patch="--patch tests/cases/grade_$${case}_reject_counter.patch"; \
	    mkdir -p $(PATCH_TEST_DIR)/$$case; \
	    python3 scripts/grade_sources.py rtl --out $(PATCH_TEST_DIR)/$$case/rtl $$patch $(GRADE_BASE_RTL) \
	        > $(PATCH_TEST_DIR)/$$case/sources.log 2>&1 \
	        || { echo "test-grade-patch-checks: FAIL, the $$case copy was not written" >&2; exit 1; }; \
	done; \
	$(call patch_test_expect,none,proof,$(call patch_proofs,$(PATCH_TEST_DIR)/none/rtl,$(PATCH_TEST_DIR)/none/proofs),passing,no module is patched); \
	$(call patch_test_expect,none,lockstep,$(call lockstep,$(PATCH_TEST_DIR)/none/rtl,,$(PATCH_TEST_DIR)/none/lockstep),passing,^grade-lockstep: PASS); \
	$(call patch_test_expect,split,proof,$(call patch_proofs,$(PATCH_TEST_DIR)/split/rtl,$(PATCH_TEST_DIR)/split/proofs),passing,pac_regs: proved equivalent (exit 0)); \
	$(call patch_test_expect,split,lockstep,$(call lockstep,$(PATCH_TEST_DIR)/split/rtl,$(call patch_test_file,split),$(PATCH_TEST_DIR)/split/lockstep),passing,^grade-lockstep: PASS); \
	$(call patch_test_expect,wrong,proof,$(call patch_proofs,$(PATCH_TEST_DIR)/wrong/rtl,$(PATCH_TEST_DIR)/wrong/proofs),failing,pac_regs: not equivalent (exit 1)); \
	$(call patch_test_expect,lost,proof,$(call patch_proofs,$(PATCH_TEST_DIR)/lost/rtl,$(PATCH_TEST_DIR)/lost/proofs),failing,pac_regs: not \(equivalent (exit 1)\|proved (exit 2)\)); \
	$(call patch_test_expect,lost,lockstep,$(call lockstep,$(PATCH_TEST_DIR)/lost/rtl,$(call patch_test_file,lost),$(PATCH_TEST_DIR)/lost/lockstep),failing,lockstep: mismatch on reg_rdata); \
	if grep -q '^lockstep plain: $(words $(LOCKSTEP_RUNS)) passed, 0 failed$$' $(PATCH_TEST_DIR)/lost/lockstep.log; then \
	    echo "test-grade-patch-checks: pass, the plain lockstep runs pass on lost, which only the loaded counters show"; \
	    passed=$$((passed + 1)); \
	else \
	    echo "test-grade-patch-checks: FAIL, the plain lockstep runs on lost did not all pass"; failed=$$((failed + 1)); \
	fi; \
	log=$(PATCH_TEST_DIR)/wrong/lockstep.log; status=0; \
	( $(call lockstep,$(PATCH_TEST_DIR)/wrong/rtl,$(call patch_test_file,wrong),$(PATCH_TEST_DIR)/wrong/lockstep) ) \
	    > $$log 2>&1 || status=$$?; \
	ended=$$(grep -c '^lockstep [a-z_0-9]*: \(pass\|fail\) +' $$log); \
	broken=$$(grep '^lockstep [a-z_0-9]*: fail +' $$log | grep -vc 'mismatches, first:'); \
	if [ $$ended -eq $(words $(LOCKSTEP_RUNS) $(foreach below,$(LOCKSTEP_BELOW),$(LOCKSTEP_RUNS))) ] && [ $$broken -eq 0 ]; then \
	    echo "test-grade-patch-checks: shown only, lockstep on wrong (exit $$status):" \
	         "$$(grep -h '^lockstep [a-z_0-9]*: [0-9]* passed' $$log | paste -sd ' ')"; \
	else \
	    echo "test-grade-patch-checks: FAIL, the lockstep runs on wrong did not all come to their end, see $$log"; \
	    failed=$$((failed + 1)); \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

else

# ----------------------------------------------------------------------------
# Proof of one module
# ----------------------------------------------------------------------------

# Called with PATCH_MODULE, PATCH_RTL_DIR (the patched copy) and
# PATCH_PROOF_DIR. Clocks, resets and parameters are read from the module's
# frozen ports, and the checker holds no input. Both designs start from the
# module's resets, applied together for two clock ticks.
PATCH_PERIOD_NS    := 8.0
PATCH_RTL          := $(addprefix $(PATCH_RTL_DIR)/,$(notdir $(RTL)))
patch_ports         = $(shell $(PATCH_CHECKS) module --module $(PATCH_MODULE) --field $(1) \
                              --value LANES=$(LANES) $(RTL) || echo FAILED)
PATCH_CLOCKS       := $(call patch_ports,clocks)
PATCH_RESETS       := $(call patch_ports,resets)
PATCH_PARAMETERS   := $(call patch_ports,parameters)
ifneq ($(filter FAILED,$(PATCH_CLOCKS) $(PATCH_RESETS) $(PATCH_PARAMETERS)),)
$(error the ports of $(PATCH_MODULE) could not be read)
endif

PATCH_SDC          := $(PATCH_PROOF_DIR)/$(PATCH_MODULE).sdc
PATCH_NETLIST      := $(PATCH_PROOF_DIR)/synth/$(PATCH_MODULE)_synth.v
PATCH_REF          := $(PATCH_PROOF_DIR)/reference/$(PATCH_MODULE)_ref.v

PATCH_RESET_VALUES := $(foreach reset,$(PATCH_RESETS),$(reset)=$(if $(filter %_n,$(reset)),0,1))
PATCH_JOB          := $(PATCH_PROOF_DIR)/$(PATCH_MODULE)_job.yaml
PATCH_BASE_JOB     := $(EQUIV_JOB)
EQUIV_JOB          := $(PATCH_JOB)
EQUIV_LIBS         := $(PATCH_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                      $(PATCH_KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
EQUIV_CLOCKS       := $(PATCH_CLOCKS)
EQUIV_HELD         :=
EQUIV_HINTS        := $(PATCH_PROOF_DIR)/synth/stages

$(PATCH_SDC):
	@mkdir -p $(@D)
	@printf 'create_clock -name %s -period $(PATCH_PERIOD_NS) [get_ports %s]\n' \
	    $(foreach clock,$(PATCH_CLOCKS),$(clock) $(clock)) > $@

$(PATCH_JOB): $(PATCH_BASE_JOB)
	@mkdir -p $(@D)
	@$(call patch_proof_job,$@,$(PATCH_BASE_JOB),$(PATCH_RESET_VALUES))

$(PATCH_NETLIST): $(PATCH_SDC) $(PATCH_RTL)
	@mkdir -p $(@D)
	$(call synthesize,$(PATCH_MODULE),$(@D),$(PATCH_SDC),$(PATCH_PARAMETERS),$(PATCH_RESETS),$(PATCH_RTL)) \
	    > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }

$(PATCH_REF): $(RTL) $(PATCH_SRAM_MODEL)
	@mkdir -p $(@D)
	$(call equiv_reference,$(PATCH_MODULE),$@,$(PATCH_PARAMETERS),,$(RTL) $(PATCH_SRAM_MODEL)) \
	    > $(@D)/reference.log 2>&1 || { tail -n 20 $(@D)/reference.log; exit 1; }

.PHONY: patch-proof-module
patch-proof-module: $(PATCH_JOB) $(PATCH_NETLIST) $(PATCH_REF)
	@status=0; \
	$(call equiv_prove,$(PATCH_PROOF_DIR)/proof,$(PATCH_MODULE),$(PATCH_REF),$(PATCH_NETLIST)) || status=$$?; \
	echo $$status > $(PATCH_PROOF_DIR)/checker_exit; \
	exit $$status

endif
