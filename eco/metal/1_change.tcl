# ============================================================================
# 1_change.tcl : STATUS.REJECTED and ID version from spare cells
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set start_db    [need_env METAL_START]
set stage_db    [need_env METAL_STAGE_DB]
set chains_in   [need_env METAL_CHAINS_IN]
set chains_out  [need_env METAL_CHAINS_OUT]
set change_file [need_env METAL_CHANGES]

set_thread_count $threads
read_libraries
read_db $start_db
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "metal: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "metal: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc master_of {inst} {
    return [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "metal: net [$net getName] has no driving cell"
}

# The driving cell, checked against the structure the change was planned on.
proc expect_driver {net pattern} {
    set inst [driver_of $net]
    if {![string match $pattern [master_of $inst]]} {
        error "metal: [$net getName] is driven by [master_of $inst], not $pattern"
    }
    return $inst
}

# Back through buffers to the cell that computes a value.
proc logic_driver {net} {
    set inst [driver_of $net]
    while {[regexp {^(buf|clkbuf)_\d+$} [master_of $inst]]} {
        set inst [driver_of [pin_net $inst A]]
    }
    return $inst
}

# Back through buffers and pairs of inverters to the cell that computes the
# same value.
proc value_driver {net} {
    set inst [driver_of $net]
    while {1} {
        set master [master_of $inst]
        if {[regexp {^(buf|clkbuf)_\d+$} $master]} {
            set inst [driver_of [pin_net $inst A]]
        } elseif {[regexp {^(inv|clkinv)_\d+$} $master]} {
            set before [driver_of [pin_net $inst A]]
            if {![regexp {^(inv|clkinv)_\d+$} [master_of $before]]} {
                return $inst
            }
            set inst [driver_of [pin_net $before A]]
        } else {
            return $inst
        }
    }
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

proc location {inst} {
    return [$inst getLocation]
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Nearest unused spare of a master. Its inputs leave the group's tie net,
# except those named in keep_tied, and it takes the name of its function.
set used_spares {}
proc take_spare {master x y name {keep_tied {}}} {
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]] || [master_of $inst] ne $master} {
            continue
        }
        if {$best eq "" || [distance $inst $x $y] < [distance $best $x $y]} {
            set best $inst
        }
    }
    if {$best eq ""} {
        error "metal: no free spare $master"
    }
    set old_name [$best getName]
    foreach iterm [$best getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni $keep_tied} {
            lappend ::changed_nets [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
    $best rename $name
    lappend ::used_spares [list $old_name $name $master]
    puts "metal: $old_name ($master) becomes $name"
    return $best
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "metal: net $name exists already"
    }
    $net setSigType SIGNAL
    return $net
}

set changed_nets {}
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::changed_nets [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::changed_nets [$net getName]
}

# ----------------------------------------------------------------------------
# Nets of the register file
# ----------------------------------------------------------------------------

# Each STATUS bit is (bit & ~(write & wdata)) | set, built as an a21o whose
# A1 is the nand of the STATUS write decode and its write data bit.
set status0      [find_inst {u_regs.status_reg[0]$_DFF_PP0_}]
set status_next  [expect_driver [pin_net $status0 D] a21o_*]
set status_clear [expect_driver [pin_net $status_next A1] nand2_*]
set wdata0       [pin_net [find_inst {u_regport.hold_wdata[0]$_DFFE_PP_}] Q]
set write_status ""
foreach pin {A B} {
    if {[pin_net $status_clear $pin] ne $wdata0} {
        set write_status [pin_net $status_clear $pin]
    }
}
set write_decode [expect_driver $write_status nor2b_*]
set sel_status   [pin_net $write_decode B_N]
set wdata4       [pin_net [find_inst {u_regport.hold_wdata[4]$_DFFE_PP_}] Q]
set core_reset   [pin_net $status0 RESET_B]
puts "metal: STATUS write [$write_status getName], STATUS select [$sel_status getName]"

# REJECTS counts on the aperture's reject_inc register. Its buffer tree is
# searched for the true copy nearest the register file.
set reject_flop  [find_inst {u_aperture.reject_inc$_DFF_PP0_}]
lassign [location $status0] status_x status_y
set queue [list [list [pin_net $reject_flop Q] 0]]
set reject_inc ""
set reject_dist ""
while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set here [driver_of $net]
    if {!$inverted && ($reject_dist eq "" || [distance $here $status_x $status_y] < $reject_dist)} {
        set reject_inc $net
        set reject_dist [distance $here $status_x $status_y]
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(buf|clkbuf|inv|clkinv)_\d+$} [master_of $load] - kind]} {
            set onward [[$load findITerm [expr {[string match *inv $kind] ? "Y" : "X"}]] getNet]
            lappend queue [list $onward [expr {[string match *inv $kind] ? !$inverted : $inverted}]]
        }
    }
}
puts "metal: REJECTS count enable [$reject_inc getName]"

