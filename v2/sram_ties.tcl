# ============================================================================
# sram_ties.tcl : a tie cell of its own for each SRAM
# ============================================================================

# Synthesis ties the SRAMs' port 1 read inputs, and the table banks' write
# mask, to two tie cells shared with the rest of the design, and the
# placer's timing repair then buffers those constant nets across the die.
# After detailed placement every tied SRAM input is moved onto the LO or HI
# net of a conb_1 of its own SRAM, placed on the row nearest the SRAM's
# port 1 corner, and the buffers, inverters and tie cells left without
# loads are removed. No other cell is moved, and the reset tree's
# legalization that follows places the new tie cells.
#
# The new nets are kept under dont_touch, which stops the later repairs from
# splitting or buffering them. This is safe because a constant net starts no
# timing path, and its slew depends only on where the tie cell stands. The
# closing rounds clear every dont_touch when they finish, and they buffer a
# net only where their survey finds a pin over their threshold.

set tie_master [[ord::get_db] findMaster $tie_cell]
set block      [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constants on the nets
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_tie {inst} {
    return [string match *__conb_* [[$inst getMaster] getName]]
}

proc is_buffer_or_inverter {inst} {
    return [regexp {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv)_[0-9]+$} [[$inst getMaster] getName]]
}

# The value held on a net, traced up through buffers and inverters to a tie
# cell, or nothing if the net is not tied. The library names an inverting
# output Y and a buffer's output X.
proc tied_value {net} {
    set inverted 0
    while {$net ne "NULL" && $net ne "" && [set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        set pin  [[$driver getMTerm] getName]
        if {[is_tie $inst]} {
            return [expr {($pin eq "HI") ^ $inverted}]
        }
        if {![is_buffer_or_inverter $inst]} {
            return ""
        }
        if {$pin eq "Y"} {
            set inverted [expr {!$inverted}]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Place of the tie cell
# ----------------------------------------------------------------------------

# The port 1 pins sit near one side edge of the macro. Of the two corners on
# that side, the row nearest to either one takes the tie cell, on the site
# nearest the corner.
proc port_corners {macro pins} {
    set box [$macro getBBox]
    set sum 0
    foreach iterm $pins {
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2}]
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set x [expr {$sum / [llength $pins] > $middle ? [$box xMax] : [$box xMin]}]
    return [list [list $x [$box yMin]] [list $x [$box yMax]]]
}

proc nearest_site {corners width} {
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box  [$row getBBox]
        set step [$row getSpacing]
        set last [expr {[$box xMax] - $width}]
        foreach corner $corners {
            lassign $corner px py
            set x [expr {min(max($px - $width / 2, [$box xMin]), $last)}]
            set x [expr {[$box xMin] + (($x - [$box xMin]) / $step) * $step}]
            set distance [expr {hypot($x + $width / 2 - $px, min(max($py, [$box yMin]), [$box yMax]) - $py)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x [$box yMin] $row]
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------

set old_nets {}
foreach macro [macro_instances] {
    if {![regexp {u_[wt]bank\d+} [$macro getName] bank]} {
        error "sram_ties: no bank name in [$macro getName]"
    }
    set pins [dict create 0 {} 1 {}]
    foreach iterm [$macro getITerms] {
        if {[$iterm isSpecial] || [$iterm isOutputSignal]} {
            continue
        }
        set value [tied_value [$iterm getNet]]
        if {$value ne ""} {
            dict lappend pins $value $iterm
        }
    }
    set all_pins [concat [dict get $pins 0] [dict get $pins 1]]
    if {[llength $all_pins] == 0} {
        error "sram_ties: [$macro getName] has no tied input"
    }

    set tie [odb::dbInst_create $block $tie_master sram_tie_$bank]
    set counts {}
    foreach value {0 1} output {LO HI} {
        if {[llength [dict get $pins $value]] == 0} {
            continue
        }
        set net [odb::dbNet_create $block sram_tie_${bank}_[string tolower $output]]
        [$tie findITerm $output] connect $net
        foreach iterm [dict get $pins $value] {
            lappend old_nets [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
        }
        set_dont_touch [get_nets [$net getName]]
        lappend counts "[llength [dict get $pins $value]] $output"
    }

    lassign [nearest_site [port_corners $macro $all_pins] [$tie_master getWidth]] distance x y row
    $tie setOrient [$row getOrient]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    puts [format "sram_ties: %-18s %-18s %s, at (%.2f, %.2f) on %s, %.1f um from its corner" \
        [$tie getName] [$macro getName] [join $counts ", "] [microns $x] [microns $y] \
        [$row getName] [microns $distance]]
}

# ----------------------------------------------------------------------------
# Cells left without loads
# ----------------------------------------------------------------------------

# The placer's buffers and inverters that fed only SRAM inputs go, and so
# does a shared tie cell left with no load on either output.
proc has_loads {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

set removed_buffers 0
set removed_ties    0
set nets [lsort -unique $old_nets]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[has_loads $net] || [set driver [net_driver $net]] eq ""} {
        continue
    }
    set inst [$driver getInst]
    if {[is_buffer_or_inverter $inst]} {
        set input [[$inst findITerm A] getNet]
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
        incr removed_buffers
        if {$input ne "NULL" && $input ne "" && [lsearch -exact $nets $input] < 0} {
            lappend nets $input
        }
    } elseif {[is_tie $inst]} {
        odb::dbNet_destroy $net
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isSpecial] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            incr removed_ties
        }
    }
}

connect_supplies
puts "sram_ties: [llength [macro_instances]] tie cells made, $removed_buffers buffers and inverters\
      and $removed_ties shared tie cells removed"
