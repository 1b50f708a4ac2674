# ============================================================================
# regport_reset.mk : core reset bench of the register port
# ============================================================================

# Included by the top Makefile. The bench asserts rst_n at each reg_clk edge
# of a read and a write handshake, in two copies of the block on either side
# of the edge, and mixes their register port flops bit by bit.

REGPORT_RESET_DIR     ?= build/regport_reset
REGPORT_RESET_BENCH   := tests/regport_reset/pac_regport_reset_tb.sv
REGPORT_RESET_TOP     := pac_regport_reset_tb
REGPORT_RESET_LIMIT_S := 60
REGPORT_RESET_SEED    ?= 1
REGPORT_RESET_PATCH   := tests/cases/regport_reset_clear.patch
REGPORT_RESET_BAD_DIR := $(REGPORT_RESET_DIR)/clear
REGPORT_RESET_BAD_RTL := $(addprefix $(REGPORT_RESET_BAD_DIR)/rtl/,$(notdir $(RTL)))
REGPORT_RESET_CHECKS  := ack_in_reset|read_value|write_lost|no_ack

# The clock gates are kit cells and the banks the kit's SRAM model, both read
# from the PDK at run time. KIT_REF and SRAM_KIT_MODEL are set after this
# file is included, so the list is expanded late.
REGPORT_RESET_MODELS   = -DFUNCTIONAL -DUNIT_DELAY= \
                         -v $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v \
                         -v $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                         -v $(SRAM_KIT_MODEL)

# $(call regport_reset_run,RTL_FILES,LOG)
regport_reset_run      = timeout $(REGPORT_RESET_LIMIT_S) $(SIM) $(REGPORT_RESET_MODELS) $(1) $(REGPORT_RESET_BENCH) \
                         --top $(REGPORT_RESET_TOP) --seed $(REGPORT_RESET_SEED) > $(2) 2>&1

.PHONY: regport-reset-bench test-regport-reset-bench

regport-reset-bench:
	@mkdir -p $(REGPORT_RESET_DIR)
	@status=0; \
	$(call regport_reset_run,$(RTL),$(REGPORT_RESET_DIR)/bench.log) || status=$$?; \
	grep '^regport-reset:' $(REGPORT_RESET_DIR)/bench.log | tail -n 3; \
	if [ $$status -ne 0 ] || ! grep -q '^regport-reset: PASS$$' $(REGPORT_RESET_DIR)/bench.log; then \
	    echo "regport-reset: FAIL (simulator exit $$status), see $(REGPORT_RESET_DIR)/bench.log" >&2; exit 1; \
	fi

# The wrong copy must fail on a named check, not on a build fault, a bench
# fault, the time limit or the watchdog.
test-regport-reset-bench:
	@rm -rf $(REGPORT_RESET_BAD_DIR); mkdir -p $(REGPORT_RESET_BAD_DIR)
	@python3 scripts/grade_sources.py rtl --out $(REGPORT_RESET_BAD_DIR)/rtl \
	    --patch $(REGPORT_RESET_PATCH) $(RTL) > $(REGPORT_RESET_BAD_DIR)/sources.log 2>&1 \
	    || { echo "test-regport-reset-bench: FAIL, $(REGPORT_RESET_PATCH) does not apply," \
	              "see $(REGPORT_RESET_BAD_DIR)/sources.log" >&2; exit 1; }
	@status=0; log=$(REGPORT_RESET_BAD_DIR)/bench.log; \
	$(call regport_reset_run,$(REGPORT_RESET_BAD_RTL),$$log) || status=$$?; \
	grep -m 1 -E '^regport-reset: ($(REGPORT_RESET_CHECKS)):' $$log; \
	grep -E '^regport-reset: [0-9]+ trials failed' $$log; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] \
	        && grep -q -E '^regport-reset: ($(REGPORT_RESET_CHECKS)):' $$log \
	        && ! grep -q -E '^regport-reset: (PASS|bench:|watchdog:)' $$log; then \
	    echo "test-regport-reset-bench: PASS, the port with $(notdir $(REGPORT_RESET_PATCH)) fails the bench's checks"; \
	else \
	    echo "test-regport-reset-bench: FAIL, $(notdir $(REGPORT_RESET_PATCH)) gave exit $$status and no failed check," \
	         "see $$log" >&2; exit 1; \
	fi
