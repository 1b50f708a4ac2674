# ============================================================================
# post_place.tcl : an SRAM tie cell of its own, as in version 2
# ============================================================================

# On the shared tie cells the SRAMs' port 1 inputs hang on constant nets
# that run along the macros on met4, and one of them broke sign-off's
# antenna rule. Version 2's tie cells are made here too, and the
# legalization places them.
source v2/sram_ties.tcl

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
