# ============================================================================
# eco.mk : hold and transition ECO of the next stepping
# ============================================================================

# Included by the top Makefile after flow/flow.mk and flow/route.mk, whose
# place_and_route call, FLOW_DIR, PLATFORM_DIR and GDS_CELLS it uses.

# ----------------------------------------------------------------------------
# Base and settings
# ----------------------------------------------------------------------------

# The base folder holds the routed database with final/, synth/ and sram/
# beside it, as the layout flow writes them.
ECO_BASE        ?= $(BUILD)/8_finish.odb
ECO_DIR         ?= $(BUILD)/eco
ECO_BASE_DIR    := $(patsubst %/,%,$(dir $(ECO_BASE)))
ECO_BASE_DEF    ?= $(ECO_BASE_DIR)/final/$(TOP)_final.def
ECO_SRAM_LIB    ?= $(ECO_BASE_DIR)/synth/$(SRAM)_TT_1p8V_25C.lib
ECO_SRAM_LEF    ?= $(ECO_BASE_DIR)/sram/$(SRAM).lef

# Hold slack in ns to aim for beyond the uncertainty, which the survey counts
# as a miss too. A trial with 0.09 put hold buffers on 17 endpoints.
ECO_HOLD_MARGIN ?= 0.0

# The router's result depends on its thread count, so the count is fixed.
ECO_THREADS     := 6

ECO_SDC_FUNC    := constraints/pac_eco_func.sdc
ECO_SDC_SHIFT   := constraints/pac_eco_shift.sdc
ECO_SDCS        := $(ECO_SDC_FUNC) $(ECO_SDC_SHIFT) $(SDC_FUNC) $(SDC_SHIFT)
ECO_MODES       := func shift
ECO_CORNERS     := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ECO_COMMON      := eco/common.tcl $(FLOW_COMMON)

ECO_ODB         := $(ECO_DIR)/6_finish.odb
ECO_FINAL_DIR   := $(ECO_DIR)/final
ECO_DEF         := $(ECO_FINAL_DIR)/$(TOP)_eco.def
ECO_NETLIST     := $(ECO_FINAL_DIR)/$(TOP)_eco.v
ECO_NETLIST_PG  := $(ECO_FINAL_DIR)/$(TOP)_eco_pg.v
ECO_GDS         := $(ECO_FINAL_DIR)/$(TOP)_eco.gds
ECO_REPORTS     := $(ECO_DIR)/reports
ECO_LOGS        := $(ECO_DIR)/logs
ECO_FIXES       := $(ECO_REPORTS)/repair_changes.tsv
ECO_FIXES_1     := $(ECO_REPORTS)/repair_changes_1.tsv
ECO_FIXES_2     := $(ECO_REPORTS)/repair_changes_2.tsv
ECO_ROUND1_DIR  := $(ECO_DIR)/round1
ECO_CHANGES     := $(ECO_REPORTS)/changes.rpt
ECO_SUMMARY     := $(ECO_REPORTS)/summary.rpt

ECO_LEFS        := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
                   $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                   $(ECO_SRAM_LEF)
ECO_LEF_ARGS    := $(foreach lef,$(ECO_LEFS),--lef $(lef))

# Environment of every ECO session
ECO_ENV          = RESULTS_DIR=$(ECO_DIR) SRAM_LIB=$(ECO_SRAM_LIB) SRAM_LEF=$(ECO_SRAM_LEF) \
                   SDC_FILE=$(ECO_SDC_FUNC) THREADS=$(ECO_THREADS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

$(ECO_DIR)/%: PNR_THREADS = $(ECO_THREADS)

# $(call eco_run,SCRIPT,NAME,VARIABLES)
define eco_run
	@mkdir -p $(ECO_LOGS) $(@D)
	@echo "eco: $(2)"
	@start=$$(date +%s); \
	$(ECO_ENV) $(3) $(call place_and_route,eco/$(1).tcl,$(ECO_LOGS)/$(2).log) > /dev/null \
	    || { tail -n 30 $(ECO_LOGS)/$(2).log; exit 1; }; \
	grep -E '^(eco|survey): ' $(ECO_LOGS)/$(2).log || true; \
	echo "eco: $(2) took $$(( $$(date +%s) - start )) s"
endef

# ----------------------------------------------------------------------------
# Parasitics and survey, before and after
# ----------------------------------------------------------------------------

# Each corner is extracted from the routed database, and each mode and
# corner is timed in a session of its own. The first round's result is
# surveyed as well, for the second round.
ECO_DB_before   := $(ECO_BASE)
ECO_DB_round1   := $(ECO_DIR)/3_finish.odb
ECO_DB_after    := $(ECO_ODB)
ECO_SIDES       := before round1 after

define eco_side
$(ECO_DIR)/$(1)/parasitics/%.spef: $(2) eco/extract.tcl $(ECO_COMMON)
	$$(call eco_run,extract,$(1)_extract_$$*,ECO_DB=$(2) ECO_CORNER=$$* ECO_SPEF=$$@)

$(ECO_DIR)/$(1)/survey.tsv: $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(ECO_DIR)/$(1)/survey/$(mode)_$(corner).tsv))
	cat $$^ > $$@
