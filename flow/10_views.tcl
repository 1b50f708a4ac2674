# ============================================================================
# 10_views.tcl : hand-off views of one revision of the block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set views   $::env(VIEWS_DIR)
set job     $::env(VIEW_JOB)
set corner  [env_or VIEW_CORNER ""]
set mode    [env_or VIEW_MODE func]
set prefix  [expr {$mode eq "func" ? $design : "${design}_$mode"}]
set routed  [env_or VIEW_DB ""]

# Corner          RC rules
set rc_corners {
    ss_100C_1v60  max
    tt_025C_1v80  nom
    ff_n40C_1v95  min
}

proc cell_lib {corner} {
    return $::kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's calibre rules are those that sign-off extracts with.
if {$job eq "extract"} {
    set_thread_count $threads
    read_db $routed

    set rc [dict get $rc_corners $corner]
    extract_parasitics -ext_model_file \
        $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $views/${design}_$corner.spef
}

# ----------------------------------------------------------------------------
# Timing view of one mode at one corner
# ----------------------------------------------------------------------------

# Each corner gets a session of its own. With several corners loaded the
# fast view takes the slow clock-to-output, which hides hold misses at the
# chip.
if {$job eq "timing"} {
    set_thread_count $threads
    read_liberty [cell_lib $corner]
    read_liberty $sram_lib
    read_db $routed

    # write_timing_model can count the clock port's driving cell into every
    # arc, so set_driving_cell is turned off while the constraints are read.
    # A filtered copy would not serve, because the ECO's constraints source
    # the base file.
    rename set_driving_cell views_set_driving_cell
    proc set_driving_cell {args} {
        incr ::driving_cells_skipped
    }
    set ::driving_cells_skipped 0
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
    puts "views: $::driving_cells_skipped set_driving_cell commands left out"

    read_spef $views/${design}_$corner.spef

    report_worst_slack -max
    report_worst_slack -min

    write_timing_model -library_name ${prefix}_$corner $views/${prefix}_$corner.lib
}

# ----------------------------------------------------------------------------
# Constraints with plain numbers
# ----------------------------------------------------------------------------

# With all three corners and their parasitics loaded, every port budget is
# written against the register nearest the mean clock arrival at each of
# them, as a plain delay and reference pin.
if {$job eq "constraints"} {
    set_thread_count $threads
    define_corners {*}[dict keys $rc_corners]
    foreach name [dict keys $rc_corners] {
        read_liberty -corner $name [cell_lib $name]
        read_liberty -corner $name $sram_lib
    }
    read_db $routed
    foreach name [dict keys $rc_corners] {
        read_spef -corner $name $views/${design}_$name.spef
    }

    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    write_sdc -digits 4 $views/$prefix.sdc

    # write_sdc names the library of the first corner in every cell
    # reference. The names are dropped so that the file reads at any corner.
    set file [open $views/$prefix.sdc]
    set text [read $file]
    close $file
    regsub -all -- {-library \S+ } $text {} text
    regsub -all -- {get_lib_cells \{[^/{}]+/} $text "get_lib_cells \{*/" text
    set file [open $views/$prefix.sdc w]
    puts -nonewline $file $text
    close $file
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole die, because the
# chip routes nothing across it.
if {$job eq "abstract"} {
    read_db $routed
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# ----------------------------------------------------------------------------
# Check of the abstract and timing views
# ----------------------------------------------------------------------------

# Read by OpenROAD against the routed DEF. The functional views need an arc
# to every port but those in VIEW_UNTIMED, and the shift views to those in
# VIEW_SHIFT_TIMED. A bus name stands for all its bits.
if {$job eq "check_views"} {
    set faults {}

    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_def $::env(VIEW_DEF)
    set block [ord::get_db_block]
    set die   [$block getDieArea]

    read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "views: $views/$design.lef has no macro $design"
    }

    # Size and pins
    set size     [list [microns [$master getWidth]] [microns [$master getHeight]]]
    set die_size [list [microns [$die dx]] [microns [$die dy]]]
    if {$size ne $die_size} {
        lappend faults "LEF size $size differs from the die $die_size"
    }

    set ports {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            lappend faults "LEF lacks pin $name"
            continue
        }
        if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
            lappend faults "LEF pin $name is [$mterm getIoType] [$mterm getSigType]"
        }
        if {[llength [$mterm getMPins]] == 0} {
            lappend faults "LEF pin $name has no shape"
        }
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend ports $name
        }
    }
    if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
        lappend faults "LEF has [llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports"
    }
    puts "views: LEF $size um, [llength [$master getMTerms]] pins"

    # Ports and arcs of each view
    set untimed [env_or VIEW_UNTIMED ""]
    set shifted [env_or VIEW_SHIFT_TIMED ""]
    foreach name [dict keys $rc_corners] {
        foreach view [list ${design}_$name ${design}_shift_$name] {
            read_liberty $views/$view.lib
            set cell [get_lib_cells $view/$design]
            set arcs [$cell timing_arc_sets]
            set timed {}
            foreach arc $arcs {
                dict set timed [[$arc to] name] 1
            }
            puts "views: $view.lib [llength $arcs] arc sets"

            foreach port $ports {
                set bus [regsub {\[[0-9]+\]$} $port {}]
                if {$view eq "${design}_$name"} {
                    set due [expr {$port ni $untimed && $bus ni $untimed}]
                } else {
                    set due [expr {$port in $shifted || $bus in $shifted}]
                }
                if {[$cell find_liberty_port $port] eq "NULL"} {
                    lappend faults "$view.lib lacks port $port"
                } elseif {$due && ![dict exists $timed $port]} {
                    lappend faults "$view.lib has no arc to $port"
                }
            }
        }
    }

    foreach fault $faults {
        puts "views: $fault"
    }
    if {[llength $faults] > 0} {
        error "views: [llength $faults] faults in the abstract and timing views"
    }
}

