# ============================================================================
# sram_clock.tcl : strongest cells on the SRAM clock branches
# ============================================================================

# The tree builder balances the registers alone. The bank gates' subtrees
# reach the SRAMs' clock pins through up to six levels of small cells, and
# with the revision's larger leaves and build target the window banks took
# their clock 0.39 ns after the latest register, which put the skew over
# every sink at 0.652 ns against 0.6 ns. Every cell from a bank gate down
# to an SRAM clock pin, the gate included, takes the strongest size of its
# kind.
set strongest {
    clkbuf  sky130_fd_sc_hd__clkbuf_16
    clkinv  sky130_fd_sc_hd__clkinv_16
    sdlclkp sky130_fd_sc_hd__sdlclkp_4
}
set sized 0
foreach macro [macro_instances] {
    set net [[$macro findITerm clk0] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(clkbuf|clkinv|sdlclkp)_\d+$} [[$driver getMaster] getName] -> kind]} {
            break
        }
        set master [dict get $strongest $kind]
        if {[[$driver getMaster] getName] ne $master} {
            $driver swapMaster [[ord::get_db] findMaster $master]
            incr sized
        }
        if {$kind eq "sdlclkp"} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
}
puts "sram_clock: $sized cells on the SRAM clock branches made their strongest size"
