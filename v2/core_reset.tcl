# ============================================================================
# core_reset.tcl : the core reset net below its synchronizer
# ============================================================================

# The synchronizer's output multiplexer and the inverters and buffers that
# synthesis put below it. One of these nets carries every reset pin, and
# the others feed the unit clock gates' enable logic.
proc core_reset_nets {} {
    set block [ord::get_db_block]
    set sync [$block findInst {u_reset_core.stage2$_DFF_PN0_}]
    if {$sync eq "NULL"} {
        error "core reset: no u_reset_core.stage2 register"
    }

    # Repair may have buffered the register's output.
    set selects {}
    set nets [list [[$sync findITerm Q] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            } elseif {[[$iterm getMTerm] getName] eq "A0" && [regexp {__mux2i?_\d+$} [[$inst getMaster] getName]]} {
                lappend selects $inst
            } elseif {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    if {[llength $selects] != 1} {
        error "core reset: [llength $selects] multiplexers below u_reset_core.stage2, not 1"
    }

    set found {}
    set nets [list [[[lindex $selects 0] findITerm Y] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [regexp {__(inv|clkinv|buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc is_reset_pin {iterm} {
    return [expr {[regexp {^(RESET_B|SET_B)$} [[$iterm getMTerm] getName]]
                  && [regexp {__s?df\w+_\d+$} [[[$iterm getInst] getMaster] getName]]}]
}

proc reset_pin_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        incr count [is_reset_pin $iterm]
    }
    return $count
}

# The net that carries every reset pin, as synthesis left it.
proc core_reset_net {} {
    set found ""
    set total 0
    foreach net [core_reset_nets] {
        set count [reset_pin_count $net]
        incr total $count
        if {$found eq "" || $count > [reset_pin_count $found]} {
            set found $net
        }
    }
    if {$total < 100 || [reset_pin_count $found] != $total} {
        error "core reset: its $total reset pins are not on one net"
    }
    return $found
}
