# ============================================================================
# common.tcl : paths, libraries and design loading for the stages
# ============================================================================

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set design    pac
set results   [env_or RESULTS_DIR build/pac]
set netlist   [env_or NETLIST     $results/synth/pac_synth.v]
set sdc_file  [env_or SDC_FILE    constraints/pac_func.sdc]
set threads   [env_or THREADS     8]

set kit       $::env(PDK_ROOT)/sky130A/libs.ref
set platform  [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/sky130hd]
set sram      sky130_sram_2kbyte_1rw1r_32x512_8

set tech_lef  $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef  $platform/lef/sky130_fd_sc_hd_merged.lef
set sram_lef  [env_or SRAM_LEF $kit/sky130_sram_macros/lef/$sram.lef]

# Timing runs at the slow corner. The SRAM view is the build's copy, which
# holds the address and mask pins to 0.15 ns in place of 0.04 ns.
set slow_lib  $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib  [env_or SRAM_LIB $results/synth/${sram}_TT_1p8V_25C.lib]

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

# Floorplan
set target_utilization 0.55
set aspect_ratio       1.5
set core_margin        {10.12 10.88}
set site_name          unithd
set macro_halo         10.0
set column_gap         40.0
set top_margin         20.0
set row_gap            20.0
# Routing cells that a macro row's pin edge may step into its channel to
# clear a met5 strap by 3 um. The search stops with an error beyond them.
set pin_edge_steps     1
set gcell_pitch        6.9
set gcell_offset       0.8
set tap_cell           sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell           sky130_fd_sc_hd__conb_1
set tap_distance       14

# Growth of the cell area from the netlist to the routed design (mux-D flops,
# taps, port buffers, repair, clock tree and hold buffers). The five-lane
# netlist of 0.677 mm2 routed at 0.867 mm2 of cells and 0.025 mm2 of taps, a
# growth of 1.318. The taps grow with the core, so 1.32 routes it at 55%.
set routed_growth      1.32

# Layers
set signal_layers      met1-met4
set clock_layers       met3-met4
set pin_layer_hor      met3
set pin_layer_ver      met2

# Power grid
set rail_width         0.48
set strap4_width       1.6
set strap4_pitch       54.28
set strap4_offset      13.57
set strap5_width       3.2
set strap5_pitch       54.4
set strap5_offset      13.6

# Placement
set place_density      0.60
set port_band_depth    27.2
set setup_margin       0.1
# Options that a tool's own hook may add to the setup repair of placement,
# of the tree stage and of the route stage
set place_setup_options {}
set cts_setup_options   {}
set route_setup_options {}
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__edf*
}

# Clock tree. The build target holds every pin of the tree under it at the
# slow corner, and each leaf drives one cluster of sinks.
set cts_build_slew     0.2
set cts_leaf_size      20
set cts_leaf_diameter  60

# Hold repair, after the tree on placement estimates and at global route
set hold_margin        0.1
set route_hold_margin  0.05
set route_slew_on_routes 1

# Scan. Within each clock the flops are ordered by location ("location"),
# or by clock gate first and by location within a gate ("gate").
set scan_max_length    1200
set scan_order         location

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Optional hook of the tool setup, named by an environment variable.
proc run_hook {name} {
    set script [env_or $name ""]
    if {$script ne ""} {
        puts "flow: sourcing $name = $script"
        uplevel #0 [list source $script]
    }
}

proc read_libraries {} {
    read_liberty $::slow_lib
    read_liberty $::sram_lib
}

# Timing set-up shared by every stage after the floorplan.
proc read_timing {} {
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc load_stage {name} {
    set_thread_count $::threads
    read_libraries
    read_db $::results/$name.odb
    read_timing
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    run_hook FLOW_SETUP_TCL
}

proc save_stage {name} {
    write_db  $::results/$name.odb
    write_def $::results/$name.def
}

# Supply pins of every cell and SRAM, again after cells are added.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VPWR$}  -power
    add_global_connection -net VDD -pin_pattern {^VPB$}
    add_global_connection -net VDD -pin_pattern {^vccd1$}
    add_global_connection -net VSS -pin_pattern {^VGND$}  -ground
    add_global_connection -net VSS -pin_pattern {^VNB$}
    add_global_connection -net VSS -pin_pattern {^vssd1$}
    global_connect
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram} {
            lappend found $inst
        }
    }
    return $found
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