endef

# $(call eco_survey,SIDE,DB,MODE,CORNER)
define eco_survey
$(ECO_DIR)/$(1)/survey/$(3)_$(4).tsv: $(2) $(ECO_DIR)/$(1)/parasitics/$(4).spef $(ECO_SDCS) \
        $(ECO_SRAM_LIB) eco/survey.tcl $(ECO_COMMON)
	$$(call eco_run,survey,$(1)_survey_$(3)_$(4),ECO_DB=$(2) ECO_SPEF=$(ECO_DIR)/$(1)/parasitics/$(4).spef \
	    ECO_SDC=constraints/pac_eco_$(3).sdc ECO_MODE=$(3) ECO_CORNER=$(4) ECO_OUT=$$@)
endef

$(foreach side,$(ECO_SIDES),$(eval $(call eco_side,$(side),$(ECO_DB_$(side)))))
$(foreach side,$(ECO_SIDES),$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS), \
    $(eval $(call eco_survey,$(side),$(ECO_DB_$(side)),$(mode),$(corner))))))

.PRECIOUS: $(foreach side,$(ECO_SIDES),$(ECO_DIR)/$(side)/parasitics/%.spef)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Two rounds of repair, route and finish. The router also lays again some
# nets that the repair did not touch, and in the first trial one of them came
# out at 1.001 ns in sign-off. The second round repairs every pin that the
# survey of the first round's layout finds over 95% of the limit.

# $(call eco_round,ROUND,START,SURVEY_SIDE,REPAIR,ROUTE,FINISH,FIXES,DEF,NETLIST,NETLIST_PG)
define eco_round
$(4): $(2) $$(ECO_DIR)/$(3)/survey.tsv \
        $$(ECO_DIR)/$(3)/parasitics/ss_100C_1v60.spef $$(ECO_DIR)/$(3)/parasitics/ff_n40C_1v95.spef \
        $$(ECO_SDCS) $$(ECO_SRAM_LIB) eco/1_repair.tcl $$(ECO_COMMON)
	@mkdir -p $$(ECO_REPORTS)
	$$(call eco_run,1_repair,$(1)_repair,ECO_BASE=$(2) ECO_STAGE_DB=$$@ ECO_CHANGES=$(7) \
	    ECO_MISSES=$$(ECO_DIR)/$(3)/survey.tsv \
	    ECO_SPEF_SLOW=$$(ECO_DIR)/$(3)/parasitics/ss_100C_1v60.spef \
	    ECO_SPEF_FAST=$$(ECO_DIR)/$(3)/parasitics/ff_n40C_1v95.spef \
	    ECO_SDC_FUNC=$$(ECO_SDC_FUNC) ECO_SDC_SHIFT=$$(ECO_SDC_SHIFT))

$(7): $(4) ;

$(5): $(4) eco/2_route.tcl $$(ECO_COMMON)
	$$(call eco_run,2_route,$(1)_route,ECO_STAGE_IN=$$< ECO_STAGE_DB=$$@ ECO_REPORTS=$$(ECO_REPORTS))

$(6): $(5) eco/3_finish.tcl $$(ECO_COMMON)
	@mkdir -p $$(dir $(8))
	$$(call eco_run,3_finish,$(1)_finish,ECO_STAGE_IN=$$< ECO_STAGE_DB=$$@ ECO_DEF=$(8) \
	    ECO_NETLIST=$(9) ECO_NETLIST_PG=$(10))

$(8) $(9) $(10): $(6) ;
endef

ECO_R1_DEF      := $(ECO_ROUND1_DIR)/$(TOP)_eco.def
ECO_R1_NETLIST  := $(ECO_ROUND1_DIR)/$(TOP)_eco.v
ECO_R1_PG       := $(ECO_ROUND1_DIR)/$(TOP)_eco_pg.v

