# ============================================================================
# v2.mk : version 2 in full layers, pac_v2
# ============================================================================

# Included by the top Makefile after lp/lp.mk. The revision is the low-power
# design with the metal change's function (STATUS.REJECTED, ID version 0x02)
# and spare cells, built by the base's rules in a make of its own, as the
# low-power revision is. `make v2-TARGET` runs TARGET for the revision. The
# files of the released revisions are read, never written.

V2               := pac_v2
V2_BUILD         := build/$(V2)
V2_SDC_FUNC      := $(LP_SDC_FUNC)
V2_SDC_SHIFT     := $(LP_SDC_SHIFT)
V2_CONFIG        := signoff/$(V2).toml
V2_SETTINGS      := v2/settings.tcl
V2_ECO_SETTINGS  := v2/eco_settings.tcl

# The RTL patches are stacked in a fixed order: the low-power revision's
# first, then the metal change's. The model and the testbench take the
# metal change's patches.
V2_PATCHES       := $(LP_PATCHES) $(METAL_RTL_PATCH)
V2_RTL_DIR       := $(V2_BUILD)/rtl
V2_TB_DIR        := $(V2_BUILD)/tb
V2_MODEL_DIR     := $(V2_BUILD)/model
V2_FLOW_DIR      := $(V2_BUILD)/flow
V2_SCRIPTS       := $(V2_BUILD)/scripts
V2_RTL           := $(addprefix $(V2_RTL_DIR)/,$(notdir $(RTL)))

# ----------------------------------------------------------------------------
# Layout settings and hooks
# ----------------------------------------------------------------------------

# The low-power revision's hooks, with the revision's own at the clock tree:
# before it the small gates that drive their flops directly are chosen, and
# after its repairs the test pins are repaired and the spare cells placed.
V2_POST_FLOORPLAN := $(LP_POST_FLOORPLAN)
V2_PIN_TABLE     := $(LP_PIN_TABLE)
V2_PRE_PLACE     := $(LP_PRE_PLACE)
V2_PRE_CTS       := v2/direct_drive.tcl
V2_POST_CTS      := v2/post_cts.tcl
V2_SPARE_GROUPS  := eco/spares/groups.tcl
V2_HOOKS         := POST_FLOORPLAN_TCL=$(V2_POST_FLOORPLAN) PRE_GLOBAL_PLACE_TCL=$(V2_PRE_PLACE) \
                    PRE_CTS_TCL=$(V2_PRE_CTS) POST_CTS_TCL=$(V2_POST_CTS)

$(V2_BUILD)/1_floorplan.odb: $(V2_POST_FLOORPLAN) $(V2_PIN_TABLE)
$(V2_BUILD)/4_global_place.odb: $(V2_PRE_PLACE)
$(V2_BUILD)/6_cts.odb: $(V2_PRE_CTS) $(V2_POST_CTS) $(V2_SPARE_GROUPS)

