# ============================================================================
# views.mk : hand-off views of the base and its revisions
# ============================================================================

# Included at the end of flow/route.mk. The sessions run like the layout
# stages, with FLOW_ENV and the place_and_route call.

VIEWS_SCRIPT   := $(FLOW_DIR)/10_views.tcl
VIEWS_THREADS  ?= 4
VIEWS_READER   := openroad -exit -no_init -no_splash
VIEWS_TIMER    := sta -exit -no_init -no_splash
VIEW_CORNERS   := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Ports that need no arc in the functional views: the test inputs, which
# case analysis holds, bit 31 of the write data, which no register reads, and
# the chain outputs, which are 0 while scan_en is low. The shift views must
# time the clocks and the chains.
VIEW_UNTIMED   := test_mode scan_en reg_wdata[31] scan_out
SHIFT_TIMED    := clk reg_clk scan_in scan_out

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

# eco/eco.mk is read after this file, so the ECO's paths are taken in
# prerequisites by second expansion, once every makefile is in.
.SECONDEXPANSION:

ECO_DIR             ?= $(BUILD)/eco

# Base, current stepping
VIEWS_BASE_HOME      = $(BUILD)
VIEWS_BASE_DB        = $(BUILD)/8_finish.odb
VIEWS_BASE_DEF       = $(FINAL_DEF)
VIEWS_BASE_NETLIST   = $(FINAL_NETLIST)
VIEWS_BASE_GDS       = $(FINAL_GDS)
VIEWS_BASE_FUNC      = $(SDC_FUNC)
VIEWS_BASE_SHIFT     = $(SDC_SHIFT)
VIEWS_BASE_READS     = $(SDC_FUNC) $(SDC_SHIFT)

# ECO, next stepping
VIEWS_ECO_HOME       = $(ECO_DIR)
VIEWS_ECO_DB         = $(ECO_ODB)
VIEWS_ECO_DEF        = $(ECO_DEF)
VIEWS_ECO_NETLIST    = $(ECO_NETLIST)
VIEWS_ECO_GDS        = $(ECO_GDS)
VIEWS_ECO_FUNC       = $(ECO_SDC_FUNC)
VIEWS_ECO_SHIFT      = $(ECO_SDC_SHIFT)
VIEWS_ECO_READS      = $(ECO_SDCS)

# Next stepping with spares, its tape-out database
SPARES_DIR          ?= $(BUILD)/eco_spares
VIEWS_SPARES_HOME    = $(SPARES_DIR)
VIEWS_SPARES_DB      = $(SPARES_ODB)
VIEWS_SPARES_DEF     = $(SPARES_DEF)
VIEWS_SPARES_NETLIST = $(SPARES_NETLIST)
VIEWS_SPARES_GDS     = $(SPARES_GDS)
VIEWS_SPARES_FUNC    = $(ECO_SDC_FUNC)
VIEWS_SPARES_SHIFT   = $(ECO_SDC_SHIFT)
VIEWS_SPARES_READS   = $(ECO_SDCS)

# Metal-only change on it
METAL_DIR           ?= $(BUILD)/metal_eco
VIEWS_METAL_HOME     = $(METAL_DIR)
VIEWS_METAL_DB       = $(METAL_ODB)
VIEWS_METAL_DEF      = $(METAL_DEF)
VIEWS_METAL_NETLIST  = $(METAL_NETLIST)
VIEWS_METAL_GDS      = $(METAL_GDS)
VIEWS_METAL_FUNC     = $(ECO_SDC_FUNC)
VIEWS_METAL_SHIFT    = $(ECO_SDC_SHIFT)
VIEWS_METAL_READS    = $(ECO_SDCS)

# A revision's layout is read from SOURCE, its home folder unless another
# copy of the layout is named, and its views are written under OUT.
VIEWS_BASE_SOURCE   ?= $(VIEWS_BASE_HOME)
VIEWS_BASE_OUT      ?= $(BUILD)
VIEWS_ECO_SOURCE    ?= $(VIEWS_ECO_HOME)
VIEWS_ECO_OUT       ?= $(ECO_DIR)
VIEWS_SPARES_SOURCE ?= $(VIEWS_SPARES_HOME)
VIEWS_SPARES_OUT    ?= $(SPARES_DIR)
VIEWS_METAL_SOURCE  ?= $(VIEWS_METAL_HOME)
VIEWS_METAL_OUT     ?= $(METAL_DIR)

