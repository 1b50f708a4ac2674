# ============================================================================
# grade_patch.mk : tool calls of the grade patch proofs and lockstep runs
# ============================================================================

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

LOCKSTEP_KIT      := $(PDK_ROOT)/sky130A/libs.ref
LOCKSTEP_MODELS   := $(LOCKSTEP_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
                     $(LOCKSTEP_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                     $(LOCKSTEP_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One call compiles and runs in four states, with the plusargs appended.
# $(call lockstep_sim,TOP,FILES,INCLUDE_DIRS)
lockstep_sim       = $(SIM) --threads 1 --build-threads 1 -DFUNCTIONAL -DUNIT_DELAY= \
                     $(foreach model,$(LOCKSTEP_MODELS),-v $(model)) \
                     $(foreach dir,$(3),-I$(dir)) $(2) --top $(1)

# The same, with $error left out of the exit status, for runs in which the
# testbench's own checks are expected to fail and a log line decides.
# $(call lockstep_sim_loose,TOP,FILES,INCLUDE_DIRS)
lockstep_sim_loose = $(call lockstep_sim,$(1),$(2),$(3)) --error-exit 0

# ----------------------------------------------------------------------------
# Module proofs
# ----------------------------------------------------------------------------

# A patch may recode the registers of a module, and from an arbitrary start
# the checker then finds no relation between the two designs. The job of a
# module proof is the base job with the module's resets named, so that both
# designs start from reset.
# $(call patch_proof_job,OUT,BASE_JOB,NAME=VALUE ..)
patch_proof_job    = { cat $(2); \
                       echo ''; \
                       echo 'reset:               $(call equiv_map,$(3))'; \
                       echo 'reset_cycles:        2'; } > $(1)