# ----------------------------------------------------------------------------
# Check of the constraints and parasitics
# ----------------------------------------------------------------------------

# Read by OpenSTA on the routed netlist, where every message counts as a
# fault.
proc timer_messages {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        append text $result
    }
    return $text
}

# Clocks, uncertainties, transition limits and case analysis, as the timer
# writes them
proc revision_lines {file} {
    set channel [open $file]
    set lines {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(create_clock|set_clock_uncertainty|set_max_transition|set_case_analysis) } $line]} {
            lappend lines $line
        }
    }
    close $channel
    return [lsort $lines]
}

if {$job in {source_constraints check_constraints check_parasitics}} {
    read_liberty [cell_lib tt_025C_1v80]
    read_liberty $sram_lib
    read_verilog $views/$design.v
    link_design $design
    set messages {}
    set work $::env(VIEWS_WORK)
}

# The revision's own constraints, written back by the timer for comparison
if {$job eq "source_constraints"} {
    read_sdc $::env(VIEW_SDC)
    write_sdc -digits 4 $work/source_$prefix.sdc
    puts "views: [file tail $::env(VIEW_SDC)] written back for $prefix.sdc"
}

# The view must set the same clocks, hold and setup uncertainty, transition
# limits and case analysis as the revision's constraints, so a view written
# from the other revision's constraints fails here.
if {$job eq "check_constraints"} {
    append messages [timer_messages [list read_sdc $views/$prefix.sdc]]
    append messages [timer_messages {check_setup -no_input_delay -no_output_delay}]
    puts "views: $prefix.sdc [llength [all_clocks]] clocks"

    write_sdc -digits 4 $work/read_$prefix.sdc
    set expected [revision_lines $work/source_$prefix.sdc]
    set found    [revision_lines $work/read_$prefix.sdc]
    foreach line $expected {
        if {$line ni $found} {
            append messages "$prefix.sdc lacks: $line\n"
        }
    }
    foreach line $found {
        if {$line ni $expected} {
            append messages "$prefix.sdc also has: $line\n"
        }
    }
    if {[lsearch -glob $found {set_clock_uncertainty -hold *}] < 0} {
        append messages "$prefix.sdc sets no hold uncertainty\n"
    }
    foreach line [lsearch -all -inline -regexp $found {^set_(clock_uncertainty -hold|max_transition) }] {
        puts "views: $line"
    }
}

if {$job eq "check_parasitics"} {
    foreach name [dict keys $rc_corners] {
        set spef $views/${design}_$name.spef
        append messages [timer_messages [list read_spef $spef]]
        puts "views: [file tail $spef] read"
    }
}

if {$job in {check_constraints check_parasitics}} {
    if {[string trim $messages] ne ""} {
        puts $messages
        error "views: the timer reported the messages above"
    }
}
