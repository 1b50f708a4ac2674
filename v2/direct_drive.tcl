# ============================================================================
# direct_drive.tcl : small clock gates drive their flops directly
# ============================================================================

# Sourced before the clock tree is built. The tree builder gives every
# inferred gate a subtree, even for eight flops. A gate whose flops with
# their wire load it at most 35 fF drives them without one, as an
# sdlclkp_4: that keeps its output under the tree's 0.2 ns build target at
# ss_100C_1v60 and the register clock pins under 150 ps at tt_025C_1v80.
# Its net is kept as it is, so the builder balances the gate with the
# delay of its own net against the rest of the tree.

set direct_load_limit  0.035
set direct_wire_cap    2.15e-4
set direct_wire_factor 1.5
set direct_gate_master sky130_fd_sc_hd__sdlclkp_4

set block [ord::get_db_block]
set direct_master [[ord::get_db] findMaster $direct_gate_master]

# ----------------------------------------------------------------------------
# Loads of a gate
# ----------------------------------------------------------------------------

# Flop clock pins on a gate's net, or nothing if the net has another load.
proc flop_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__s(e)?df} $master] || [[$iterm getMTerm] getName] ne "CLK"} {
            return {}
        }
        lappend sinks $iterm
    }
    return $sinks
}

proc pin_capacitance {master pin} {
    global pin_cap_cache
    if {![info exists pin_cap_cache($master/$pin)]} {
        set pin_cap_cache($master/$pin) [get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance]
    }
    return $pin_cap_cache($master/$pin)
}

# ----------------------------------------------------------------------------
# Choice of gates
# ----------------------------------------------------------------------------

set direct_gates   0
set direct_flops   0
set direct_nets    {}
file mkdir $::results/reports
set report [open $::results/reports/direct_drive.tsv w]
puts $report "# gate\tflops\tpin load (pF)\twire load (pF)\tchosen"

set inferred_gates {}
foreach inst [$block getInsts] {
    if {[string match *clockgate* [$inst getName]] && [string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend inferred_gates $inst
    }
}

foreach gate $inferred_gates {
    set net [[$gate findITerm GCLK] getNet]
    set sinks [flop_sinks $net]
    if {[llength $sinks] == 0} {
        continue
    }

    set pin_load 0.0
    set xs {}
    set ys {}
    foreach sink $sinks {
        set pin_load [expr {$pin_load + [pin_capacitance [[[$sink getInst] getMaster] getName] CLK]}]
        lassign [[$sink getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wire_load [expr {$direct_wire_factor * [microns $span] * $direct_wire_cap}]
    set chosen [expr {$pin_load + $wire_load <= $direct_load_limit}]
    puts $report [format "%s\t%d\t%.4f\t%.4f\t%s" [$gate getName] [llength $sinks] \
        $pin_load $wire_load [expr {$chosen ? "yes" : "no"}]]
    if {!$chosen} {
        continue
    }

    # The gate moves to the middle of its flops, and its net is kept.
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    $gate setLocation [lindex $xs $middle] [lindex $ys $middle]
    $gate swapMaster $direct_master
    lappend direct_nets [$net getName]
    incr direct_gates
    incr direct_flops [llength $sinks]
}
close $report

if {[llength $direct_nets]} {
    set_dont_touch [get_nets $direct_nets]
}
puts [format "direct drive: %d gates drive %d flops directly" $direct_gates $direct_flops]
