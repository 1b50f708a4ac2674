# ============================================================================
# tools.mk : tool commands of the build
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

SYNTH          := gatesyn
PNR            := laypnr -no_init -no_splash -exit
SIM            := poppy sim
SIM_BUILD      := poppy verilate
EQUIV          := eqcheck

SYNTH_THREADS  ?= 8
PNR_THREADS    ?= 2

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT   := tools/synth.tcl

# $(call synthesize,TOP,OUT,SDC,PARAMETERS,RESETS,FILES)
synthesize = $(SYNTH) $(SYNTH_SCRIPT) -top $(1) -out $(2) -sdc $(3) \
             -threads $(SYNTH_THREADS) \
             $(if $(CLOCK_GATE_BITS),-clock_gating $(CLOCK_GATE_BITS)) \
             $(foreach value,$(4),-parameter $(value)) \
             $(foreach value,$(5),-reset $(value)) \
             $(6)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# $(call place_and_route,SCRIPT,LOG)
place_and_route = $(PNR) -threads $(PNR_THREADS) -log $(2) $(1)

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

TOOL_VERSIONS  = $(SYNTH) --version; laypnr -version; poppy --version; $(EQUIV) --version
