# ============================================================================
# metal_checks.mk : checks of the spares and metal change layouts
# ============================================================================

# Included by the top Makefile after eco/metal.mk, whose layouts, chain table
# and settings it reads.

SPARES_CHECKS_DIR    ?= $(SPARES_DIR)/checks
METAL_CHECKS_DIR     ?= $(METAL_DIR)/checks
METAL_ADDED_FLOP     := u_regs.status_reg[4]

SPARES_CHECK          = python3 scripts/check_spares.py --def $(SPARES_DEF) $(ECO_LEF_ARGS) \
                        --plan $(SPARES_PLAN)
METAL_CHANGES_CHECK   = python3 scripts/check_metal_eco.py --start-def $(METAL_START_DEF) \
                        --def $(METAL_DEF) $(ECO_LEF_ARGS)

# The unused spare flops have scan pins but are in no chain.
METAL_SCAN_SHIFT_SIM  = python3 scripts/scan_shift_sim.py --netlist $(METAL_NETLIST) \
                        --chains $(METAL_CHAINS) --sram-model $(SRAM_MODEL) \
                        --cell-models $(KIT_MODELS) --sim "$(SIM)" \
                        --all-scan-flops --except 'spare_*'

# The ECO's own checks, on each revision: changed instances against the
# base within the next stepping's 4%, the power grid against the start,
# hold-buffer area, and the clock tree at every corner in both modes.
$(foreach corner,$(ECO_CORNERS),$(eval SPARES_SPEF_ARGS += --spef $(firstword $(subst _, ,$(corner)))=$(SPARES_DIR)/parasitics/$(corner).spef))
$(foreach corner,$(ECO_CORNERS),$(eval METAL_SPEF_ARGS += --spef $(firstword $(subst _, ,$(corner)))=$(METAL_DIR)/parasitics/$(corner).spef))
SPARES_SPEFS          = $(foreach corner,$(ECO_CORNERS),$(SPARES_DIR)/parasitics/$(corner).spef)
METAL_SPEFS           = $(foreach corner,$(ECO_CORNERS),$(METAL_DIR)/parasitics/$(corner).spef)
ECO_BASE_CHANGES      = python3 scripts/check_eco_changes.py --base-def $(ECO_BASE_DEF) $(ECO_LEF_ARGS)

# $(call revision_clock_tree,DEF,SPEF_ARGS)
revision_clock_tree   = scripts/check_clock_tree.sh --def $(1) $(2) \
                        --sram-lib $(ECO_SRAM_LIB) $(ECO_LEF_ARGS) --jobs $(CHECK_JOBS) \
                        --mode func=$(ECO_SDC_FUNC) --mode shift=$(ECO_SDC_SHIFT)

SPARES_CHECKS        := check-spares check-spares-changes check-spares-power-grid \
                        check-spares-hold-area check-spares-clock-tree
SPARES_CHECK_TESTS   := test-check-spares
METAL_CHECKS         := check-metal-eco-changes metal-scan-shift-sim check-metal-base-changes \
                        check-metal-power-grid check-metal-hold-area check-metal-clock-tree \
                        equiv-metal-eco
METAL_CHECK_TESTS    := test-check-metal-eco-changes test-metal-scan-shift-sim \
                        test-check-metal-clock-tree test-equiv-metal-eco

.PHONY: spares-checks spares-check-tests metal-checks metal-check-tests \
        $(SPARES_CHECKS) $(SPARES_CHECK_TESTS) $(METAL_CHECKS) $(METAL_CHECK_TESTS)
