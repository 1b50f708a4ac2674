# ============================================================================
# flow.mk : layout stages from floorplan to placement
# ============================================================================

# Included by the top Makefile, which sets BUILD, TOP, NETLIST, SRAM_LIB,
# SDC_FUNC and the place_and_route function. The stages from the clock tree
# on come from route.mk, which also gives the SRAM LEF copy.

FLOW_DIR       := flow
LAYOUT_LOGS    := $(BUILD)/logs
PLACE_THREADS  ?= 8
PLACED_DEF     := $(BUILD)/5_place.def

FLOW_COMMON    := $(FLOW_DIR)/common.tcl
FLOW_INPUTS    := $(NETLIST) $(SRAM_LIB) $(SDC_FUNC) $(FLOW_COMMON)

# Environment of every stage
FLOW_ENV        = RESULTS_DIR=$(BUILD) NETLIST=$(NETLIST) SRAM_LIB=$(SRAM_LIB) \
                  SRAM_LEF=$(SRAM_LEF) SDC_FILE=$(SDC_FUNC) THREADS=$(PLACE_THREADS) \
                  FLOW_SETUP_TCL=$(FLOW_SETUP_TCL) \
                  POST_FLOORPLAN_TCL=$(POST_FLOORPLAN_TCL) \
                  POST_PDN_TCL=$(POST_PDN_TCL) \
                  PRE_GLOBAL_PLACE_TCL=$(PRE_GLOBAL_PLACE_TCL) \
                  POST_GLOBAL_PLACE_TCL=$(POST_GLOBAL_PLACE_TCL) \
                  POST_DETAIL_PLACE_TCL=$(POST_DETAIL_PLACE_TCL)

# $(call run_stage,NAME)
define run_stage
	@mkdir -p $(LAYOUT_LOGS)
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	$(FLOW_ENV) $(call place_and_route,$(FLOW_DIR)/$(1).tcl,$(LAYOUT_LOGS)/$(1).log) > /dev/null \
	    || { tail -n 30 $(LAYOUT_LOGS)/$(1).log; exit 1; }; \
	echo "layout: $(1) took $$(( $$(date +%s) - start )) s"
endef

$(BUILD)/%.odb: PNR_THREADS = $(PLACE_THREADS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD)/1_floorplan.odb: $(FLOW_INPUTS) $(FLOW_DIR)/1_floorplan.tcl
	$(call run_stage,1_floorplan)

$(BUILD)/2_power.odb: $(BUILD)/1_floorplan.odb $(FLOW_DIR)/2_power.tcl
	$(call run_stage,2_power)

$(BUILD)/3_scan.odb: $(BUILD)/2_power.odb $(FLOW_DIR)/3_scan_swap.tcl
	$(call run_stage,3_scan_swap)

$(BUILD)/4_global_place.odb: $(BUILD)/3_scan.odb $(FLOW_DIR)/4_global_place.tcl $(FLOW_DIR)/scan_stitch.tcl
	$(call run_stage,4_global_place)

$(BUILD)/5_place.odb: $(BUILD)/4_global_place.odb $(FLOW_DIR)/5_place.tcl
	$(call run_stage,5_place)

$(PLACED_DEF): $(BUILD)/5_place.odb

.PHONY: floorplan power scan place layout
floorplan: $(BUILD)/1_floorplan.odb
power:     $(BUILD)/2_power.odb
scan:      $(BUILD)/3_scan.odb
place:     $(BUILD)/5_place.odb
layout:    place

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

CHECK_LEFS     := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
                  --settings $(FLOW_COMMON)

# Utilization is judged on the routed design, which holds the clock tree and
# the hold buffers.
ROUTED_DEF     := $(BUILD)/final/$(TOP)_final.def

.PHONY: check-floorplan test-check-floorplan
check-floorplan: $(ROUTED_DEF)
	$(CHECK_FLOORPLAN) --def $(ROUTED_DEF)

# Each damaged copy must fail the check. The placement and scan cases damage
# the placed design, and the utilization case the routed one.
FLOORPLAN_CASES := rotated_macro,cell_in_halo,cell_in_column_gap,pin_on_wrong_edge,crowded_channel,broken_chain,register_flop_on_clk,signal_on_met5

test-check-floorplan: $(PLACED_DEF) $(ROUTED_DEF)
	python3 tests/check_floorplan/run.py --def $(PLACED_DEF) --out $(BUILD)/check_floorplan \
	    --cases $(FLOORPLAN_CASES) -- $(CHECK_FLOORPLAN)
	python3 tests/check_floorplan/run.py --def $(ROUTED_DEF) --out $(BUILD)/check_floorplan \
	    --cases short_core -- $(CHECK_FLOORPLAN)

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

-include $(FLOW_DIR)/route.mk

# The floorplan reads the SRAM LEF copy where route.mk provides one.
$(BUILD)/1_floorplan.odb: $(SRAM_LEF)
