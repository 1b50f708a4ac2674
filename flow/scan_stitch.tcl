# ============================================================================
# scan_stitch.tcl : scan chains ordered and stitched by location
# ============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Clock of each flop
# ----------------------------------------------------------------------------

# Follows a clock net back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_port {net} {
    global clock_cache
    if {[info exists clock_cache($net)]} {
        return $clock_cache($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set cell   [[$driver getMaster] getName]
            if {[regexp {__(sdlclkp|dlclkp)_} $cell]} {
                set input [$driver findITerm CLK]
            } elseif {[regexp {__(clkbuf|buf|clkinv|inv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d)_} $cell]} {
                set input [$driver findITerm A]
            } else {
                break
            }
            set upstream [$input getNet]
            if {$upstream ne "NULL" && $upstream ne ""} {
                set port [clock_port $upstream]
            }
        }
    }
    set clock_cache($net) $port
    return $port
}

# Position along a Hilbert curve over a square grid of 2^order cells.
proc hilbert_index {x y order} {
    set side  [expr {1 << $order}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc is_scan_flop {inst} {
    return [regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]
}

# A flop whose output reaches the data pin of another flop through wire or
# buffers alone may be the first stage of a synchronizer, and must not drive
# a scan output.
proc feeds_flop_data {net {depth 0}} {
    if {$net eq "NULL" || $net eq "" || $depth > 8} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "D" && [is_scan_flop $load]} {
            return 1
        }
        if {$pin eq "A" && [regexp {__(clkbuf|buf|inv|clkinv|dlygate4sd\d|dlymetal6s\d+s)_} [[$load getMaster] getName]]} {
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [feeds_flop_data [$output getNet] [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc find_or_create_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Flops by clock, in curve order
# ----------------------------------------------------------------------------

set die    [$block getDieArea]
set extent [expr {max([$die dx], [$die dy])}]
set order  10
set cell   [expr {double($extent) / (1 << $order) + 1}]

array set domain_flops {}
set unclocked {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set falling 0
    if {$clock_pin eq "NULL" || $clock_pin eq ""} {
        set clock_pin [$inst findITerm CLK_N]
        set falling 1
    }
    set port [clock_port [$clock_pin getNet]]
    if {$port eq ""} {
        lappend unclocked [$inst getName]
        continue
    }
    lassign [$inst getLocation] x y
    set index [hilbert_index [expr {int($x / $cell)}] [expr {int($y / $cell)}] $order]
    lappend domain_flops($port) [list $index $falling $inst]
    set flop_clock([$inst getName]) [[$clock_pin getNet] getName]
}
if {[llength $unclocked]} {
    error "scan: [llength $unclocked] flops reach no clock port, first [lindex $unclocked 0]"
}
foreach port [array names domain_flops] {
    if {$port ni {clk reg_clk}} {
        error "scan: [llength $domain_flops($port)] flops on unexpected clock $port"
    }
}

# Ordered by gate, the flops of each clock net (a gate's output, or the
# clock itself) stay together, and the nets follow one another in the curve
# order of their flops' median. A chain then crosses from one gate to the
# next once for each gate that it holds.
if {$scan_order eq "gate"} {
    set span [expr {1 << (2 * $order)}]
    foreach port [array names domain_flops] {
        array unset by_net
        foreach member $domain_flops($port) {
            lappend by_net($flop_clock([[lindex $member 2] getName])) $member
        }
        set nets {}
        foreach net [array names by_net] {
            set members [lsort -integer -index 0 $by_net($net)]
            set by_net($net) $members
            lappend nets [list [lindex $members [expr {[llength $members] / 2}] 0] $net]
        }
        set ranked {}
        set rank 0
        foreach entry [lsort -integer -index 0 [lsort -index 1 $nets]] {
            foreach member $by_net([lindex $entry 1]) {
                lappend ranked [lreplace $member 0 0 [expr {$rank * $span + [lindex $member 0]}]]
            }
            incr rank
        }
        set domain_flops($port) $ranked
        puts [format "scan: %d flops on %s ordered by %d clock nets" [llength $ranked] $port $rank]
    }
} elseif {$scan_order ne "location"} {
    error "scan: unknown scan_order $scan_order"
}

# One chain for each scan_in port. The last takes the reg_clk flops, the
# others share the clk flops.
set scan_chains [llength [get_ports {scan_in[*]}]]
if {$scan_chains < 2 || $scan_chains != [llength [get_ports {scan_out[*]}]]} {
    error "scan: $scan_chains scan inputs against [llength [get_ports {scan_out[*]}]] scan outputs"
}
set chain_plan [list clk 0 [expr {$scan_chains - 1}] reg_clk [expr {$scan_chains - 1}] $scan_chains]

set chains {}
foreach {port first_chain end_chain} $chain_plan {
    set flops  [lsort -integer -index 0 $domain_flops($port)]
    set total  [llength $flops]
    set number [expr {$end_chain - $first_chain}]
    set needed [expr {($total + $scan_max_length - 1) / $scan_max_length}]
    if {$needed > $number} {
        error "scan: $total flops on $port need $needed chains of at most $scan_max_length, the scan ports give $number"
    }
    set start  0
    for {set chain $first_chain} {$chain < $end_chain} {incr chain} {
        set size [expr {$total / $number + (($chain - $first_chain) < ($total % $number) ? 1 : 0)}]
        if {$size > $scan_max_length} {
            error "scan: chain $chain would hold $size flops, over $scan_max_length"
        }
        set members [lrange $flops $start [expr {$start + $size - 1}]]
        incr start $size

        # Falling-edge flops go first in the chain, so that no rising-edge
        # flop feeds one within the same cycle.
        set ordered {}
        foreach falling {1 0} {
            foreach member $members {
                if {[lindex $member 1] == $falling} {
                    lappend ordered [lindex $member 2]
                }
            }
        }

        # The last flop must not be a synchronizer's first stage.
        for {set tail [expr {[llength $ordered] - 1}]} {$tail >= 0} {incr tail -1} {
            if {![feeds_flop_data [[[lindex $ordered $tail] findITerm Q] getNet]]} {
                break
            }
        }
        if {$tail < 0} {
            error "scan: chain $chain has no flop that may end it"
        }
        set last    [lindex $ordered $tail]
        set ordered [lreplace $ordered $tail $tail]
        lappend ordered $last

        lappend chains [list $chain $port $ordered]
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set and_master [$db findMaster sky130_fd_sc_hd__and2_1]
set record     [open $results/scan_chains.txt w]

foreach entry $chains {
    lassign $entry chain port flops

    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set input_net  [$input_port getNet]
    if {$input_net eq "NULL" || $input_net eq ""} {
        set input_net [find_or_create_net "scan_in\[$chain\]"]
        $input_port connect $input_net
    }

    set previous $input_net
    set position 0
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set output [$flop findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL" || $previous eq ""} {
            set previous [find_or_create_net "[$flop getName]_scan_q"]
            $output connect $previous
        }
        puts $record "$chain $position $port [$flop getName]"
        incr position
    }

    # The scan output is the last flop gated by scan_en, so it stays low in
    # functional mode. The port leaves the tie that drove it, and a buffer
    # left without a load goes too.
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$output_port getNet]
    if {$old_net ne "NULL" && $old_net ne ""} {
        $output_port disconnect
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
            foreach iterm [$old_net getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                set used 0
                foreach pin [$tie getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne ""} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $tie
                }
            }
            odb::dbNet_destroy $old_net
        } elseif {[$old_net getName] eq "scan_out\[$chain\]"} {
            $old_net rename "scan_out_tie_$chain"
        }
    }
    set output_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $output_port connect $output_net

    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable
    [$gate findITerm X] connect $output_net
    lassign [[lindex $flops end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    puts [format "scan: chain %2d on %-7s %5d flops" $chain $port [llength $flops]]
}
close $record

connect_supplies