# Read data: each rdata bit takes ~A2 of an o21ai while an access is served,
# and A2 is the inverted read value, an a221oi whose C1 is free for one
# more term.
proc read_term {bit} {
    set flop  [find_inst "u_regs.rdata_reg\[$bit\]\$_DFFE_PP_"]
    set hold  [expect_driver [pin_net $flop D] o21ai_*]
    set value [logic_driver [pin_net $hold A2]]
    if {![string match a221oi_* [master_of $value]]} {
        error "metal: read value of bit $bit is [master_of $value], not a221oi"
    }
    return $value
}
set read4 [read_term 4]
set read8 [read_term 8]
set read9 [read_term 9]

# Bit 8's ID term is a nand3 input, the nand of the decodes of address
# bits [7:4] and [3:0] at zero: the inverted ID select. The upper decode is
# a nor2, or an or4 taken inverted by a nand2b. Repair may have put buffers
# or pairs of inverters on any of these nets.
set read8_terms [expect_driver [pin_net $read8 C1] nand3_*]
set id_pin ""
foreach pin {A B C} {
    set candidate [value_driver [pin_net $read8_terms $pin]]
    set master [master_of $candidate]
    if {[string match nand2_* $master]} {
        set upper [value_driver [pin_net $candidate A]]
        set lower [value_driver [pin_net $candidate B]]
        if {[string match nor2_* [master_of $upper]] && [string match nor3b_* [master_of $lower]]} {
            set id_pin $pin
        }
    } elseif {[string match nand2b_* $master]} {
        set upper [value_driver [pin_net $candidate A_N]]
        set lower [value_driver [pin_net $candidate B]]
        if {[string match or4_* [master_of $upper]] && [string match nor3b_* [master_of $lower]]} {
            set id_pin $pin
        }
    }
}
if {$id_pin eq ""} {
    error "metal: no ID select term in read bit 8"
}
set sel_id_n [pin_net $read8_terms $id_pin]
puts "metal: inverted ID select [$sel_id_n getName]"

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------

# Leaf nets of clk that feed the register file, with no clock gate between
# them and the port.
proc ungated_clk_leaf {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} {
                return 1
            }
        }
        set inst [driver_of $net]
        if {![regexp {^(clkbuf|clkinv|buf|inv)_\d+$} [master_of $inst]]} {
            return 0
        }
        set net [pin_net $inst A]
    }
}

set leaves {}
foreach inst [$block getInsts] {
    if {[string match u_regs.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set net [pin_net $inst CLK]
        if {$net ni $leaves && [ungated_clk_leaf $net]} {
            lappend leaves $net
        }
    }
}
if {[llength $leaves] == 0} {
    error "metal: no ungated clk leaf at the register file"
}

# ----------------------------------------------------------------------------
# REJECTED register
# ----------------------------------------------------------------------------

# The changed nets lose their wires and get new guides at the end.
global_route -start_incremental

# The flop takes the spare nearest STATUS bit 0, then the nearest leaf.
# Names keep the database's escaped brackets.
set flop [take_spare sdfrtp_1 $status_x $status_y {u_regs.status_reg\[4\]$_DFF_PP0_}]
lassign [location $flop] flop_x flop_y
set leaf ""
foreach net $leaves {
    set buffer [driver_of $net]
    if {$leaf eq "" || [distance $buffer $flop_x $flop_y] < [distance [driver_of $leaf] $flop_x $flop_y]} {
        set leaf $net
    }
}
puts "metal: clock leaf [$leaf getName]"

set rejected [new_net {u_regs.status_reg\[4\]}]
set clear_data_n [new_net u_regs.rejected_clear_data_n]
set clear        [new_net u_regs.rejected_clear]
set clear_n      [new_net u_regs.rejected_clear_n]
set next_n       [new_net u_regs.rejected_next_n]
set next         [new_net u_regs.rejected_next]

# The clear is built beside the access decode from its strong inputs. The
# STATUS write net itself comes from a nor2b_1 with four loads, and one more
# load took it past the transition limit.
set access_write_n [pin_net $write_decode A]
lassign [location [expect_driver $access_write_n nand2_*]] x y

# The STATUS select already drives the reads of five registers, and two
# more loads took its nor2 past the transition limit. Its new loads take a
# spare buffer beside its driver.
lassign [location [driver_of $sel_status]] select_x select_y
set sel_status_new [new_net u_regs.status_select_buffered]
set select_buffer [take_spare buf_8 $select_x $select_y u_regs.status_select_buf]
join_pin $select_buffer A $sel_status
join_pin $select_buffer X $sel_status_new

set data_gate [take_spare nand2_1 $x $y u_regs.rejected_clear_data_nand]
join_pin $data_gate A $sel_status_new
join_pin $data_gate B $wdata4
join_pin $data_gate Y $clear_data_n

set clear_gate [take_spare nor2_1 $x $y u_regs.rejected_clear_nor]
join_pin $clear_gate A $access_write_n
join_pin $clear_gate B $clear_data_n
join_pin $clear_gate Y $clear

set clear_inv [take_spare inv_1 $x $y u_regs.rejected_clear_inv]
join_pin $clear_inv A $clear
join_pin $clear_inv Y $clear_n

set next_gate [take_spare a21oi_1 $flop_x $flop_y u_regs.rejected_next_aoi]
join_pin $next_gate A1 $clear_n
join_pin $next_gate A2 $rejected
join_pin $next_gate B1 $reject_inc
join_pin $next_gate Y  $next_n

set next_inv [take_spare inv_1 $flop_x $flop_y u_regs.rejected_next_inv]
join_pin $next_inv A $next_n
join_pin $next_inv Y $next

join_pin $flop D       $next
join_pin $flop Q       $rejected
join_pin $flop CLK     $leaf
join_pin $flop RESET_B $core_reset

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

# The flop follows the nearest register-file flop on its leaf, which must
# not end its chain, so shift needs no lockup.
set chain_lines {}
set chain_of [dict create]
set handle [open $chains_in]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line chain position clock name
    lappend chain_lines [list $chain $position $clock $name]
    dict set chain_of [string map {\\ ""} $name] [list $chain $position]
}
close $handle

