# ============================================================================
# post_floorplan.tcl : the base's released pin edges and pin order
# ============================================================================

# The pin placement follows the netlist and the die, so in another netlist
# or die it gives other orders along each edge. Every revision keeps the
# base's released edges and order: every signal pin is moved to the base's
# place, read from the table that scripts/pin_table.py writes from the base's
# routed DEF. North and south pins keep their distance from the west edge.
# West pins keep their distance from the clock pin, which every floorplan
# puts at the die's middle.
# The moves are checked against the table, and any pin that is not in both
# the table and the design stops the stage.

set table_file [file join [file dirname [info script]] base_pins.tsv]
set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_width  [$die xMax]
set die_height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "pins: the die does not start at 0 0"
}

# name -> {edge layer x y x0 y0 x1 y1}
set base_pins [dict create]
set handle [open $table_file]
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 9} {
        error "pins: unparsed line in $table_file: $line"
    }
    dict set base_pins [lindex $fields 0] [lrange $fields 1 end]
}
close $handle
if {![dict exists $base_pins clk]} {
    error "pins: $table_file has no clk"
}

proc pin_box {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $boxes] != 1} {
        error "pins: [$bterm getName] has [llength $boxes] shapes, not one"
    }
    return [lindex $boxes 0]
}

# The clock pin's offset between the base and the grade
set clk_base [dict get $base_pins clk]
set clk_box  [pin_box [$block findBTerm clk]]
set west_shift [expr {[lindex $clk_box 2] - ([lindex $clk_base 3] + [lindex $clk_base 5])}]
puts "pins: west pins move by [format %.3f [expr {$west_shift / 1000.0}]] um with the clock pin"

set design_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    lappend design_pins [$bterm getName]
}
foreach name $design_pins {
    if {![dict exists $base_pins $name]} {
        error "pins: $name is not in $table_file"
    }
}
if {[llength $design_pins] != [dict size $base_pins]} {
    error "pins: the design has [llength $design_pins] signal pins and $table_file [dict size $base_pins]"
}

# Each pin's box in the grade's die
set moved 0
dict for {name pin} $base_pins {
    lassign $pin edge layer_name x y x0 y0 x1 y1
    switch -- $edge {
        W { set y [expr {$y + $west_shift}] }
        N { set y [expr {$die_height - $y1}] }
        S { }
        default { error "pins: $name is on edge $edge" }
    }
    set box [list $layer_name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    set bterm [$block findBTerm $name]
    if {$box eq [pin_box $bterm]} {
        continue
    }
    set layer [[$block getTech] findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "pins: no layer $layer_name for $name"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}[lrange $box 1 end]
    $bpin setPlacementStatus [expr {$name eq "clk" ? "FIRM" : "PLACED"}]
    incr moved
}

# Check: every box as intended, inside the die on its edge, and the order
# along each edge the table's.
set orders [dict create W {} N {} S {}]
dict for {name pin} $base_pins {
    lassign [pin_box [$block findBTerm $name]] layer_name bx0 by0 bx1 by1
    set edge [lindex $pin 0]
    switch -- $edge {
        W { set on_edge [expr {$bx0 == 0}];            set along [expr {($by0 + $by1) / 2.0}] }
        N { set on_edge [expr {$by1 == $die_height}];  set along [expr {($bx0 + $bx1) / 2.0}] }
        S { set on_edge [expr {$by0 == 0}];            set along [expr {($bx0 + $bx1) / 2.0}] }
    }
    if {!$on_edge || $bx0 < 0 || $by0 < 0 || $bx1 > $die_width || $by1 > $die_height
            || $layer_name ne [lindex $pin 1]} {
        error "pins: $name is not on the $edge edge on [lindex $pin 1]"
    }
    dict lappend orders $edge [list $along $name]
}
dict for {edge placed} $orders {
    set names {}
    foreach item [lsort -real -index 0 $placed] {
        lappend names [lindex $item 1]
    }
    set wanted {}
    dict for {name pin} $base_pins {
        if {[lindex $pin 0] eq $edge} {
            lappend wanted $name
        }
    }
    if {$names ne $wanted} {
        error "pins: the order on the $edge edge is not the base's"
    }
    set positions [lsort -real -index 0 $placed]
    for {set i 1} {$i < [llength $positions]} {incr i} {
        if {[lindex $positions $i 0] == [lindex $positions [expr {$i - 1}] 0]} {
            error "pins: two pins share a place on the $edge edge"
        }
    }
}
puts "pins: $moved of [dict size $base_pins] signal pins moved to the base's edges and order"
