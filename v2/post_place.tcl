# ============================================================================
# post_place.tcl : SRAM tie cells and the core reset tree
# ============================================================================

# Both change a few nets of the placed design, after the placer's repair and
# the setup repair of placement, so that the placement itself stays as the
# placer left it. The reset tree's legalization also places the ties.
source v2/sram_ties.tcl
source v2/reset_tree.tcl
