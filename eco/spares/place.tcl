# ============================================================================
# place.tcl : spare cell groups in the free sites of the ECO
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set start_db  [need_env SPARES_START]
set stage_db  [need_env SPARES_STAGE_DB]
set plan_file [need_env SPARES_PLAN]

set_thread_count $threads
read_libraries
read_db $start_db
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Fill goes back in after routing, and only the tie nets are new.
remove_fillers
global_route -start_incremental

source [file join [file dirname [info script]] groups.tcl]

# ----------------------------------------------------------------------------
# Checks and global route
# ----------------------------------------------------------------------------

check_placement -verbose

global_route -end_incremental

write_db $stage_db
