# ============================================================================
# grade.mk : the 125 MHz grade of the block, pac_125
# ============================================================================

# Included by the top Makefile. The grade is built by the base's rules in a
# make of its own, whose variables name the grade's folder, constraints,
# copy of the RTL with the grade's patches, and copy of the flow with the
# grade's settings. `make grade-TARGET` runs TARGET for the grade, so that
# `make grade-layout` routes it and `make grade-check-floorplan` checks it.
# The base's files are read, never written.

GRADE            := pac_125
GRADE_BUILD      := build/$(GRADE)
GRADE_SDC_FUNC   := constraints/pac_125_func.sdc
GRADE_SDC_SHIFT  := constraints/pac_125_shift.sdc
GRADE_CONFIG     := signoff/$(GRADE).toml
GRADE_SETTINGS   := grade/settings.tcl
GRADE_PATCHES    := $(sort $(wildcard grade/rtl/*.patch))
GRADE_RTL_DIR    := $(GRADE_BUILD)/rtl
GRADE_FLOW_DIR   := $(GRADE_BUILD)/flow
GRADE_BASE_RTL   := $(RTL)
GRADE_RTL        := $(addprefix $(GRADE_RTL_DIR)/,$(notdir $(GRADE_BASE_RTL)))

# Layout hooks of the grade, sourced by the base's stage scripts. A stage
# is redone when its hook changes.
GRADE_POST_CTS   := grade/post_cts.tcl
GRADE_HOOKS      := POST_CTS_TCL=$(GRADE_POST_CTS)

$(GRADE_BUILD)/6_cts.odb: $(GRADE_POST_CTS)

GRADE_VARIABLES   = BUILD=$(GRADE_BUILD) \
                    SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) \
                    FLOW_DIR=$(GRADE_FLOW_DIR) RTL="$(GRADE_RTL)" \
                    SIGNOFF_CONFIG=$(GRADE_CONFIG) \
                    POWER_SOURCES=signoff/$(GRADE).sources.toml \
                    README_PICTURE=runs/$(GRADE)_layout.png $(GRADE_HOOKS)

.PHONY: grade-sources grade
grade-sources:
	@python3 scripts/grade_sources.py rtl --out $(GRADE_RTL_DIR) \
	    $(foreach patch,$(GRADE_PATCHES),--patch $(patch)) $(GRADE_BASE_RTL)
	@python3 scripts/grade_sources.py flow --out $(GRADE_FLOW_DIR) \
	    --base flow --settings $(GRADE_SETTINGS)

grade: grade-layout

grade-%: grade-sources FORCE
	$(MAKE) --no-print-directory $(GRADE_VARIABLES) $*

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

# The grade's outline follows its own cells, so its feed points are written
# from its own routed layout, at the ends of its met5 straps.
GRADE_FINAL_DEF  := $(GRADE_BUILD)/final/pac_final.def
GRADE_SOURCES    := signoff/$(GRADE).sources.toml
GRADE_SOURCES_WRITER = python3 scripts/power_sources.py --def $(GRADE_FINAL_DEF) \
                       --source "the routed DEF of make grade-layout" \
                       --name $(notdir $(GRADE_SOURCES)) --target grade-

.PHONY: grade-power-sources grade-check-power-sources
grade-power-sources: grade-layout
	$(GRADE_SOURCES_WRITER) --out $(GRADE_SOURCES)

grade-check-power-sources: grade-layout
	@mkdir -p $(GRADE_BUILD)/power_sources
	$(GRADE_SOURCES_WRITER) --out $(GRADE_BUILD)/power_sources/layout.toml
	@diff -q $(GRADE_SOURCES) $(GRADE_BUILD)/power_sources/layout.toml > /dev/null \
	    || { echo "check-power-sources: $(GRADE_SOURCES) does not match the grade's routed layout (make grade-power-sources)" >&2; exit 1; }
	@echo "check-power-sources: $(GRADE_SOURCES) matches the grade's routed layout"

# ----------------------------------------------------------------------------
# Parasitics at each corner
# ----------------------------------------------------------------------------

# The clock tree check reads each corner with its own extraction, as for the
# next stepping's ECO, from the grade's routed database.
GRADE_CORNERS    := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
GRADE_DB         := $(GRADE_BUILD)/8_finish.odb
GRADE_SPEFS      := $(foreach corner,$(GRADE_CORNERS),$(GRADE_BUILD)/parasitics/$(corner).spef)
GRADE_SPEF_ARGS  := $(foreach corner,$(GRADE_CORNERS),--spef $(firstword $(subst _, ,$(corner)))=$(GRADE_BUILD)/parasitics/$(corner).spef)
GRADE_SRAM_LIB   := $(GRADE_BUILD)/synth/$(SRAM)_TT_1p8V_25C.lib
GRADE_SRAM_LEF   := $(GRADE_BUILD)/sram/$(SRAM).lef
GRADE_LEF_ARGS   := $(foreach lef,$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                      $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(GRADE_SRAM_LEF),--lef $(lef))

$(GRADE_BUILD)/parasitics/%.spef: $(GRADE_DB) eco/extract.tcl eco/common.tcl
	@mkdir -p $(@D) $(GRADE_BUILD)/logs
	RESULTS_DIR=$(GRADE_BUILD) SRAM_LIB=$(GRADE_SRAM_LIB) SRAM_LEF=$(GRADE_SRAM_LEF) \
	SDC_FILE=$(GRADE_SDC_FUNC) THREADS=4 ECO_DB=$(GRADE_DB) ECO_CORNER=$* ECO_SPEF=$@ \
	    $(call place_and_route,eco/extract.tcl,$(GRADE_BUILD)/logs/extract_$*.log) > /dev/null \
	    || { tail -n 20 $(GRADE_BUILD)/logs/extract_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks of the grade
# ----------------------------------------------------------------------------

GRADE_CLOCK_TREE_CHECK = scripts/check_clock_tree.sh --def $(GRADE_FINAL_DEF) $(GRADE_SPEF_ARGS) \
                         --sram-lib $(GRADE_SRAM_LIB) $(GRADE_LEF_ARGS) --jobs $(CHECK_JOBS) \
                         --mode func=$(GRADE_SDC_FUNC) --mode shift=$(GRADE_SDC_SHIFT)

.PHONY: grade-check-clock-tree test-grade-check-clock-tree grade-gate-rules grade-layout-checks
grade-check-clock-tree: grade-layout
	$(MAKE) --no-print-directory $(GRADE_SPEFS)
	$(GRADE_CLOCK_TREE_CHECK) --out $(GRADE_BUILD)/check_clock_tree

test-grade-check-clock-tree: grade-layout
	$(MAKE) --no-print-directory $(GRADE_SPEFS)
	python3 tests/check_clock_tree/run.py --def $(GRADE_FINAL_DEF) --out $(GRADE_BUILD)/test_check_clock_tree \
	    -- $(GRADE_CLOCK_TREE_CHECK)

# The clock gate and busy rules, read from inside the grade's RTL.
grade-gate-rules: grade-sources
	$(GATE_RULES) --rtl $(GRADE_RTL_DIR) --out $(GRADE_BUILD)/gate_rules

grade-layout-checks: grade-check-clock-tree grade-check-hold-area grade-scan-shift-sim \
                     grade-check-idle-power grade-check-power-sources

# Every check runs, and the target fails if any of them failed.
GRADE_CHECKS     := grade-check-floorplan grade-layout-checks grade-fourstate grade-equiv grade-gate-rules

.PHONY: grade-checks grade-signoff grade-views
grade-checks:
	@failed=""; \
	for check in $(GRADE_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make grade-checks: failed:$$failed" >&2; exit 1; fi; \
	echo "make grade-checks: every check of the grade passes"

grade-signoff: grade-layout
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The grade's hand-off views, written and read back as the base's are.
grade-views: grade-sources
	$(MAKE) --no-print-directory $(GRADE_VARIABLES) views-base
