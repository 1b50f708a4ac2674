# ============================================================================
# spares.mk : spare cells of the next stepping, pac_eco_spares
# ============================================================================

# Included by the top Makefile after eco/eco.mk, whose ECO_* settings,
# stage scripts and checks it reuses on the released ECO's final database.

SPARES           := $(TOP)_eco_spares
SPARES_DIR       := $(BUILD)/eco_spares
SPARES_CONFIG    := signoff/$(SPARES).toml
SPARES_START     := $(ECO_ODB)
SPARES_START_DEF := $(ECO_DEF)
SPARES_LOGS      := $(SPARES_DIR)/logs
SPARES_REPORTS   := $(SPARES_DIR)/reports
SPARES_PLAN      := $(SPARES_REPORTS)/spares.tsv
SPARES_FINAL_DIR := $(SPARES_DIR)/final
SPARES_DEF       := $(SPARES_FINAL_DIR)/$(SPARES).def
SPARES_NETLIST   := $(SPARES_FINAL_DIR)/$(SPARES).v
SPARES_NETLIST_PG := $(SPARES_FINAL_DIR)/$(SPARES)_pg.v
SPARES_GDS       := $(SPARES_FINAL_DIR)/$(SPARES).gds
SPARES_ODB       := $(SPARES_DIR)/3_finish.odb

SPARES_ENV        = RESULTS_DIR=$(SPARES_DIR) SRAM_LIB=$(ECO_SRAM_LIB) SRAM_LEF=$(ECO_SRAM_LEF) \
                    SDC_FILE=$(ECO_SDC_FUNC) THREADS=$(ECO_THREADS)

$(SPARES_DIR)/%: PNR_THREADS = $(ECO_THREADS)

# $(call spares_run,SCRIPT,NAME,VARIABLES)
define spares_run
	@mkdir -p $(SPARES_LOGS) $(SPARES_REPORTS) $(@D)
	@echo "spares: $(2)"
	@start=$$(date +%s); \
	$(SPARES_ENV) $(3) $(call place_and_route,$(1),$(SPARES_LOGS)/$(2).log) > /dev/null \
	    || { tail -n 30 $(SPARES_LOGS)/$(2).log; exit 1; }; \
	grep -E '^(eco|spares): ' $(SPARES_LOGS)/$(2).log || true; \
	echo "spares: $(2) took $$(( $$(date +%s) - start )) s"
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The groups go into the free sites of the ECO's final database with its
# fill taken out. Their tie nets are routed, and fill goes back in.
$(SPARES_DIR)/1_place.odb: $(SPARES_START) eco/spares/place.tcl eco/spares/groups.tcl $(ECO_COMMON)
	$(call spares_run,eco/spares/place.tcl,1_place,SPARES_START=$< SPARES_STAGE_DB=$@ SPARES_PLAN=$(SPARES_PLAN))

$(SPARES_PLAN): $(SPARES_DIR)/1_place.odb ;

$(SPARES_DIR)/2_route.odb: $(SPARES_DIR)/1_place.odb eco/2_route.tcl $(ECO_COMMON)
	$(call spares_run,eco/2_route.tcl,2_route,ECO_STAGE_IN=$< ECO_STAGE_DB=$@ ECO_REPORTS=$(SPARES_REPORTS))

$(SPARES_ODB): $(SPARES_DIR)/2_route.odb eco/3_finish.tcl $(ECO_COMMON)
	@mkdir -p $(SPARES_FINAL_DIR)
	$(call spares_run,eco/3_finish.tcl,3_finish,ECO_STAGE_IN=$< ECO_STAGE_DB=$@ ECO_DEF=$(SPARES_DEF) \
	    ECO_NETLIST=$(SPARES_NETLIST) ECO_NETLIST_PG=$(SPARES_NETLIST_PG))

$(SPARES_DEF) $(SPARES_NETLIST) $(SPARES_NETLIST_PG): $(SPARES_ODB) ;

$(SPARES_GDS): $(SPARES_DEF) $(ECO_SRAM_LEF) $(FLOW_DIR)/9_gds.py
	klayout -zz -r $(FLOW_DIR)/9_gds.py \
	    -rd def_file=$(SPARES_DEF) -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lef_files="$(abspath $(ECO_LEFS))" -rd cell_gds_files="$(abspath $(GDS_CELLS))" \
	    > $(SPARES_LOGS)/9_gds.log 2>&1 \
	    || { tail -n 20 $(SPARES_LOGS)/9_gds.log; exit 1; }
	@! grep -m 1 'creating dummy macro' $(SPARES_LOGS)/9_gds.log \
	    || { echo "make: the GDS merge lacks a macro's LEF" >&2; rm -f $@; exit 1; }
	@tail -n 1 $(SPARES_LOGS)/9_gds.log

# Parasitics of each corner, for the project's checks.
$(SPARES_DIR)/parasitics/%.spef: $(SPARES_ODB) eco/extract.tcl $(ECO_COMMON)
	$(call spares_run,eco/extract.tcl,extract_$*,ECO_DB=$< ECO_CORNER=$* ECO_SPEF=$@)

.PRECIOUS: $(SPARES_DIR)/parasitics/%.spef

.PHONY: eco-spares
eco-spares: $(SPARES_DEF) $(SPARES_NETLIST) $(SPARES_NETLIST_PG) $(SPARES_GDS)

# The committed picture of where the groups lie.
SPARES_PICTURE   := runs/$(SPARES)_groups.png

.PHONY: spares-picture
spares-picture: $(SPARES_DEF) eco/spares/picture.py
	$(PYTHON_EXE) eco/spares/picture.py --def $(SPARES_DEF) \
	    --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(ECO_SRAM_LEF) --out $(SPARES_PICTURE)
