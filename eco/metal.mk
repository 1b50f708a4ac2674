# ============================================================================
# metal.mk : metal-only change of the next stepping, pac_metal_eco
# ============================================================================

# Included by the top Makefile after eco/spares.mk. The change request's RTL,
# model and testbench are patches in eco/metal/, applied to copies in the
# revision's folder. The released files are read, never written.

METAL            := $(TOP)_metal_eco
METAL_DIR        := $(BUILD)/metal_eco
METAL_CONFIG     := signoff/$(METAL).toml
METAL_DESIGN     := designs/$(METAL).json
METAL_RTL_PATCH  := eco/metal/rtl.patch
METAL_TB_PATCH   := eco/metal/tb.patch
METAL_MODEL_PATCH := eco/metal/model.patch
METAL_RTL_DIR    := $(METAL_DIR)/rtl
METAL_TB_DIR     := $(METAL_DIR)/tb
METAL_MODEL_DIR  := $(METAL_DIR)/model
METAL_RTL        := $(addprefix $(METAL_RTL_DIR)/,$(notdir $(RTL)))
METAL_TB_FILES   := $(sort $(wildcard tb/*.sv tb/*.svh))

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

.PHONY: metal-eco-sources
metal-eco-sources:
	@python3 scripts/grade_sources.py rtl --out $(METAL_RTL_DIR) --patch $(METAL_RTL_PATCH) $(RTL)
	@python3 scripts/grade_sources.py rtl --out $(METAL_TB_DIR) \
	    $(if $(wildcard $(METAL_TB_PATCH)),--patch $(METAL_TB_PATCH)) $(METAL_TB_FILES)
	@python3 scripts/grade_sources.py rtl --out $(METAL_MODEL_DIR) --patch $(METAL_MODEL_PATCH) \
	    model/pac_model.py model/test_pac_model.py

# The revision's function, from its patched copies.
.PHONY: metal-eco-test metal-eco-coverage metal-eco-mutants metal-eco-model
metal-eco-test: metal-eco-sources
	$(SIGNOFF) run $(METAL_CONFIG) -j $(SIGNOFF_CORES) --only design,bench \
	    --out build/signoff/$(METAL)_bench

metal-eco-coverage: metal-eco-sources
	$(SIGNOFF) run $(METAL_CONFIG) -j $(SIGNOFF_CORES) --only coverage \
	    --out build/signoff/$(METAL)_coverage

metal-eco-mutants: metal-eco-sources
	$(SIGNOFF) run $(METAL_CONFIG) -j $(SIGNOFF_CORES) --only mutants \
	    --out build/signoff/$(METAL)_mutants

metal-eco-model: metal-eco-sources
	python3 $(METAL_MODEL_DIR)/pac_model.py --self-test

# ----------------------------------------------------------------------------
# Resynthesis of the patched RTL
# ----------------------------------------------------------------------------

# The equivalence reference of the metal change: the patched RTL, synthesized
# by the base's rules in a folder of its own.
METAL_SYNTH_DIR  := $(METAL_DIR)/synth
METAL_SYNTH      := $(METAL_SYNTH_DIR)/$(TOP)_synth.v
METAL_VARIABLES   = BUILD=$(METAL_DIR) RTL="$(METAL_RTL)" SIGNOFF_CONFIG=$(METAL_CONFIG)

.PHONY: metal-eco-synth
metal-eco-synth: metal-eco-sources
	$(MAKE) --no-print-directory $(METAL_VARIABLES) synth

# ----------------------------------------------------------------------------
# Metal-only change on the routed spares database
# ----------------------------------------------------------------------------

METAL_START      := $(SPARES_ODB)
METAL_START_DEF  := $(SPARES_DEF)
METAL_LOGS       := $(METAL_DIR)/logs
METAL_REPORTS    := $(METAL_DIR)/reports
METAL_CHANGES    := $(METAL_REPORTS)/changes.tsv
METAL_FINAL_DIR  := $(METAL_DIR)/final
METAL_CHAINS     := $(METAL_FINAL_DIR)/scan_chains.txt
METAL_DEF        := $(METAL_FINAL_DIR)/$(METAL).def
METAL_NETLIST    := $(METAL_FINAL_DIR)/$(METAL).v
METAL_NETLIST_PG := $(METAL_FINAL_DIR)/$(METAL)_pg.v
METAL_GDS        := $(METAL_FINAL_DIR)/$(METAL).gds
METAL_ODB        := $(METAL_DIR)/2_route.odb

METAL_ENV         = RESULTS_DIR=$(METAL_DIR) SRAM_LIB=$(ECO_SRAM_LIB) SRAM_LEF=$(ECO_SRAM_LEF) \
                    SDC_FILE=$(ECO_SDC_FUNC) THREADS=$(ECO_THREADS)

$(METAL_DIR)/%: PNR_THREADS = $(ECO_THREADS)

# $(call metal_run,SCRIPT,NAME,VARIABLES)
define metal_run
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS) $(@D)
	@echo "metal: $(2)"
	@start=$$(date +%s); \
	$(METAL_ENV) $(3) $(call place_and_route,$(1),$(METAL_LOGS)/$(2).log) > /dev/null \
	    || { tail -n 30 $(METAL_LOGS)/$(2).log; exit 1; }; \
	grep -E '^(eco|metal): ' $(METAL_LOGS)/$(2).log || true; \
	echo "metal: $(2) took $$(( $$(date +%s) - start )) s"
endef

$(METAL_DIR)/1_change.odb: $(METAL_START) $(SCAN_CHAINS) eco/metal/1_change.tcl $(ECO_COMMON)
	@mkdir -p $(METAL_FINAL_DIR)
	$(call metal_run,eco/metal/1_change.tcl,1_change,METAL_START=$< METAL_STAGE_DB=$@ \
	    METAL_CHAINS_IN=$(SCAN_CHAINS) METAL_CHAINS_OUT=$(METAL_CHAINS) METAL_CHANGES=$(METAL_CHANGES))

$(METAL_CHAINS) $(METAL_CHANGES): $(METAL_DIR)/1_change.odb ;

$(METAL_ODB): $(METAL_DIR)/1_change.odb eco/metal/2_route.tcl $(ECO_COMMON)
	@mkdir -p $(METAL_FINAL_DIR)
	$(call metal_run,eco/metal/2_route.tcl,2_route,METAL_STAGE_IN=$< METAL_STAGE_DB=$@ \
	    METAL_REPORTS=$(METAL_REPORTS) METAL_DEF=$(METAL_DEF) METAL_NETLIST=$(METAL_NETLIST) \
	    METAL_NETLIST_PG=$(METAL_NETLIST_PG))

$(METAL_DEF) $(METAL_NETLIST) $(METAL_NETLIST_PG): $(METAL_ODB) ;

$(METAL_GDS): $(METAL_DEF) $(ECO_SRAM_LEF) $(FLOW_DIR)/9_gds.py
	klayout -zz -r $(FLOW_DIR)/9_gds.py \
	    -rd def_file=$(METAL_DEF) -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lef_files="$(abspath $(ECO_LEFS))" -rd cell_gds_files="$(abspath $(GDS_CELLS))" \
	    > $(METAL_LOGS)/9_gds.log 2>&1 \
	    || { tail -n 20 $(METAL_LOGS)/9_gds.log; exit 1; }
	@! grep -m 1 'creating dummy macro' $(METAL_LOGS)/9_gds.log \
	    || { echo "make: the GDS merge lacks a macro's LEF" >&2; rm -f $@; exit 1; }
	@tail -n 1 $(METAL_LOGS)/9_gds.log

# Parasitics of each corner, for the project's checks.
$(METAL_DIR)/parasitics/%.spef: $(METAL_ODB) eco/extract.tcl $(ECO_COMMON)
	$(call metal_run,eco/extract.tcl,extract_$*,ECO_DB=$< ECO_CORNER=$* ECO_SPEF=$@)

.PRECIOUS: $(METAL_DIR)/parasitics/%.spef

.PHONY: metal-eco
metal-eco: $(METAL_DEF) $(METAL_NETLIST) $(METAL_NETLIST_PG) $(METAL_GDS) metal-eco-synth

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The resynthesized patched RTL and the changed layout's netlist are each
# proved equal to the patched RTL, with scan shift held off. Both proofs run
# in a make of the patched RTL, which names the reference.
.PHONY: equiv-metal-eco test-equiv-metal-eco equiv-given test-equiv-given
equiv-metal-eco: metal-eco
	$(MAKE) --no-print-directory $(METAL_VARIABLES) equiv-synth
	$(MAKE) --no-print-directory $(METAL_VARIABLES) GIVEN_NETLIST=$(METAL_NETLIST) equiv-given

# A copy of the changed netlist with one gate near an output changed must be
# found unequal (exit 1).
test-equiv-metal-eco: metal-eco
	$(MAKE) --no-print-directory $(METAL_VARIABLES) GIVEN_NETLIST=$(METAL_NETLIST) test-equiv-given

GIVEN_DIR         = $(EQUIV_DIR)/given
GIVEN_COPY        = $(GIVEN_DIR)/netlists/$(TOP)_given.v
GIVEN_DAMAGED     = $(GIVEN_DIR)/netlists/$(TOP)_damaged.v

equiv-given: $(EQUIV_REF)
	@test -f "$(GIVEN_NETLIST)" || { echo "make: no netlist $(GIVEN_NETLIST)" >&2; exit 1; }
	@mkdir -p $(dir $(GIVEN_COPY))
	@$(call equiv_ports_off,$(GIVEN_NETLIST),$(GIVEN_COPY))
	@$(call equiv_prove,$(GIVEN_DIR)/proof,$(TOP),$(EQUIV_REF),$(GIVEN_COPY))

test-equiv-given: $(EQUIV_REF)
	@test -f "$(GIVEN_NETLIST)" || { echo "make: no netlist $(GIVEN_NETLIST)" >&2; exit 1; }
	@mkdir -p $(dir $(GIVEN_COPY))
	@$(call equiv_ports_off,$(GIVEN_NETLIST),$(GIVEN_COPY))
	python3 tests/equiv_eco/damage_port_gate.py $(GIVEN_COPY) $(GIVEN_DAMAGED)
	@status=0; \
	$(call equiv_prove,$(GIVEN_DIR)/damaged,$(TOP),$(EQUIV_REF),$(GIVEN_DAMAGED)) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "test-equiv: PASS, the damaged copy of $(notdir $(GIVEN_NETLIST)) is found unequal"; \
	else \
	    echo "test-equiv: FAIL, the damaged copy of $(notdir $(GIVEN_NETLIST)) gave exit $$status where 1 is due" >&2; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Bench of the change
# ----------------------------------------------------------------------------

# The revision's vectors are the generator's output with the patched model,
# and must match it but for the command in their first line.
METAL_CASES      ?= tests/cases/metal

.PHONY: check-metal-cases test-check-metal-cases test-metal-rejected
check-metal-cases: metal-eco-sources
	@rm -rf $(METAL_DIR)/cases && mkdir -p $(METAL_DIR)/cases
	python3 tests/cases/gen_cases.py --model $(METAL_MODEL_DIR) --out $(METAL_DIR)/cases
	@test -n "$$(ls $(METAL_CASES))" || { echo "check-metal-cases: $(METAL_CASES) is empty" >&2; exit 1; }
	@diff -q <(ls $(METAL_CASES)) <(ls $(METAL_DIR)/cases) > /dev/null \
	    || { echo "check-metal-cases: $(METAL_CASES) holds other files than the generator writes" >&2; exit 1; }
	@for file in $$(ls $(METAL_DIR)/cases); do \
	    cmp -s <(tail -n +2 $(METAL_CASES)/$$file) <(tail -n +2 $(METAL_DIR)/cases/$$file) \
	        || { echo "check-metal-cases: $(METAL_CASES)/$$file differs from the patched model's" >&2; exit 1; }; \
	done
	@echo "check-metal-cases: $(METAL_CASES) matches the patched model"

# A copy with one word of the edges run's script changed from 0x10 to 0 must
# fail.
test-check-metal-cases: metal-eco-sources
	@rm -rf build/test_metal_cases && cp -r tests/cases/metal build/test_metal_cases
	python3 -c "import sys; p = sys.argv[1]; t = open(p).read(); \
	    assert t.count('00000010') >= 1, 'no STATUS value 0x10 in ' + p; \
	    open(p, 'w').write(t.replace('00000010', '00000000', 1))" build/test_metal_cases/edges_script.hex
	@! $(MAKE) --no-print-directory check-metal-cases METAL_CASES=build/test_metal_cases \
	    > build/test_metal_cases.log 2>&1 \
	    || { echo "test-check-metal-cases: the stale copy passed" >&2; exit 1; }
	@grep -q 'edges_script.hex differs' build/test_metal_cases.log \
	    || { echo "test-check-metal-cases: failed for another reason" >&2; cat build/test_metal_cases.log; exit 1; }
	@echo "test-check-metal-cases: a changed word fails as it must"

# The patched bench must pass on the patched RTL and fail on each wrong copy
# of the register file in tests/cases/rejected_*.patch.
test-metal-rejected:
	bash tests/rejected/run.sh --build "$(SIM_BUILD)" --jobs $(SIGNOFF_CORES) --out build/test_metal_rejected