$(eval $(call eco_round,round1,$(ECO_BASE),before,$(ECO_DIR)/1_repair.odb,$(ECO_DIR)/2_route.odb,$(ECO_DIR)/3_finish.odb,$(ECO_FIXES_1),$(ECO_R1_DEF),$(ECO_R1_NETLIST),$(ECO_R1_PG)))
$(eval $(call eco_round,round2,$(ECO_DIR)/3_finish.odb,round1,$(ECO_DIR)/4_repair.odb,$(ECO_DIR)/5_route.odb,$(ECO_ODB),$(ECO_FIXES_2),$(ECO_DEF),$(ECO_NETLIST),$(ECO_NETLIST_PG)))

# The fixes of both rounds, for the summary.
$(ECO_FIXES): $(ECO_FIXES_1) $(ECO_FIXES_2)
	cat $^ > $@

# The GDS merge of the base, with the ECO's DEF and SRAM view.
$(ECO_GDS): $(ECO_DEF) $(ECO_SRAM_LEF) $(FLOW_DIR)/9_gds.py
	klayout -zz -r $(FLOW_DIR)/9_gds.py \
	    -rd def_file=$(ECO_DEF) -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lef_files="$(abspath $(ECO_LEFS))" -rd cell_gds_files="$(abspath $(GDS_CELLS))" \
	    > $(ECO_LOGS)/9_gds.log 2>&1 \
	    || { tail -n 20 $(ECO_LOGS)/9_gds.log; exit 1; }
	@! grep -m 1 'creating dummy macro' $(ECO_LOGS)/9_gds.log \
	    || { echo "make: the GDS merge lacks a macro's LEF" >&2; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_LOGS)/9_gds.log

# ----------------------------------------------------------------------------
# Changes and summary
# ----------------------------------------------------------------------------

ECO_CHANGES_CHECK = python3 scripts/check_eco_changes.py --base-def $(ECO_BASE_DEF) $(ECO_LEF_ARGS)

$(ECO_CHANGES): $(ECO_DEF) $(ECO_BASE_DEF) scripts/check_eco_changes.py
	$(ECO_CHANGES_CHECK) --eco-def $(ECO_DEF) --report $@

# The misses of the base and of the ECO by class, the fixes by class and the
# figures before and after. Any miss left fails the ECO.
$(ECO_SUMMARY): $(ECO_DIR)/before/survey.tsv $(ECO_DIR)/after/survey.tsv $(ECO_FIXES) $(ECO_CHANGES) \
        scripts/eco_summary.py
	python3 scripts/eco_summary.py --base-survey $(ECO_DIR)/before/survey \
	    --eco-survey $(ECO_DIR)/after/survey --fixes $(ECO_FIXES) --changes $(ECO_CHANGES) --out $@ \
	    || { mv $@ $@.failed; exit 1; }

.PHONY: eco eco-survey
eco: $(ECO_SUMMARY) $(ECO_GDS) $(ECO_NETLIST) $(ECO_NETLIST_PG)

eco-survey: $(ECO_DIR)/before/survey.tsv

# ----------------------------------------------------------------------------
# Checks of the ECO layout
# ----------------------------------------------------------------------------

ECO_SPEFS       := $(foreach corner,$(ECO_CORNERS),$(ECO_DIR)/after/parasitics/$(corner).spef)
ECO_SPEF_ARGS   := $(foreach corner,$(ECO_CORNERS),--spef $(firstword $(subst _, ,$(corner)))=$(ECO_DIR)/after/parasitics/$(corner).spef)

ECO_CLOCK_TREE_CHECK = scripts/check_clock_tree.sh --def $(ECO_DEF) $(ECO_SPEF_ARGS) \
                       --sram-lib $(ECO_SRAM_LIB) $(ECO_LEF_ARGS) --jobs $(CHECK_JOBS) \
                       --mode func=$(ECO_SDC_FUNC) --mode shift=$(ECO_SDC_SHIFT)
ECO_HOLD_AREA_CHECK  = python3 scripts/check_hold_area.py $(ECO_LEF_ARGS)
ECO_GRID_CHECK       = python3 scripts/check_special_nets.py --base-def $(ECO_BASE_DEF)

# The routed netlist of the ECO against the RTL. The Makefile names the RTL
# reference only after this file, so a second make builds it.
EQUIV_ECO_NETLIST := $(ECO_NETLIST)
EQUIV_ECO_DIR     := $(ECO_DIR)/equiv

