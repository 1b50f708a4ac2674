# ============================================================================
# pac_eco_func.sdc : functional mode constraints of the next stepping
# ============================================================================

# The base constraints are read as they stand, so that the two steppings
# differ only in the lines below. Every tool reads the constraints from the
# repository root.
source constraints/pac_func.sdc

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Aging guard band of the foundry
set_clock_uncertainty -hold 0.06 [all_clocks]

# ----------------------------------------------------------------------------
# Transition
# ----------------------------------------------------------------------------

set_max_transition 1.0 [current_design]
set_max_transition -clock_path 1.0 [all_clocks]
