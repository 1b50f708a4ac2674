# ============================================================================
# extract.tcl : parasitics of a routed database at one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set db     [need_env ECO_DB]
set corner [need_env ECO_CORNER]
set spef   [need_env ECO_SPEF]

set_thread_count $threads
read_db $db

# The platform's technology LEF gives the cuts no resistance, so each takes
# the value of the kit's own technology LEF, as sign-off does.
set kit_tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set input [open $kit_tech_lef]
set layer ""
set cuts 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
        set layer_type($layer) $type
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]
              && $layer ne "" && [info exists layer_type($layer)] && $layer_type($layer) eq "CUT"} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer ne "NULL"} {
            $tech_layer setResistance $ohms
            incr cuts
        }
    }
}
close $input
if {$cuts == 0} {
    error "eco: no cut resistance found in $kit_tech_lef"
}

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [corner_rules $corner]
write_spef $spef
puts "eco: $corner parasitics of $db written to $spef"
