# ============================================================================
# equiv.mk : equivalence of gate netlists with the RTL
# ============================================================================

# The including Makefile sets EQUIV_LIBS, EQUIV_CLOCKS, EQUIV_HELD (NAME=VALUE
# inputs held during the proof) and EQUIV_HINTS (synthesis stages).

EQUIV_JOB       := tools/equiv.yaml
EQUIV_THREADS   ?= 4
EQUIV_BUDGET_S  ?= 900

# ----------------------------------------------------------------------------
# Job file lists
# ----------------------------------------------------------------------------

equiv_empty     :=
equiv_space     := $(equiv_empty) $(equiv_empty)
equiv_comma     := ,

# $(call equiv_list,WORDS)
equiv_list       = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach word,$(1),'$(word)')))]

# $(call equiv_map,NAME=VALUE ..)
equiv_map        = {$(subst =,: ,$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1))))}

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

# $(call equiv_reference,TOP,OUT,PARAMETERS,REMOVED_PORTS,FILES)
equiv_reference  = $(SYNTH) ref --top $(1) -o $(2) --findings $(2).findings \
                   --language 1364-2005 \
                   $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
                   $(foreach value,$(3),-G $(value)) \
                   $(foreach port,$(4),--remove-port $(port)) \
                   $(5)

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved DIR with copies of its inputs in DIR/in.
# The call is one subshell whose status is the checker's, 0 only for a pass.
# $(call equiv_prove,DIR,TOP,REFERENCE,NETLIST)
equiv_prove      = ( set -e; \
                   ls $(3) $(3).boxes $(4) $(EQUIV_LIBS) > /dev/null; \
                   rm -rf $(1); mkdir -p $(1)/in; \
                   cp $(3) $(3).boxes $(4) $(1)/in/; \
                   sed -e 's|@TOP@|$(2)|g' \
                       -e 's|@REFERENCE@|$(notdir $(3))|g' \
                       -e 's|@NETLIST@|$(notdir $(4))|g' \
                       -e "s|@LIBRARIES@|$(call equiv_list,$(realpath $(EQUIV_LIBS)))|" \
                       -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" \
                       -e "s|@CONSTANTS@|$(call equiv_map,$(EQUIV_HELD))|" \
                       -e "s|@HINTS@|$(call equiv_list,$(realpath $(EQUIV_HINTS)))|" \
                       -e 's|@THREADS@|$(EQUIV_THREADS)|' \
                       -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
                       $(EQUIV_JOB) > $(1)/job.yaml; \
                   cd "$$(realpath $(1))"; \
                   start=$$(date +%s); status=0; \
                   timeout $$(( $(EQUIV_BUDGET_S) + 120 )) $(EQUIV) --config job.yaml \
                       > eqcheck.out 2>&1 || status=$$?; \
                   grep -h 'Verdict:' eqcheck.out | sed 's/.*Verdict: /equiv: $(notdir $(4)): /' \
                       || echo "equiv: $(notdir $(4)): no verdict, exit $$status, see $(1)/eqcheck.out"; \
                   echo "equiv: $(notdir $(4)): $$(( $$(date +%s) - start )) s"; \
                   exit $$status )

# ----------------------------------------------------------------------------
# ECO netlist
# ----------------------------------------------------------------------------

# The ECO's make include gives EQUIV_ECO_NETLIST, EQUIV_ECO_DIR and the
# prerequisites. The scan outputs come off a copy, as for the layout netlist.
.PHONY: equiv-eco
equiv-eco:
	@test -n "$(EQUIV_ECO_NETLIST)" || { echo "equiv-eco: no ECO netlist is named" >&2; exit 1; }
	@mkdir -p $(EQUIV_ECO_DIR)/netlists
	@$(call equiv_ports_off,$(EQUIV_ECO_NETLIST),$(EQUIV_ECO_DIR)/netlists/$(TOP)_eco.v)
	@$(call equiv_prove,$(EQUIV_ECO_DIR)/eco,$(TOP),$(EQUIV_REF),$(EQUIV_ECO_DIR)/netlists/$(TOP)_eco.v)
