# ============================================================================
# 3_finish.tcl : fill, supplies and hand-off files of the ECO
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage_in   [need_env ECO_STAGE_IN]
set stage_db   [need_env ECO_STAGE_DB]
set final_def  [need_env ECO_DEF]
set final_v    [need_env ECO_NETLIST]
set final_pg_v [need_env ECO_NETLIST_PG]

set_thread_count $threads
read_libraries
read_db $stage_in
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# The base's fill cells, in the gaps that the ECO left.
set fill_cells {
    sky130_fd_sc_hd__fill_8
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}
filler_placement $fill_cells
connect_supplies
check_placement -verbose

set fill 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        incr fill
    }
}
puts "eco: $fill fill cells placed, supplies connected"

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

write_db  $stage_db
write_def $final_def
write_verilog -remove_cells $fill_cells $final_v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $final_pg_v