# $(call view_input,REVISION,FILE)
view_input = $(patsubst $(VIEWS_$(1)_HOME)/%,$(VIEWS_$(1)_SOURCE)/%,$(VIEWS_$(1)_$(2)))

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# The recipes take the revision from these settings of its targets.
VIEWS_ENV       = $(FLOW_ENV) VIEWS_DIR=$(views_dir) VIEWS_WORK=$(views_work) \
                  VIEW_DB=$(call view_input,$(revision),DB)
VIEWS_CHECK_ENV = VIEW_DEF=$(call view_input,$(revision),DEF) \
                  VIEW_UNTIMED="$(VIEW_UNTIMED)" VIEW_SHIFT_TIMED="$(SHIFT_TIMED)"

# $(call run_view,NAME,SETTINGS)
define run_view
	@test -n "$(call view_input,$(revision),DB)" \
	    || { echo "make: no $(revision_name) database is named, so its views cannot be written" >&2; exit 1; }
	@mkdir -p $(views_logs) $(views_dir) $(views_work)
	@echo "views $(revision_name): $(1)"
	@$(VIEWS_ENV) $(2) $(call place_and_route,$(VIEWS_SCRIPT),$(views_logs)/10_$(1).log) > /dev/null \
	    || { tail -n 30 $(views_logs)/10_$(1).log; exit 1; }
endef

# $(call check_view,NAME,TOOL,SETTINGS)
define check_view
	@mkdir -p $(views_logs) $(views_work)
	@echo "views $(revision_name): $(1)"
	@$(VIEWS_ENV) $(3) $(2) $(VIEWS_SCRIPT) > $(views_logs)/10_$(1).log 2>&1 \
	    || { tail -n 30 $(views_logs)/10_$(1).log; exit 1; }
	@grep '^views:' $(views_logs)/10_$(1).log
endef

# ----------------------------------------------------------------------------
# GDS check
# ----------------------------------------------------------------------------

# Read by KLayout against the abstract: one top cell of the block's name,
# the abstract's outline, a label for every pin, and every pin shape also on
# the drawing datatype.
define views_gds_check
import re
import sys

import klayout.db as db

gds_file, lef_file, top_name = sys.argv[1:4]
with open(lef_file) as file:
    lef = file.read()
width, height = (float(value) for value in re.search(r"^ *SIZE +(\S+) +BY +(\S+)", lef, re.M).groups())
pins = set(re.findall(r"^ *PIN +(\S+)", lef, re.M))

layout = db.Layout()
layout.read(gds_file)
faults = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    sys.exit("views: %s has the top cells %s" % (gds_file, tops))
top = layout.top_cell()

box = top.dbbox()
if (abs(box.left) > 0.001 or abs(box.bottom) > 0.001
        or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001):
    faults.append("outline %s differs from the abstract's %g x %g um" % (box, width, height))

labels = set()
pin_shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 5:
        labels.update(shape.text_string for shape in top.shapes(index).each() if shape.is_text())
    if info.datatype == 16:
        drawn = layout.find_layer(info.layer, 20)
        pins_here = db.Region(top.shapes(index))
        pin_shapes += pins_here.count()
        uncovered = pins_here if drawn is None else pins_here - db.Region(top.shapes(drawn))
        if not uncovered.is_empty():
            faults.append("%d pin shapes on %d/16 lack a drawn shape" % (uncovered.count(), info.layer))
for name in sorted(pins - labels):
    faults.append("no label for pin %s" % name)

print("views: GDS top cell %s, %.2f x %.2f um, %d labels, %d pin shapes"
      % (top.name, box.width(), box.height(), len(labels), pin_shapes))
for fault in faults:
    print("views: " + fault)
if faults:
    sys.exit("views: %d faults in %s" % (len(faults), gds_file))
endef

# ----------------------------------------------------------------------------
# Rules of one revision
# ----------------------------------------------------------------------------

