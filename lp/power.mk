# ============================================================================
# power.mk : power breakdown by unit of the base and pac_lp
# ============================================================================

# Included by lp/lp.mk. Both breakdowns read a sign-off folder that exists
# already (its power, activity and layout), and write under build/power.

POWER_RUN        ?= build/signoff/pac
LP_POWER_RUN     ?= build/signoff/pac_lp
POWER_OUT        := build/power
POWER_BY_UNIT    := python3 scripts/power_by_unit.py

# Naming rules for revision instances that the base's rules miss, each as
# --unit PATTERN=UNIT
LP_POWER_UNITS   ?=

power_breakdown_of = $(POWER_BY_UNIT) $(3) --power-dir $(1)/power \
    --activity $(1)/activity/activity.tcl --netlist $(1)/layout/final.v \
    --csv $(2)/units.csv > $(2)/units.txt \
    || { cat $(2)/units.txt; exit 1; }

.PHONY: power-breakdown lp-power-breakdown test-power-by-unit

power-breakdown:
	@mkdir -p $(POWER_OUT)/base
	$(call power_breakdown_of,$(POWER_RUN),$(POWER_OUT)/base)
	@cat $(POWER_OUT)/base/units.txt

lp-power-breakdown: power-breakdown
	@mkdir -p $(POWER_OUT)/pac_lp
	$(call power_breakdown_of,$(LP_POWER_RUN),$(POWER_OUT)/pac_lp,$(LP_POWER_UNITS))
	$(POWER_BY_UNIT) --compare $(POWER_OUT)/base/units.csv $(POWER_OUT)/pac_lp/units.csv \
	    --csv $(POWER_OUT)/pac_lp/compare.csv > $(POWER_OUT)/pac_lp/compare.txt
	@cat $(POWER_OUT)/pac_lp/units.txt $(POWER_OUT)/pac_lp/compare.txt

test-power-by-unit:
	tests/power_by_unit/run.sh $(POWER_OUT)/test_power_by_unit

# ----------------------------------------------------------------------------
# Cells added by the layout
# ----------------------------------------------------------------------------

# Each layout's added cells by class, with each class's power from the
# sign-off run of that layout, and the two compared. The base is its
# released layout, without the next stepping's closing rounds.
CELL_CLASSES     := python3 scripts/layout_cell_classes.py
CELL_CLASS_LEFS  := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
STAGE_DEFS       := 3_scan 4_global_place 5_place 6_cts 7_route 8_finish

# $(call cell_classes_of,BUILD,FINAL_DEF,SIGNOFF_RUN,OUT)
cell_classes_of   = $(CELL_CLASSES) --netlist $(1)/synth/pac_synth.v --def $(2) \
                    --stage $(foreach stage,$(STAGE_DEFS),$(1)/$(stage).def) \
                    $(foreach lef,$(CELL_CLASS_LEFS),--lef $(lef)) --power $(3)/power/instances.tsv \
                    --tree scan_en --csv $(4)/cell_classes.csv > $(4)/cell_classes.txt \
                    || { cat $(4)/cell_classes.txt; exit 1; }

.PHONY: lp-cell-classes
lp-cell-classes:
	@mkdir -p $(POWER_OUT)/base $(POWER_OUT)/pac_lp
	$(call cell_classes_of,build/pac,build/pac/final/pac_final.def,$(POWER_RUN),$(POWER_OUT)/base)
	$(call cell_classes_of,build/pac_lp,build/pac_lp/eco/final/pac_eco.def,$(LP_POWER_RUN),$(POWER_OUT)/pac_lp)
	$(CELL_CLASSES) --compare $(POWER_OUT)/base/cell_classes.csv $(POWER_OUT)/pac_lp/cell_classes.csv \
	    > $(POWER_OUT)/pac_lp/cell_classes_compare.txt
	@cat $(POWER_OUT)/pac_lp/cell_classes.txt $(POWER_OUT)/pac_lp/cell_classes_compare.txt
