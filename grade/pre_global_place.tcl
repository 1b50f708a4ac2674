# ============================================================================
# pre_global_place.tcl : soft blockages at the channel mouths, for the grade
# ============================================================================

# Global routing of the first closure asked up to 136% of the tracks at the
# west end of channel A (x = 414 um), between the SRAMs' control pins and
# the bank port bands, and the closing ECO rounds' reroutes there left new
# transitions over the limit. The placer is kept out of each channel's west
# end, from the west strip to the first data pin, so that the tracks there
# serve the wires that enter the channel. Channels A and B lie between two
# SRAMs, and channel C along the core's south edge has no such mouth.
set block [ord::get_db_block]
set halo  [dbu $macro_halo]
set mouths 0
foreach upper [macro_instances] {
    set box [$upper getBBox]
    if {[$box xMin] > [dbu 400.0]} {
        continue
    }
    foreach lower [macro_instances] {
        set other [$lower getBBox]
        if {[$other xMin] != [$box xMin] || [$other yMax] >= [$box yMin]} {
            continue
        }
        set gap [expr {[$box yMin] - [$other yMax]}]
        if {$gap < [dbu 100.0] || $gap > [dbu 250.0]} {
            continue
        }
        set x0 [expr {[$box xMin] - $halo}]
        set x1 [lindex [data_pin_band $upper $port_band_depth] 0]
        set y0 [expr {[$other yMax] + $halo}]
        set y1 [expr {[$box yMin] - $halo}]
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setSoft
        incr mouths
        puts [format "place: soft blockage at a channel mouth (%.1f, %.1f) (%.1f, %.1f)" \
            [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
    }
}
if {$mouths != 2} {
    error "place: found $mouths channel mouths, not 2"
}
