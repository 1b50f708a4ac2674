# ============================================================================
# grade.mk : the 125 MHz grade of the block, pac_125
# ============================================================================

# Included by the top Makefile. The grade is built by the base's rules in a
# make of its own, whose variables name the grade's folder, constraints,
# copy of the RTL with the grade's patches, and copies of the flow and ECO
# scripts with the grade's settings. `make grade-TARGET` runs TARGET for the grade, so that
# `make grade-layout` routes it and `make grade-check-floorplan` checks it.
# The base's files are read, never written.

GRADE            := pac_125
GRADE_BUILD      := build/$(GRADE)
GRADE_SDC_FUNC   := constraints/pac_125_func.sdc
GRADE_SDC_SHIFT  := constraints/pac_125_shift.sdc
GRADE_CONFIG     := signoff/$(GRADE).toml
GRADE_SETTINGS   := grade/settings.tcl
GRADE_PERIOD_NS  := 8.0
GRADE_ECO_SETTINGS := grade/eco_settings.tcl
GRADE_PATCHES    := $(sort $(wildcard grade/rtl/*.patch))
GRADE_RTL_DIR    := $(GRADE_BUILD)/rtl
GRADE_FLOW_DIR   := $(GRADE_BUILD)/flow
GRADE_SCRIPTS    := $(GRADE_BUILD)/scripts
GRADE_BASE_RTL   := $(RTL)
GRADE_RTL        := $(addprefix $(GRADE_RTL_DIR)/,$(notdir $(GRADE_BASE_RTL)))

# Layout hooks of the grade, sourced by the base's stage scripts. A stage
# is redone when its hook changes.
GRADE_POST_FLOORPLAN := grade/post_floorplan.tcl
GRADE_PIN_TABLE  := grade/base_pins.tsv
GRADE_PRE_PLACE  := grade/pre_global_place.tcl
GRADE_POST_CTS   := grade/post_cts.tcl
GRADE_HOOKS      := POST_FLOORPLAN_TCL=$(GRADE_POST_FLOORPLAN) \
                    PRE_GLOBAL_PLACE_TCL=$(GRADE_PRE_PLACE) POST_CTS_TCL=$(GRADE_POST_CTS)

$(GRADE_BUILD)/1_floorplan.odb: $(GRADE_POST_FLOORPLAN) $(GRADE_PIN_TABLE)
$(GRADE_BUILD)/4_global_place.odb: $(GRADE_PRE_PLACE)
$(GRADE_BUILD)/6_cts.odb: $(GRADE_POST_CTS)

GRADE_VARIABLES   = BUILD=$(GRADE_BUILD) \
                    SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) \
                    FLOW_DIR=$(GRADE_FLOW_DIR) RTL="$(GRADE_RTL)" \
                    SIGNOFF_CONFIG=$(GRADE_CONFIG) \
                    ECO_MAKEFILE=$(GRADE_SCRIPTS)/eco.mk \
                    POWER_SOURCES=signoff/$(GRADE).sources.toml \
                    README_PICTURE=runs/$(GRADE)_layout.png $(GRADE_HOOKS)

.PHONY: grade-sources grade
grade-sources:
	@python3 scripts/grade_sources.py rtl --out $(GRADE_RTL_DIR) \
	    $(foreach patch,$(GRADE_PATCHES),--patch $(patch)) $(GRADE_BASE_RTL)
	@python3 scripts/grade_sources.py flow --out $(GRADE_FLOW_DIR) \
	    --base flow --settings $(GRADE_SETTINGS)
	@python3 scripts/grade_sources.py eco --out $(GRADE_SCRIPTS) --base eco --makefile eco/eco.mk \
	    --flow-common $(GRADE_FLOW_DIR)/common.tcl --settings $(GRADE_ECO_SETTINGS) \
	    --substitute constraints/pac_eco_ constraints/pac_125_

grade: grade-layout

grade-%: grade-sources FORCE
	$(MAKE) --no-print-directory $(GRADE_VARIABLES) $*

# ----------------------------------------------------------------------------
# Closing round and final files
# ----------------------------------------------------------------------------

# The grade's routed database takes the next stepping's two ECO rounds, run
# from their copies with the grade's constraints and settings, which mend the
# transitions that routing and antenna diodes leave over 0.85 ns. Their
# result is the grade's layout.
GRADE_ECO_DIR    := $(GRADE_BUILD)/eco
GRADE_DEF        := $(GRADE_ECO_DIR)/final/pac_eco.def
GRADE_NETLIST    := $(GRADE_ECO_DIR)/final/pac_eco.v
GRADE_GDS        := $(GRADE_ECO_DIR)/final/pac_eco.gds
GRADE_TYPICAL    := $(GRADE_ECO_DIR)/after/parasitics/tt_025C_1v80.spef
GRADE_ON_ECO      = FINAL_DEF=$(GRADE_DEF) FINAL_NETLIST=$(GRADE_NETLIST) FINAL_SPEF=$(GRADE_TYPICAL) \
                    ROUTED_DEF=$(GRADE_DEF)

.PHONY: grade-final
grade-final: grade-eco

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

# The grade's outline follows its own cells, so its feed points are written
# from its own routed layout, at the ends of its met5 straps.
GRADE_SOURCES    := signoff/$(GRADE).sources.toml
GRADE_SOURCES_WRITER = python3 scripts/power_sources.py --def $(GRADE_DEF) \
                       --source "the routed DEF of make grade-final" \
                       --name $(notdir $(GRADE_SOURCES)) --target grade-

.PHONY: grade-power-sources grade-check-power-sources
grade-power-sources: grade-final
	$(GRADE_SOURCES_WRITER) --out $(GRADE_SOURCES)

grade-check-power-sources: grade-final
	@mkdir -p $(GRADE_BUILD)/power_sources
	$(GRADE_SOURCES_WRITER) --out $(GRADE_BUILD)/power_sources/layout.toml
	@diff -q $(GRADE_SOURCES) $(GRADE_BUILD)/power_sources/layout.toml > /dev/null \
	    || { echo "check-power-sources: $(GRADE_SOURCES) does not match the grade's routed layout (make grade-power-sources)" >&2; exit 1; }
	@echo "check-power-sources: $(GRADE_SOURCES) matches the grade's routed layout"

# ----------------------------------------------------------------------------
# Paths by class
# ----------------------------------------------------------------------------

# Setup endpoints under 2.0 ns of slack on the grade's final database, with
# the closing rounds' extraction at the slow corner, by unit.
GRADE_PATHS      := $(GRADE_BUILD)/paths_final.rpt

.PHONY: grade-path-classes
grade-path-classes: grade-final
	RESULTS_DIR=$(GRADE_ECO_DIR) SRAM_LIB=$(GRADE_BUILD)/synth/$(SRAM)_TT_1p8V_25C.lib \
	PATHS_STAGE=6_finish PATHS_SDC=$(GRADE_SDC_FUNC) \
	PATHS_SPEF=$(GRADE_ECO_DIR)/after/parasitics/ss_100C_1v60.spef PATHS_OUT=$(GRADE_PATHS) THREADS=4 \
	    $(call place_and_route,grade/path_classes.tcl,$(GRADE_BUILD)/paths_final.log) > /dev/null \
	    || { tail -n 20 $(GRADE_BUILD)/paths_final.log; exit 1; }
	python3 grade/path_classes.py $(GRADE_PATHS)

# ----------------------------------------------------------------------------
# The base's pins
# ----------------------------------------------------------------------------

# The grade places its signal pins from a table of the base's, so that its
# pin edges and pin order are the base's. The table is written from the
# base's routed DEF, and the check fails where the two differ.
GRADE_PINS_WRITER = python3 scripts/pin_table.py --def $(FINAL_DEF) \
                    --source "the routed DEF of make layout"

.PHONY: grade-pin-table grade-check-pin-table
grade-pin-table: $(FINAL_DEF)
	$(GRADE_PINS_WRITER) write --out $(GRADE_PIN_TABLE)

grade-check-pin-table: $(FINAL_DEF)
	@mkdir -p $(GRADE_BUILD)/pin_table
	$(GRADE_PINS_WRITER) compare --table $(GRADE_PIN_TABLE) --out $(GRADE_BUILD)/pin_table/base_pins.tsv

# ----------------------------------------------------------------------------
# Checks of the grade
# ----------------------------------------------------------------------------

# The base's checks, pointed at the grade's final files. The clock tree and
# hold area are read as for the ECO, with each corner's own extraction.
GRADE_MAKE        = $(MAKE) --no-print-directory $(GRADE_VARIABLES)

.PHONY: grade-check-floorplan grade-check-clock-tree grade-check-hold-area grade-scan-shift-sim \
        grade-check-idle-power grade-equiv grade-gate-rules grade-layout-checks \
        test-grade-check-clock-tree
grade-check-floorplan: grade-sources
	$(GRADE_MAKE) $(GRADE_ON_ECO) check-floorplan

grade-check-clock-tree: grade-sources
	$(GRADE_MAKE) check-eco-clock-tree

test-grade-check-clock-tree: grade-sources
	$(GRADE_MAKE) test-check-eco-clock-tree

grade-check-hold-area: grade-sources
	$(GRADE_MAKE) check-eco-hold-area

grade-scan-shift-sim: grade-sources
	$(GRADE_MAKE) $(GRADE_ON_ECO) scan-shift-sim

# The bench runs its clock at the grade's period, so that busy and idle power
# are those of 125 MHz; the windows follow the bench's own marks.
grade-check-idle-power: grade-sources
	$(GRADE_MAKE) $(GRADE_ON_ECO) SIM="$(SIM) +period_ns=$(GRADE_PERIOD_NS)" check-idle-power

grade-equiv: grade-sources
	$(GRADE_MAKE) equiv-synth equiv-eco

# The clock gate and busy rules, read from inside the grade's RTL.
grade-gate-rules: grade-sources
	$(GATE_RULES) --rtl $(GRADE_RTL_DIR) --out $(GRADE_BUILD)/gate_rules

grade-layout-checks: grade-check-clock-tree grade-check-hold-area grade-scan-shift-sim \
                     grade-check-idle-power grade-check-power-sources

# Every check runs, and the target fails if any of them failed.
GRADE_CHECKS     := grade-check-floorplan grade-check-pin-table grade-layout-checks grade-fourstate \
                    grade-equiv grade-gate-rules

.PHONY: grade-checks grade-signoff grade-views grade-test
grade-checks:
	@failed=""; \
	for check in $(GRADE_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make grade-checks: failed:$$failed" >&2; exit 1; fi; \
	echo "make grade-checks: every check of the grade passes"

grade-test: grade-sources
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/$(GRADE)_bench

grade-signoff: layout grade-final
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The grade's hand-off views, written and read back as the ECO's are. In the
# top make, `make views` writes them after the base's and the ECO's.
grade-views: grade-sources
	$(GRADE_MAKE) views-eco

ifneq ($(BUILD),$(GRADE_BUILD))
views: grade-views
endif

# ----------------------------------------------------------------------------
# RTL patches
# ----------------------------------------------------------------------------

# Each patched module is proved equal to its frozen version, and the patched
# block runs in lockstep with the frozen one on the testbench's stimulus.
include grade/patch_checks.mk

.PHONY: grade-patch-checks
grade-patch-checks: grade-patch-proofs grade-lockstep

# Bad inputs that the grade's source and report scripts must reject.
.PHONY: test-grade-scripts
test-grade-scripts:
	bash tests/grade_scripts/run.sh $(GRADE_BUILD)/test_grade_scripts
