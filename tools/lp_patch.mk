# ============================================================================
# lp_patch.mk : simulator calls of the pac_lp patch checks
# ============================================================================

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The grade's lockstep call with a compile cache, so that the runs of one
# bench share one build.
# $(call lp_sim,TOP,FILES,INCLUDE_DIRS,CACHE_DIR)
lp_sim             = $(call lockstep_sim,$(1),$(2),$(3)) --cache $(4)

# A bench without the cell models, compiled and run in one call.
# $(call lp_sim_plain,TOP,FILES)
lp_sim_plain       = $(SIM) $(2) --top $(1)