.PHONY: eco-equiv-reference
eco-equiv-reference:
	@$(MAKE) --no-print-directory $(EQUIV_REF)

equiv-eco: EQUIV_HINTS = $(ECO_BASE_DIR)/synth/stages
equiv-eco: $(ECO_NETLIST) eco-equiv-reference

ECO_CHECKS      := check-eco-clock-tree check-eco-hold-area check-eco-changes check-eco-power-grid equiv-eco
ECO_CHECK_TESTS := test-check-eco-clock-tree test-check-eco-hold-area test-check-eco-changes \
                   test-check-eco-power-grid test-equiv-eco

.PHONY: eco-checks eco-check-tests $(ECO_CHECKS) $(ECO_CHECK_TESTS)
eco-checks: $(ECO_CHECKS)
eco-check-tests: $(ECO_CHECK_TESTS)

# Every clock pin of the tree at each mode and corner, against the 1.0 ns
# limit of the constraints and the plan's tree limit at ss.
check-eco-clock-tree: $(ECO_DEF) $(ECO_SPEFS) $(ECO_SRAM_LIB) $(ECO_SRAM_LEF)
	$(ECO_CLOCK_TREE_CHECK) --out $(ECO_DIR)/check_clock_tree

check-eco-hold-area: $(ECO_DEF) $(ECO_SRAM_LEF)
	$(ECO_HOLD_AREA_CHECK) --def $(ECO_DEF)

check-eco-changes: $(ECO_DEF) $(ECO_BASE_DEF)
	$(ECO_CHANGES_CHECK) --eco-def $(ECO_DEF)

# The power grid, which [frozen] does not judge, must be the base's.
check-eco-power-grid: $(ECO_DEF) $(ECO_BASE_DEF)
	$(ECO_GRID_CHECK) --eco-def $(ECO_DEF)

# ----------------------------------------------------------------------------
# Bad inputs of the checks
# ----------------------------------------------------------------------------

# Each check must reject a damaged copy of its input.
test-check-eco-clock-tree: $(ECO_DEF) $(ECO_SPEFS) $(ECO_SRAM_LIB) $(ECO_SRAM_LEF)
	python3 tests/check_clock_tree/run.py --def $(ECO_DEF) --out $(ECO_DIR)/test_check_clock_tree \
	    -- $(ECO_CLOCK_TREE_CHECK)

test-check-eco-hold-area: $(ECO_SRAM_LEF)
	tests/check_hold_area/run.sh $(ECO_HOLD_AREA_CHECK)

test-check-eco-changes: $(ECO_DEF) $(ECO_BASE_DEF)
	python3 tests/check_eco_changes/run.py --def $(ECO_DEF) --out $(ECO_DIR)/test_check_eco_changes \
	    -- $(ECO_CHANGES_CHECK) --eco-def $(ECO_DEF)

test-check-eco-power-grid: $(ECO_DEF) $(ECO_BASE_DEF)
	python3 tests/check_special_nets/run.py --def $(ECO_DEF) --out $(ECO_DIR)/test_check_power_grid \
	    -- $(ECO_GRID_CHECK) --eco-def $(ECO_DEF)

# A copy of the ECO netlist with one gate near an output changed must be
# found unequal (exit 1), not merely left without an answer.
EQUIV_ECO_DAMAGED := $(EQUIV_ECO_DIR)/netlists/$(TOP)_eco_damaged.v

test-equiv-eco: EQUIV_HINTS = $(ECO_BASE_DIR)/synth/stages
test-equiv-eco: $(ECO_NETLIST) eco-equiv-reference
	@mkdir -p $(EQUIV_ECO_DIR)/netlists
	@$(call equiv_ports_off,$(ECO_NETLIST),$(EQUIV_ECO_DIR)/netlists/$(TOP)_eco.v)
	python3 tests/equiv_eco/damage_port_gate.py $(EQUIV_ECO_DIR)/netlists/$(TOP)_eco.v \
	    $(EQUIV_ECO_DAMAGED)
	@status=0; \
	$(call equiv_prove,$(EQUIV_ECO_DIR)/damaged,$(TOP),$(EQUIV_REF),$(EQUIV_ECO_DAMAGED)) \
	    || status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "test-equiv-eco: PASS, the damaged ECO netlist is found unequal"; \
	else \
	    echo "test-equiv-eco: FAIL, the damaged ECO netlist gave exit $$status where 1 is due" >&2; exit 1; \
	fi
