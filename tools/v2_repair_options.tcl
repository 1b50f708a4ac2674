# ============================================================================
# v2_repair_options.tcl : laypnr options of version 2's setup repairs
# ============================================================================

# Before detailed routing, laypnr's setup repair sizes every cell together
# for slack and area, and on version 2's placement it sized up 7,425 cells,
# most on paths that had met (RSZ-9969), for under 0.01 ns of failing
# slack. -few_cells keeps the repairs of placement and of the tree stage to
# the cells of failing paths. The route stage keeps the full repair, which
# holds the closing rounds' setup margin.
set place_setup_options {-few_cells}
set cts_setup_options   {-few_cells}