# $(call views_rules,REVISION,NAME)
define views_rules
views_$(2)_work     := $(VIEWS_$(1)_OUT)/views_work
views_$(2)_spefs    := $(VIEW_CORNERS:%=$(VIEWS_$(1)_OUT)/views/$(TOP)_%.spef)
views_$(2)_libs     := $(VIEW_CORNERS:%=$(VIEWS_$(1)_OUT)/views/$(TOP)_%.lib)
views_$(2)_shifts   := $(VIEW_CORNERS:%=$(VIEWS_$(1)_OUT)/views/$(TOP)_shift_%.lib)
views_$(2)_sdcs     := $(VIEWS_$(1)_OUT)/views/$(TOP).sdc $(VIEWS_$(1)_OUT)/views/$(TOP)_shift.sdc
views_$(2)_lef      := $(VIEWS_$(1)_OUT)/views/$(TOP).lef
views_$(2)_netlist  := $(VIEWS_$(1)_OUT)/views/$(TOP).v
views_$(2)_gds      := $(VIEWS_$(1)_OUT)/views/$(TOP).gds
views_$(2)_files    := $$(views_$(2)_gds) $$(views_$(2)_lef) $$(views_$(2)_netlist) \
                       $$(views_$(2)_spefs) $$(views_$(2)_libs) $$(views_$(2)_shifts) $$(views_$(2)_sdcs)
views_$(2)_checked  := $(VIEWS_$(1)_OUT)/views_work/checked

$$(views_$(2)_files) $$(views_$(2)_checked): private revision      = $(1)
$$(views_$(2)_files) $$(views_$(2)_checked): private revision_name = $(2)
$$(views_$(2)_files) $$(views_$(2)_checked): private views_dir     = $(VIEWS_$(1)_OUT)/views
$$(views_$(2)_files) $$(views_$(2)_checked): private views_work    = $(VIEWS_$(1)_OUT)/views_work
$$(views_$(2)_files) $$(views_$(2)_checked): private views_logs    = $(VIEWS_$(1)_OUT)/logs
$$(views_$(2)_files) $$(views_$(2)_checked): private PLACE_THREADS = $(VIEWS_THREADS)
$$(views_$(2)_files) $$(views_$(2)_checked): private PNR_THREADS   = $(VIEWS_THREADS)

# Parasitics and timing views
$$(views_$(2)_spefs): $(VIEWS_$(1)_OUT)/views/$(TOP)_%.spef: $$$$(call view_input,$(1),DB) $(VIEWS_SCRIPT)
	$$(call run_view,extract_$$*,VIEW_JOB=extract VIEW_CORNER=$$*)

$$(views_$(2)_libs): $(VIEWS_$(1)_OUT)/views/$(TOP)_%.lib: $(VIEWS_$(1)_OUT)/views/$(TOP)_%.spef \
                     $$$$(VIEWS_$(1)_READS) $(SRAM_LIB) $(VIEWS_SCRIPT)
	$$(call run_view,func_$$*,VIEW_JOB=timing VIEW_MODE=func VIEW_CORNER=$$* VIEW_SDC=$$(VIEWS_$(1)_FUNC))

$$(views_$(2)_shifts): $(VIEWS_$(1)_OUT)/views/$(TOP)_shift_%.lib: $(VIEWS_$(1)_OUT)/views/$(TOP)_%.spef \
                       $$$$(VIEWS_$(1)_READS) $(SRAM_LIB) $(VIEWS_SCRIPT)
	$$(call run_view,shift_$$*,VIEW_JOB=timing VIEW_MODE=shift VIEW_CORNER=$$* VIEW_SDC=$$(VIEWS_$(1)_SHIFT))

# Constraints, the revision's own
$(VIEWS_$(1)_OUT)/views/$(TOP).sdc: $$(views_$(2)_spefs) $$$$(VIEWS_$(1)_READS) $(SRAM_LIB) $(VIEWS_SCRIPT)
	$$(call run_view,sdc_func,VIEW_JOB=constraints VIEW_MODE=func VIEW_SDC=$$(VIEWS_$(1)_FUNC))