set before ""
foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    set name [string map {\\ ""} [$inst getName]]
    if {$inst eq $flop || ![string match u_regs.* $name] || ![dict exists $chain_of $name]} {
        continue
    }
    if {$before eq "" || [distance $inst $flop_x $flop_y] < [distance $before $flop_x $flop_y]} {
        lassign [dict get $chain_of $name] chain position
        set follower ""
        foreach entry $chain_lines {
            if {[lindex $entry 0] == $chain && [lindex $entry 1] == $position + 1} {
                set follower [find_inst [string map {\\ ""} [lindex $entry 3]]]
            }
        }
        if {$follower ne ""} {
            set before $inst
            set after $follower
        }
    }
}
if {$before eq ""} {
    error "metal: no chained register-file flop on [$leaf getName]"
}
if {[pin_net $after SCD] ne [pin_net $before Q]} {
    error "metal: [$after getName]/SCD is not on [$before getName]/Q"
}
join_pin $flop SCD [pin_net $before Q]
join_pin $flop SCE [pin_net $before SCE]
join_pin $after SCD $rejected
puts "metal: scan [$before getName] -> [$flop getName] -> [$after getName]"

lassign [dict get $chain_of [string map {\\ ""} [$before getName]]] chain position
set handle [open $chains_out w]
foreach entry $chain_lines {
    lassign $entry line_chain line_position clock name
    if {$line_chain == $chain && $line_position > $position} {
        incr line_position
    }
    puts $handle [join [list $line_chain $line_position $clock $name] " "]
    if {$line_chain == $chain && $line_position == $position} {
        puts $handle [join [list $chain [expr {$position + 1}] clk [$flop getName]] " "]
    }
}
close $handle

# ----------------------------------------------------------------------------
# Read terms
# ----------------------------------------------------------------------------

# STATUS bit 4 joins read bit 4's C1: C1 | (STATUS select & REJECTED).
lassign [location $read4] x y
set read4_n   [new_net u_regs.status_read4_n]
set read4_or  [new_net u_regs.status_read4]
set read4_old [pin_net $read4 C1]
set read4_gate [take_spare a21oi_1 $x $y u_regs.status_read4_aoi]
join_pin $read4_gate A1 $sel_status_new
join_pin $read4_gate A2 $rejected
join_pin $read4_gate B1 $read4_old
join_pin $read4_gate Y  $read4_n
set read4_inv [take_spare inv_1 $x $y u_regs.status_read4_inv]
join_pin $read4_inv A $read4_n
join_pin $read4_inv Y $read4_or
join_pin $read4 C1 $read4_or

# ID version 0x02: read bit 9 gains the ID select, C1 | ~(~ID select).
lassign [location $read9] x y
set read9_n   [new_net u_regs.id_read9_n]
set read9_or  [new_net u_regs.id_read9]
set read9_old [pin_net $read9 C1]
set read9_inv [take_spare inv_1 $x $y u_regs.id_read9_inv]
join_pin $read9_inv A $read9_old
join_pin $read9_inv Y $read9_n
set read9_gate [take_spare nand2_1 $x $y u_regs.id_read9_nand]
join_pin $read9_gate A $read9_n
join_pin $read9_gate B $sel_id_n
join_pin $read9_gate Y $read9_or
join_pin $read9 C1 $read9_or

# Read bit 8 loses its ID term: the nand3 input goes high, from a spare
# inverter whose input stays on its group's tie.
lassign [location $read8_terms] x y
set high [new_net u_regs.id_read8_one]
set high_inv [take_spare inv_1 $x $y u_regs.id_read8_tie_high A]
join_pin $high_inv Y $high
join_pin $read8_terms $id_pin $high

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set handle [open $change_file w]
puts $handle "# spare\tinstance\tmaster"
foreach entry $used_spares {
    puts $handle [join $entry \t]
}
puts $handle "# nets"
foreach name $changed_nets {
    puts $handle "net\t$name"
}
close $handle
puts "metal: [llength $used_spares] spares used, [llength $changed_nets] nets changed"

write_db $stage_db
