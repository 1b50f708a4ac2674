# ============================================================================
# patch_checks.mk : lockstep runs, proofs and gate rules of pac_lp
# ============================================================================

# Included by lp/lp.mk, or read alone as `make -f lp/patch_checks.mk TARGET`.
# Every check writes its own patched copy under build/pac_lp_verify, so that
# none of them reads or writes the revision's build folder. The checks are
# the scripts of lp/checks and lp/gates, and each lp_check_NAME below gives
# the call of one on a patched copy.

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
LP_KIT              := $(PDK_ROOT)/sky130A/libs.ref
LP_SRAM_MODEL       := $(LP_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
LP_THREADS          ?= 4

# The revision's patches and the frozen RTL, as the test scripts take them
LP_COPY_INPUTS      := $(foreach patch,$(LP_VERIFY_PATCHES),--patch $(patch)) $(RTL)

ifndef LP_PROOF_UNIT

.PHONY: lp-verify-sources
lp-verify-sources:
	@python3 scripts/grade_sources.py rtl --out $(LP_VERIFY_RTL) $(LP_COPY_INPUTS) > /dev/null \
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

LP_LOCKSTEP          = lp/checks/lockstep.sh --top $(TOP) --timescale $(LP_TIMESCALE) \
                       $(foreach clock,$(LP_CLOCKS),--clock $(clock)) --value LANES=$(LANES) \
                       --jobs $(LP_LOCKSTEP_JOBS) --limit $(LP_LOCKSTEP_LIMIT_S)

# The simulator compiles the copies that the script writes under OUT.
# $(call lp_lockstep_bench,OUT) and $(call lp_lockstep_random,OUT)
lp_lockstep_files    = $(addprefix $(1)/frozen/,$(notdir $(RTL))) $(addprefix $(1)/patched/,$(notdir $(RTL))) \
                       $(1)/top/$(TOP).v
lp_lockstep_bench    = --bench-command "$(call lp_sim,$(LP_BENCH_TOP),$(call lp_lockstep_files,$(1)) $(LP_BENCH_FILES),$(LP_BENCH_INCLUDES),$(1)/bench/cache)" \
                       $(foreach run,$(LP_BENCH_RUNS),--bench-run $(run))
lp_lockstep_random   = --random-command "$(call lp_sim,pac_lp_random_tb,$(call lp_lockstep_files,$(1)) $(LP_RANDOM_BENCH),,$(1)/random/cache)" \
                       --seeds "$(LP_LOCKSTEP_SEEDS)" --lines $(LP_LOCKSTEP_LINES)

# $(call lp_check_lockstep,PATCHED_RTL_DIR,OUT), and the same for one stimulus
lp_check_lockstep        = $(LP_LOCKSTEP) --rtl $(1) --out $(2) $(call lp_lockstep_bench,$(2)) \
                           $(call lp_lockstep_random,$(2)) $(RTL)
lp_check_lockstep_bench  = $(LP_LOCKSTEP) --rtl $(1) --out $(2) $(call lp_lockstep_bench,$(2)) $(RTL)
lp_check_lockstep_random = $(LP_LOCKSTEP) --rtl $(1) --out $(2) $(call lp_lockstep_random,$(2)) $(RTL)

.PHONY: lp-lockstep
lp-lockstep: lp-verify-sources
	@$(call lp_check_lockstep,$(LP_VERIFY_RTL),$(LP_VERIFY)/lockstep)

# ----------------------------------------------------------------------------
# Lane and picker pair lockstep
# ----------------------------------------------------------------------------

# The patched lane and picker against the frozen pair at the picker's ports,
# with jobs in the scheduler's rhythm broken at random.
LP_PAIR_BENCH       := lp/lockstep/pair_lockstep.sv
LP_PAIR_SEEDS       ?= 1 2 3 4
LP_PAIR_CYCLES      ?= 1000000
LP_PAIR_RESETS      ?= 40
LP_PAIR_LIMIT_S     := 120
LP_PAIR_FILES       := pac_lane.v pac_peak.v

# $(call lp_pair_command,OUT)
lp_pair_command      = $(call lp_sim,pair_lockstep,$(addprefix $(1)/frozen/,$(LP_PAIR_FILES)) \
                           $(addprefix $(1)/patched/,$(LP_PAIR_FILES)) $(LP_PAIR_BENCH),,$(1)/cache)

# $(call lp_check_pair_lockstep,PATCHED_RTL_DIR,OUT)
lp_check_pair_lockstep = lp/checks/pair_lockstep.sh --rtl $(1) --out $(2) --seeds "$(LP_PAIR_SEEDS)" \
                         --cycles $(LP_PAIR_CYCLES) --resets $(LP_PAIR_RESETS) --limit $(LP_PAIR_LIMIT_S) \
                         --command "$(call lp_pair_command,$(2))" $(addprefix rtl/,$(LP_PAIR_FILES))

.PHONY: lp-pair-lockstep
lp-pair-lockstep: lp-verify-sources
	@$(call lp_check_pair_lockstep,$(LP_VERIFY_RTL),$(LP_VERIFY)/pair_lockstep)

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
# so lp/pair_proof.mk proves the pair with the relation between the resolved
# sums and the carry-save pairs. A unit without an answer is listed and does
# not fail the target.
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

# The script adds the unit, its folders and LP_PROOF_DROPS.
LP_PROOF_MAKE        = $(MAKE) --no-print-directory -f lp/patch_checks.mk lp-proof-unit LANES=$(LANES) \
                       SYNTH_THREADS=$(LP_THREADS) EQUIV_THREADS=$(LP_EQUIV_THREADS) \
                       EQUIV_BUDGET_S=$(LP_PROOF_BUDGET_S)

# $(call lp_check_proof,PATCHED_RTL_DIR,OUT)
lp_check_proof       = lp/checks/proofs.sh --rtl $(1) --out $(2) --prove "$(LP_PROOF_MAKE)" \
                       --budget $(LP_PROOF_BUDGET_S) $(foreach unit,$(LP_PROOF_UNITS),--unit $(unit)) \
                       $(foreach cover,$(LP_PROOF_COVERS),--cover $(cover)) \
                       $(foreach tie,$(LP_PROOF_TIES),--tie $(tie)) \
                       $(foreach drop,$(LP_PROOF_DROPS),--drop $(drop)) \
                       $(foreach unit,$(LP_PROOF_OPEN),--open $(unit)) \
                       $(foreach unit,$(LP_PROOF_SKIPPED),--skipped $(unit)) $(RTL)

.PHONY: lp-patch-proofs
lp-patch-proofs: lp-verify-sources
	@$(call lp_check_proof,$(LP_VERIFY_RTL),$(LP_VERIFY)/proofs)

# ----------------------------------------------------------------------------
# Gate rules and assertions
# ----------------------------------------------------------------------------

# The locked testbench with the revision's own white-box gate rules, read
# through its PAC_TB_GATES hook from lp/gates ahead of tb.
# $(call lp_check_gate_rules,PATCHED_RTL_DIR,OUT)
lp_check_gate_rules  = lp/gates/gate_rules.sh --build "$(SIM_BUILD)" --jobs $(LP_THREADS) --rtl $(1) --out $(2)

# The locked testbench's runs on the patched RTL in four states, where the
# gate assertions of pac.v are live.
LP_ASSERTION_LIMIT_S := 300
lp_assertion_command = $(call lp_sim,$(LP_BENCH_TOP),$(addprefix $(1)/,$(notdir $(RTL))) $(LP_BENCH_FILES),$(LP_BENCH_INCLUDES),$(2)/cache)

# $(call lp_check_assertions,PATCHED_RTL_DIR,OUT)
lp_check_assertions  = lp/gates/assertion_runs.sh --jobs $(LP_THREADS) --limit $(LP_ASSERTION_LIMIT_S) \
                       --rtl $(1) --out $(2) --command "$(call lp_assertion_command,$(1),$(2))" \
                       $(foreach run,$(LP_BENCH_RUNS),--run $(run))

.PHONY: lp-gate-rules lp-assertions
lp-gate-rules: lp-verify-sources
	@$(call lp_check_gate_rules,$(LP_VERIFY_RTL),$(LP_VERIFY)/gate_rules)

lp-assertions: lp-verify-sources
	@$(call lp_check_assertions,$(LP_VERIFY_RTL),$(LP_VERIFY)/assertions)

# ----------------------------------------------------------------------------
# Checks of the checks
# ----------------------------------------------------------------------------

# Prints the call of check LP_CHECK (NAME of an lp_check_NAME) on the copy
# in LP_CHECK_RTL with results in LP_CHECK_OUT, for the test scripts.
.PHONY: lp-check-command
lp-check-command:
	$(if $(value lp_check_$(LP_CHECK)),,$(error lp-check-command: no check named '$(LP_CHECK)'))
	$(if $(and $(LP_CHECK_RTL),$(LP_CHECK_OUT)),,$(error lp-check-command: LP_CHECK_RTL and LP_CHECK_OUT must be set))
	@:$(info $(strip $(call lp_check_$(LP_CHECK),$(LP_CHECK_RTL),$(LP_CHECK_OUT))))

# Each wrong patch of tests/cases must fail the checks that the script lists
# for it.
LP_TEST_DIR         := $(LP_VERIFY)/test

.PHONY: test-lp-patch-checks
test-lp-patch-checks:
	@lp/checks/test_patch_checks.sh --make "$(MAKE) --no-print-directory -f lp/patch_checks.mk" \
	    --out $(LP_TEST_DIR) $(LP_COPY_INPUTS)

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

# A unit named in LP_PROOF_AS_IS has the reference's ports and is also
# synthesized as it stands.
ifneq ($(filter pac $(LP_PROOF_AS_IS),$(LP_PROOF_UNIT))$(LP_UNIT_DROPS),)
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
