# ============================================================================
# sched_bench.mk : lane phase bench of the scheduler
# ============================================================================

# Included by mutants/proofs.mk. Mutant 22 changes no port of the block, so
# it is killed at the scheduler's own ports instead. The sign-off mutant
# score does not count this bench.

SCHED_BENCH_DIR     ?= build/sched_bench
SCHED_BENCH         := tests/sched_bench/pac_sched_tb.sv
SCHED_BENCH_TOP     := pac_sched_tb
SCHED_BENCH_LIMIT_S := 60
SCHED_BENCH_MUTANT  := 22
SCHED_RTL           := $(filter %/pac_sched.v,$(RTL))
SCHED_MUTANT_DIR    := $(SCHED_BENCH_DIR)/mutant_$(SCHED_BENCH_MUTANT)

# $(call sched_bench_run,SCHEDULER_FILE,LOG)
sched_bench_run      = timeout $(SCHED_BENCH_LIMIT_S) $(SIM) $(1) $(SCHED_BENCH) --top $(SCHED_BENCH_TOP) > $(2) 2>&1

.PHONY: sched-bench test-sched-bench

sched-bench:
	@test -n "$(SCHED_RTL)" || { echo "sched-bench: FAIL, design.json lists no pac_sched.v" >&2; exit 1; }
	@mkdir -p $(SCHED_BENCH_DIR)
	@status=0; \
	$(call sched_bench_run,$(SCHED_RTL),$(SCHED_BENCH_DIR)/frozen.log) || status=$$?; \
	grep '^sched-bench:' $(SCHED_BENCH_DIR)/frozen.log | tail -n 2; \
	if [ $$status -ne 0 ] || ! grep -q '^sched-bench: PASS$$' $(SCHED_BENCH_DIR)/frozen.log; then \
	    echo "sched-bench: FAIL (simulator exit $$status), see $(SCHED_BENCH_DIR)/frozen.log" >&2; exit 1; \
	fi

# The mutated copy must fail on lane_phase itself, not on a build fault or
# the watchdog.
test-sched-bench:
	@test -n "$(SCHED_RTL)" || { echo "test-sched-bench: FAIL, design.json lists no pac_sched.v" >&2; exit 1; }
	@rm -rf $(SCHED_MUTANT_DIR); mkdir -p $(SCHED_MUTANT_DIR)
	@python3 scripts/grade_sources.py rtl --out $(SCHED_MUTANT_DIR)/rtl \
	    --patch $(call mutant_patch,$(SCHED_BENCH_MUTANT)) $(RTL) > $(SCHED_MUTANT_DIR)/sources.log 2>&1 \
	    || { echo "test-sched-bench: FAIL, the patch of mutant $(SCHED_BENCH_MUTANT) does not apply," \
	              "see $(SCHED_MUTANT_DIR)/sources.log" >&2; exit 1; }
	@status=0; \
	$(call sched_bench_run,$(SCHED_MUTANT_DIR)/rtl/$(notdir $(SCHED_RTL)),$(SCHED_MUTANT_DIR)/bench.log) || status=$$?; \
	grep -m 1 '^sched-bench: lane_phase' $(SCHED_MUTANT_DIR)/bench.log; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '^sched-bench: lane_phase' $(SCHED_MUTANT_DIR)/bench.log \
	        && ! grep -q '^sched-bench: PASS' $(SCHED_MUTANT_DIR)/bench.log \
	        && ! grep -q 'watchdog' $(SCHED_MUTANT_DIR)/bench.log; then \
	    echo "test-sched-bench: PASS, the scheduler with mutant $(SCHED_BENCH_MUTANT) fails on lane_phase"; \
	else \
	    echo "test-sched-bench: FAIL, mutant $(SCHED_BENCH_MUTANT) gave exit $$status and no lane_phase fault," \
	         "see $(SCHED_MUTANT_DIR)/bench.log" >&2; exit 1; \
	fi
