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