spares-checks: $(SPARES_CHECKS)
spares-check-tests: $(SPARES_CHECK_TESTS)
metal-checks: $(METAL_CHECKS)
metal-check-tests: $(METAL_CHECK_TESTS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-spares: $(SPARES_DEF) $(SPARES_PLAN) $(ECO_SRAM_LEF)
	$(SPARES_CHECK)

check-metal-eco-changes: $(METAL_DEF) $(METAL_START_DEF) $(ECO_SRAM_LEF)
	$(METAL_CHANGES_CHECK)

metal-scan-shift-sim: $(METAL_NETLIST) $(METAL_CHAINS)
	$(METAL_SCAN_SHIFT_SIM) --out $(METAL_CHECKS_DIR)/scan_shift_sim

check-spares-changes: $(SPARES_DEF) $(ECO_BASE_DEF)
	$(ECO_BASE_CHANGES) --eco-def $(SPARES_DEF)

check-metal-base-changes: $(METAL_DEF) $(ECO_BASE_DEF)
	$(ECO_BASE_CHANGES) --eco-def $(METAL_DEF)

check-spares-power-grid: $(SPARES_DEF) $(SPARES_START_DEF)
	python3 scripts/check_special_nets.py --base-def $(SPARES_START_DEF) --eco-def $(SPARES_DEF)

check-metal-power-grid: $(METAL_DEF) $(METAL_START_DEF)
	python3 scripts/check_special_nets.py --base-def $(METAL_START_DEF) --eco-def $(METAL_DEF)

check-spares-hold-area: $(SPARES_DEF) $(ECO_SRAM_LEF)
	$(ECO_HOLD_AREA_CHECK) --def $(SPARES_DEF)

check-metal-hold-area: $(METAL_DEF) $(ECO_SRAM_LEF)
	$(ECO_HOLD_AREA_CHECK) --def $(METAL_DEF)

check-spares-clock-tree: $(SPARES_DEF) $(SPARES_SPEFS) $(ECO_SRAM_LIB) $(ECO_SRAM_LEF)
	$(call revision_clock_tree,$(SPARES_DEF),$(SPARES_SPEF_ARGS)) --out $(SPARES_CHECKS_DIR)/clock_tree

check-metal-clock-tree: $(METAL_DEF) $(METAL_SPEFS) $(ECO_SRAM_LIB) $(ECO_SRAM_LEF)
	$(call revision_clock_tree,$(METAL_DEF),$(METAL_SPEF_ARGS)) --out $(METAL_CHECKS_DIR)/clock_tree

# ----------------------------------------------------------------------------
# Bad inputs of the checks
# ----------------------------------------------------------------------------

test-check-spares: $(SPARES_DEF) $(SPARES_PLAN) $(ECO_SRAM_LEF)
	python3 tests/check_spares/run.py --def $(SPARES_DEF) --out $(SPARES_CHECKS_DIR)/test_check_spares \
	    -- $(SPARES_CHECK)

test-check-metal-eco-changes: $(METAL_DEF) $(METAL_START_DEF) $(ECO_SRAM_LEF)
	python3 tests/check_metal_eco/run.py --def $(METAL_DEF) \
	    --out $(METAL_CHECKS_DIR)/test_check_metal_eco -- $(METAL_CHANGES_CHECK)

test-metal-scan-shift-sim: $(METAL_NETLIST) $(METAL_CHAINS)
	python3 tests/scan_shift_sim/metal.py --netlist $(METAL_NETLIST) --chains $(METAL_CHAINS) \
	    --flop '$(METAL_ADDED_FLOP)' --out $(METAL_CHECKS_DIR)/test_scan_shift_sim \
	    -- $(METAL_SCAN_SHIFT_SIM)

test-check-metal-clock-tree: $(METAL_DEF) $(METAL_SPEFS) $(ECO_SRAM_LIB) $(ECO_SRAM_LEF)
	python3 tests/check_clock_tree/run.py --def $(METAL_DEF) --out $(METAL_CHECKS_DIR)/test_check_clock_tree \
	    -- $(call revision_clock_tree,$(METAL_DEF),$(METAL_SPEF_ARGS))

# ----------------------------------------------------------------------------
# Worst transitions of every revision
# ----------------------------------------------------------------------------

# Sign-off's electrical check orders pins by slack against each pin's own
# limit, where the SRAMs' 0.04 ns dominates, so the worst transitions of the
# cells are read by the ECO's survey: each mode and corner in a session of
# its own, on sign-off's extraction rules.
# $(call revision_survey,NAME,DIR,DB,MODE,CORNER)
define revision_survey
$(2)/survey/$(4)_$(5).tsv: $(3) $(2)/parasitics/$(5).spef $$(ECO_SDCS) $$(ECO_SRAM_LIB) eco/survey.tcl $$(ECO_COMMON)
	@mkdir -p $$(@D) $(2)/logs
	$$(SPARES_ENV) ECO_DB=$(3) ECO_SPEF=$(2)/parasitics/$(5).spef ECO_SDC=constraints/pac_eco_$(4).sdc \
	    ECO_MODE=$(4) ECO_CORNER=$(5) ECO_OUT=$$@ \
	    $$(call place_and_route,eco/survey.tcl,$(2)/logs/survey_$(4)_$(5).log) > /dev/null \
	    || { tail -n 30 $(2)/logs/survey_$(4)_$(5).log; exit 1; }
endef

$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS), \
    $(eval $(call revision_survey,spares,$(SPARES_DIR),$(SPARES_ODB),$(mode),$(corner))) \
    $(eval $(call revision_survey,metal,$(METAL_DIR),$(METAL_ODB),$(mode),$(corner)))))

SURVEY_TABLES     = $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(1)/survey/$(mode)_$(corner).tsv))
GRADE_SURVEY_DIR := build/pac_125/eco/after
LP_SURVEY_DIR    := build/pac_lp/eco/after
V2_SURVEY_DIR    := build/pac_v2/eco/after

.PHONY: transition-survey
transition-survey: $(call SURVEY_TABLES,$(ECO_DIR)/before) $(call SURVEY_TABLES,$(ECO_DIR)/after) \
                   $(call SURVEY_TABLES,$(SPARES_DIR)) $(call SURVEY_TABLES,$(METAL_DIR))
	python3 scripts/transition_table.py \
	    --revision pac=$(ECO_DIR)/before/survey --revision pac_eco=$(ECO_DIR)/after/survey \
	    --revision pac_eco_spares=$(SPARES_DIR)/survey --revision pac_metal_eco=$(METAL_DIR)/survey \
	    $(if $(wildcard $(GRADE_SURVEY_DIR)/survey),--revision pac_125=$(GRADE_SURVEY_DIR)/survey) \
	    $(if $(wildcard $(LP_SURVEY_DIR)/survey),--revision pac_lp=$(LP_SURVEY_DIR)/survey) \
	    $(if $(wildcard $(V2_SURVEY_DIR)/survey),--revision pac_v2=$(V2_SURVEY_DIR)/survey)
