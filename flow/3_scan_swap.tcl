# ============================================================================
# 3_scan_swap.tcl : flops replaced by their mux-D scan twins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_power

# ----------------------------------------------------------------------------
# Twins
# ----------------------------------------------------------------------------

set twins {
    dfxtp  sdfxtp
    dfrtp  sdfrtp
    dfstp  sdfstp
    dfrtn  sdfrtn
    dfrbp  sdfrbp
    dfsbp  sdfsbp
    dfxbp  sdfxbp
    dfbbp  sdfbbp
    dfbbn  sdfbbn
    edfxtp sedfxtp
    edfxbp sedfxbp
}

set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The masters differ in their pin lists, so every flop is rebuilt under its
# own name, place and connections, and its scan enable joins scan_en. The
# scan data pins stay open until the chains are stitched after placement.
set swapped 0
set count   [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__([a-z]+)_(\d+)$} [$master getName] -> kind size]} {
        continue
    }
    if {![dict exists $twins $kind]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__[dict get $twins $kind]_$size]
    if {$twin eq "NULL" || $twin eq ""} {
        set twin [$db findMaster sky130_fd_sc_hd__[dict get $twins $kind]_1]
    }
    if {$twin eq "NULL" || $twin eq ""} {
        error "scan: no scan twin for [$master getName]"
    }

    set name   [$inst getName]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $flop setOrient $orient
        $flop setLocation $x $y
        $flop setPlacementStatus $status
    }

    incr swapped
    dict incr count [$twin getName]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Gates that synthesis infers come with their test enable tied low. Each is
# moved to scan_en so that every gate passes the clock in shift, and a tie
# cell left without loads is removed.
set gates 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    set test [$inst findITerm SCE]
    set tie  [$test getNet]
    if {$tie eq $enable} {
        continue
    }
    $test disconnect
    $test connect $enable
    incr gates
    if {$tie eq "NULL" || $tie eq "" || [llength [$tie getITerms]] != 1} {
        continue
    }
    set cell [[lindex [$tie getITerms] 0] getInst]
    if {![string match sky130_fd_sc_hd__conb_* [[$cell getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && ![$iterm isSpecial]} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$loads == 0} {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne "" && ![$iterm isSpecial]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $cell
    }
}
if {$gates} {
    puts "scan: $gates inferred clock gates moved to scan_en"
}

connect_supplies

dict for {master number} $count {
    puts [format "scan: %-28s %6d" $master $number]
}
puts "scan: $swapped flops swapped"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

save_stage 3_scan