V2_VARIABLES      = BUILD=$(V2_BUILD) \
                    SDC_FUNC=$(V2_SDC_FUNC) SDC_SHIFT=$(V2_SDC_SHIFT) \
                    FLOW_DIR=$(V2_FLOW_DIR) RTL="$(V2_RTL)" \
                    SIGNOFF_CONFIG=$(V2_CONFIG) \
                    ECO_MAKEFILE=$(V2_SCRIPTS)/eco.mk \
                    POWER_SOURCES=signoff/$(V2).sources.toml \
                    CLOCK_GATE_BITS=$(LP_CLOCK_GATE_BITS) \
                    README_PICTURE=runs/$(V2)_layout.png $(V2_HOOKS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

.PHONY: v2-sources v2
v2-sources:
	@python3 scripts/grade_sources.py rtl --out $(V2_RTL_DIR) \
	    $(foreach patch,$(V2_PATCHES),--patch $(patch)) $(RTL)
	@python3 scripts/grade_sources.py rtl --out $(V2_TB_DIR) --patch $(METAL_TB_PATCH) $(METAL_TB_FILES)
	@python3 scripts/grade_sources.py rtl --out $(V2_MODEL_DIR) --patch $(METAL_MODEL_PATCH) \
	    model/pac_model.py model/test_pac_model.py
	@python3 scripts/grade_sources.py flow --out $(V2_FLOW_DIR) \
	    --base flow --settings $(V2_SETTINGS)
	@python3 scripts/grade_sources.py eco --out $(V2_SCRIPTS) --base eco --makefile eco/eco.mk \
	    --flow-common $(V2_FLOW_DIR)/common.tcl --settings $(V2_ECO_SETTINGS) \
	    --substitute constraints/pac_eco_ constraints/pac_lp_

v2: v2-layout

v2-%: v2-sources FORCE
	$(MAKE) --no-print-directory $(V2_VARIABLES) $*

# ----------------------------------------------------------------------------
# Closing rounds and final files
# ----------------------------------------------------------------------------

# The routed database takes the next stepping's two ECO rounds, run from
# their copies with the revision's constraints and settings, as for the
# low-power revision. Their result is the revision's layout.
V2_ECO_DIR       := $(V2_BUILD)/eco
V2_DEF           := $(V2_ECO_DIR)/final/pac_eco.def
V2_NETLIST       := $(V2_ECO_DIR)/final/pac_eco.v
V2_GDS           := $(V2_ECO_DIR)/final/pac_eco.gds
V2_TYPICAL       := $(V2_ECO_DIR)/after/parasitics/tt_025C_1v80.spef
V2_ON_ECO         = FINAL_DEF=$(V2_DEF) FINAL_NETLIST=$(V2_NETLIST) FINAL_SPEF=$(V2_TYPICAL) \
                    ROUTED_DEF=$(V2_DEF)

.PHONY: v2-final
v2-final: v2-eco

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

V2_SOURCES       := signoff/$(V2).sources.toml
V2_SOURCES_WRITER = python3 scripts/power_sources.py --def $(V2_DEF) \
                    --source "the routed DEF of make v2-final" \
                    --name $(notdir $(V2_SOURCES)) --target v2-

.PHONY: v2-power-sources v2-check-power-sources
v2-power-sources: v2-final
	$(V2_SOURCES_WRITER) --out $(V2_SOURCES)

v2-check-power-sources: v2-final
	@mkdir -p $(V2_BUILD)/power_sources
	$(V2_SOURCES_WRITER) --out $(V2_BUILD)/power_sources/layout.toml
	@diff -q $(V2_SOURCES) $(V2_BUILD)/power_sources/layout.toml > /dev/null \
	    || { echo "check-power-sources: $(V2_SOURCES) does not match the revision's routed layout (make v2-power-sources)" >&2; exit 1; }
	@echo "check-power-sources: $(V2_SOURCES) matches the revision's routed layout"

# ----------------------------------------------------------------------------
# Checks of the revision
# ----------------------------------------------------------------------------

V2_MAKE           = $(MAKE) --no-print-directory $(V2_VARIABLES)
V2_CHECK_FLOORPLAN = python3 scripts/check_floorplan.py $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
                     --settings $(V2_FLOW_DIR)/common.tcl --chains $(LP_SCAN_CHAINS) --unchained 'spare_*'
V2_SRAM_LEF      := $(V2_BUILD)/sram/$(SRAM).lef
V2_LEF_ARGS      := $(foreach lef,$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
                      $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(V2_SRAM_LEF),--lef $(lef))
V2_SPARES_PLAN   := $(V2_BUILD)/reports/spares.tsv
V2_CHECKS_DIR    := $(V2_BUILD)/checks

# The unused spare flops have scan pins but are in no chain.
V2_SCAN_SHIFT_SIM = python3 scripts/scan_shift_sim.py --netlist $(V2_NETLIST) \
                    --chains $(V2_BUILD)/scan_chains.txt --sram-model $(SRAM_MODEL) \
                    --cell-models $(KIT_MODELS) --sim "$(SIM)" \
                    --all-scan-flops --except 'spare_*'

.PHONY: v2-check-floorplan v2-check-pin-table v2-check-clock-tree v2-check-hold-area \
        v2-scan-shift-sim v2-check-idle-power v2-equiv v2-check-spares
v2-check-floorplan: v2-sources
	$(V2_MAKE) $(V2_ON_ECO) CHECK_FLOORPLAN="$(V2_CHECK_FLOORPLAN)" check-floorplan

v2-check-pin-table:
	@test -f $(FINAL_DEF) \
	    || { echo "v2-check-pin-table: the base's routed DEF $(FINAL_DEF) is missing (make layout)" >&2; exit 1; }
	@mkdir -p $(V2_BUILD)/pin_table
	$(GRADE_PINS_WRITER) compare --table $(V2_PIN_TABLE) --out $(V2_BUILD)/pin_table/base_pins.tsv

v2-check-clock-tree: v2-sources
	$(V2_MAKE) check-eco-clock-tree

v2-check-hold-area: v2-sources
	$(V2_MAKE) check-eco-hold-area

v2-scan-shift-sim: v2-final
	$(V2_SCAN_SHIFT_SIM) --out $(V2_CHECKS_DIR)/scan_shift_sim

v2-check-idle-power: v2-sources
	$(V2_MAKE) $(V2_ON_ECO) check-idle-power

v2-equiv: v2-sources
	$(V2_MAKE) equiv-synth equiv-eco

v2-check-spares: v2-final
	python3 scripts/check_spares.py --def $(V2_DEF) $(V2_LEF_ARGS) --plan $(V2_SPARES_PLAN)

# Every check runs, and the target fails if any of them failed.
V2_CHECK_TARGETS := v2-check-floorplan v2-check-pin-table v2-check-clock-tree v2-check-hold-area \
                    v2-scan-shift-sim v2-check-idle-power v2-check-power-sources v2-check-spares \
                    v2-fourstate v2-equiv v2-patch-checks test-v2-patch-checks

.PHONY: v2-checks v2-signoff v2-views v2-test
v2-checks:
	@failed=""; \
	for check in $(V2_CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make v2-checks: failed:$$failed" >&2; exit 1; fi; \
	echo "make v2-checks: every check of version 2 in full layers passes"

v2-test: v2-sources
	$(SIGNOFF) run $(V2_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/$(V2)_bench

v2-signoff: layout v2-final
	$(SIGNOFF) run $(V2_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The committed picture of the routed revision.
.PHONY: v2-picture
v2-picture: v2-final
	$(V2_MAKE) $(V2_ON_ECO) readme-picture

# The hand-off views, written and read back as the ECO's are. In the top
# make, `make views` writes them after the low-power revision's.
v2-views: v2-sources
	$(V2_MAKE) views-eco

ifneq ($(BUILD),$(V2_BUILD))
views: v2-views
endif

# Checks of the RTL stack against both parents.
include v2/patch_checks.mk

# ----------------------------------------------------------------------------
# Hold buffers at the output ports
# ----------------------------------------------------------------------------

# A report of the routed revision, not a check: at each corner and mode, the
# hold slack of every output port with and without the hold buffers on its
# path, from the views' own extraction. Run 16's record gives its figures.
V2_TRACE_DIR     := $(V2_BUILD)/port_hold
V2_TRACE_PORTS   := corr_data[*] corr_sector[*] corr_last corr_valid s_axis_tready
V2_TRACE_CORNERS := ff_n40C_1v95 tt_025C_1v80 ss_100C_1v60

.PHONY: v2-port-hold-trace
v2-port-hold-trace: v2-views
	@mkdir -p $(V2_TRACE_DIR)
	@for corner in $(V2_TRACE_CORNERS); do \
	    for mode in func shift; do \
	        sdc=$(V2_SDC_FUNC); [ $$mode = shift ] && sdc=$(V2_SDC_SHIFT); \
	        TRACE_DB=$(V2_BUILD)/eco/6_finish.odb \
	        TRACE_SPEF=$(V2_BUILD)/eco/views/$(TOP)_$$corner.spef \
	        TRACE_LIBS="$(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $(SRAM_KIT_LIB)" \
	        TRACE_SDC=$$sdc TRACE_PORTS="$(V2_TRACE_PORTS)" \
	        TRACE_OUT=$(V2_TRACE_DIR)/$${corner}_$$mode.tsv \
	        $(call place_and_route,scripts/port_hold_trace.tcl,$(V2_TRACE_DIR)/$${corner}_$$mode.log) > /dev/null \
	        || { echo "v2-port-hold-trace: $$corner $$mode failed, see $(V2_TRACE_DIR)/$${corner}_$$mode.log" >&2; exit 1; }; \
	        printf '%s %s: ' $$corner $$mode; grep '^port_hold_trace:' $(V2_TRACE_DIR)/$${corner}_$$mode.log \
	        || { echo "v2-port-hold-trace: no summary in $(V2_TRACE_DIR)/$${corner}_$$mode.log" >&2; exit 1; }; \
	    done; \
	done