$(VIEWS_$(1)_OUT)/views/$(TOP)_shift.sdc: $$(views_$(2)_spefs) $$$$(VIEWS_$(1)_READS) $(SRAM_LIB) $(VIEWS_SCRIPT)
	$$(call run_view,sdc_shift,VIEW_JOB=constraints VIEW_MODE=shift VIEW_SDC=$$(VIEWS_$(1)_SHIFT))

# Abstract, netlist and GDS
$$(views_$(2)_lef): $$$$(call view_input,$(1),DB) $(VIEWS_SCRIPT)
	$$(call run_view,abstract,VIEW_JOB=abstract)

$$(views_$(2)_netlist): $$$$(call view_input,$(1),NETLIST)
	@mkdir -p $$(@D)
	cp $$< $$@

$$(views_$(2)_gds): $$$$(call view_input,$(1),GDS)
	@mkdir -p $$(@D)
	cp $$< $$@

# Read-back by the open tools, which the chip may use
$$(views_$(2)_checked): $$(views_$(2)_files) $$$$(call view_input,$(1),DEF) \
                        $$$$(VIEWS_$(1)_READS) $(SRAM_LEF)
	$$(call check_view,check_views,$$(VIEWS_READER),VIEW_JOB=check_views $$(VIEWS_CHECK_ENV))
	$$(call check_view,source_sdc_func,$$(VIEWS_TIMER),VIEW_JOB=source_constraints VIEW_MODE=func VIEW_SDC=$$(VIEWS_$(1)_FUNC))
	$$(call check_view,check_sdc_func,$$(VIEWS_TIMER),VIEW_JOB=check_constraints VIEW_MODE=func)
	$$(call check_view,source_sdc_shift,$$(VIEWS_TIMER),VIEW_JOB=source_constraints VIEW_MODE=shift VIEW_SDC=$$(VIEWS_$(1)_SHIFT))
	$$(call check_view,check_sdc_shift,$$(VIEWS_TIMER),VIEW_JOB=check_constraints VIEW_MODE=shift)
	$$(call check_view,check_spef,$$(VIEWS_TIMER),VIEW_JOB=check_parasitics)
	@echo "views $(2): check_gds"
	@python3 -c "$$$$VIEWS_GDS_CHECK" $$(views_$(2)_gds) $$(views_$(2)_lef) $(TOP) \
	    > $(VIEWS_$(1)_OUT)/logs/10_check_gds.log 2>&1 \
	    || { tail -n 30 $(VIEWS_$(1)_OUT)/logs/10_check_gds.log; exit 1; }
	@grep '^views:' $(VIEWS_$(1)_OUT)/logs/10_check_gds.log
	@touch $$@

$$(views_$(2)_checked): export VIEWS_GDS_CHECK = $$(views_gds_check)

.PHONY: views-$(2)
views-$(2): $$(views_$(2)_files) $$(views_$(2)_checked)
endef

$(eval $(call views_rules,BASE,base))
$(eval $(call views_rules,ECO,eco))
$(eval $(call views_rules,SPARES,spares))
$(eval $(call views_rules,METAL,metal))

# ----------------------------------------------------------------------------
# Every revision
# ----------------------------------------------------------------------------

# The chip takes any revision in the same place, so each abstract must match
# the base's line for line but for the pins' antenna areas, which the ECO's
# buffers can change.
# $(call same_abstract,NAME)
define same_abstract
$(views_$(1)_work)/same_abstract: $(views_base_lef) $(views_$(1)_lef)
	@echo "views $(1): same_abstract"
	@diff <(grep -v ANTENNA $(views_base_lef)) <(grep -v ANTENNA $(views_$(1)_lef)) > $$@.diff \
	    || { head -n 20 $$@.diff; echo "make: the $(1) abstract differs from the base's" >&2; exit 1; }
	@echo "views: $(views_$(1)_lef) matches $(views_base_lef) but for antenna areas"
	@touch $$@
endef

$(foreach name,eco spares metal,$(eval $(call same_abstract,$(name))))
VIEWS_SAME_ABSTRACT := $(foreach name,eco spares metal,$(views_$(name)_work)/same_abstract)

.PHONY: views
views: views-base views-eco views-spares views-metal $(VIEWS_SAME_ABSTRACT)
