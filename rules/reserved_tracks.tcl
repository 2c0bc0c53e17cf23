# Reserved met4 tracks over the whole outline, as the rule check and the
# integration figures read them. Needs rules/sbd_rules.tcl.
#
# A track j lies at x = offset + j * pitch from the die's west edge. Metal
# enters its keep-out when its x range overlaps (centre - keepout, centre +
# keepout). A track is free only when no met4 enters its keep-out anywhere
# over the die's height: neither a macro's own met4 (its LEF's met4
# obstructions and pins, placed by the instance's orientation) nor a met4
# wire, via, special wire or pin of the block. Routing obstructions of the
# block are instructions to its router, not metal, and do not count.

namespace eval reserved_tracks {}

# Master (x, y) to the placed frame, before the instance's offset
proc reserved_tracks::orient {orient x y} {
    switch -- $orient {
        R0 { return [list $x $y] }
        R90 { return [list [expr {-$y}] $x] }
        R180 { return [list [expr {-$x}] [expr {-$y}]] }
        R270 { return [list $y [expr {-$x}]] }
        MY { return [list [expr {-$x}] $y] }
        MX { return [list $x [expr {-$y}]] }
        MXR90 { return [list $y $x] }
        MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
    }
    error "unknown orientation $orient"
}

# A master box {x1 y1 x2 y2} in the block's frame, for an instance with
# orientation orient whose outline starts at (dx, dy) after orientation
proc reserved_tracks::place_box {orient dx dy x1 y1 x2 y2} {
    lassign [orient $orient $x1 $y1] ax ay
    lassign [orient $orient $x2 $y2] bx by
    return [list [expr {min($ax, $bx) + $dx}] [expr {min($ay, $by) + $dy}] \
        [expr {max($ax, $bx) + $dx}] [expr {max($ay, $by) + $dy}]]
}

# The macros' met4 as {instance x1 y1 x2 y2} in database units. Each
# macro's pins, placed here, must equal the pins' boxes that the database
# places, or the placement is not understood and the procedure stops.
proc reserved_tracks::macro_met4 {block} {
    set shapes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set orient [$inst getOrient]
        lassign [orient $orient 0 0] ax ay
        lassign [orient $orient [$master getWidth] [$master getHeight]] bx by
        set outline [$inst getBBox]
        set dx [expr {[$outline xMin] - min($ax, $bx)}]
        set dy [expr {[$outline yMin] - min($ay, $by)}]
        set found 0
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "met4"} continue
            lappend shapes [list [$inst getName] \
                {*}[place_box $orient $dx $dy [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            incr found
        }
        foreach mterm [$master getMTerms] {
            set span {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq "NULL"} continue
                    set placed [place_box $orient $dx $dy [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {$span eq {}} {
                        set span $placed
                    } else {
                        set span [list [expr {min([lindex $span 0], [lindex $placed 0])}] \
                            [expr {min([lindex $span 1], [lindex $placed 1])}] \
                            [expr {max([lindex $span 2], [lindex $placed 2])}] \
                            [expr {max([lindex $span 3], [lindex $placed 3])}]]
                    }
                    if {[[$box getTechLayer] getName] eq "met4"} {
                        lappend shapes [list [$inst getName] {*}$placed]
                        incr found
                    }
                }
            }
            set iterm [$inst findITerm [$mterm getName]]
            if {$span ne {} && $iterm ne "NULL"} {
                set box [$iterm getBBox]
                if {$span ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    error "pin [$mterm getName] of [$inst getName] placed at $span here and at\
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax] in the database"
                }
            }
        }
        if {$found == 0} {
            error "macro [$inst getName] ([$master getName]) has no met4 in its LEF"
        }
    }
    return $shapes
}

# Shapes of a routed wire as {layers x1 y1 x2 y2}; a via names both its
# metals. Also read by the rule check's clock-layer rule.
proc wire_shapes {wire} {
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

proc reserved_tracks::on_met4 {via} {
    return [expr {"met4" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
}

# The block's own met4 as {what x1 y1 x2 y2}: special wires and their vias,
# routed wires and their vias, and block pins
proc reserved_tracks::block_met4 {block} {
    set shapes {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    if {![on_met4 $via]} continue
                } elseif {[[$box getTechLayer] getName] ne "met4"} {
                    continue
                }
                lappend shapes [list "[$net getName] special wire" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach shape [wire_shapes [$net getWire]] {
            lassign $shape layers x1 y1 x2 y2
            if {"met4" in $layers} {
                lappend shapes [list "[$net getName] wire" $x1 $y1 $x2 $y2]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "met4"} continue
                lappend shapes [list "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# The tracks whose keep-out the x range x1 to x2 (database units) enters
proc reserved_tracks::entered {x1 x2} {
    variable pitch
    variable offset
    variable keepout
    variable count
    set first [expr {max(0, int(ceil(($x1 - $keepout - $offset + 1) / double($pitch))))}]
    set last [expr {min($count - 1, int(floor(($x2 + $keepout - $offset - 1) / double($pitch))))}]
    set tracks {}
    for {set j $first} {$j <= $last} {incr j} {
        lappend tracks $j
    }
    return $tracks
}

# The state of every reserved track of the block, as a dict:
#   count          tracks on the die
#   macro          tracks that a macro's met4 enters
#   block          tracks that the block's own met4 enters
#   blocked        tracks that either enters, sorted
#   free_ranges    {first last} runs of free tracks
#   macro_shapes   macro met4 shapes read
#   block_shapes   block met4 shapes read
#   entries        the block's own shapes that enter a keep-out, as {text tracks}
proc reserved_tracks::usage {block} {
    variable pitch
    variable offset
    variable keepout
    variable count
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set pitch [expr {round($::reserved_track_pitch * $dbu)}]
    set offset [expr {round($::reserved_track_offset * $dbu) + [$die xMin]}]
    set keepout [expr {round($::reserved_track_keepout * $dbu)}]
    set count [expr {([$die xMax] - $keepout - $offset) / $pitch + 1}]

    set macro {}
    set macro_shapes [macro_met4 $block]
    foreach shape $macro_shapes {
        lassign $shape name x1 y1 x2 y2
        foreach j [entered $x1 $x2] {
            dict set macro $j 1
        }
    }
    set own {}
    set entries {}
    set block_shapes [block_met4 $block]
    foreach shape $block_shapes {
        lassign $shape what x1 y1 x2 y2
        set tracks [entered $x1 $x2]
        foreach j $tracks {
            dict set own $j 1
        }
        if {[llength $tracks]} {
            set span [lindex $tracks 0]
            if {[llength $tracks] > 1} {
                append span " to " [lindex $tracks end]
            }
            lappend entries [list [format "%s at (%.3f %.3f) (%.3f %.3f), track %s" $what \
                [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
                [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] $span] $tracks]
        }
    }
    set blocked [lsort -integer -unique [concat [dict keys $macro] [dict keys $own]]]
    set ranges {}
    for {set j 0} {$j < $count} {incr j} {
        if {[dict exists $macro $j] || [dict exists $own $j]} continue
        if {[llength $ranges] && [lindex $ranges end 1] == $j - 1} {
            lset ranges end 1 $j
        } else {
            lappend ranges [list $j $j]
        }
    }
    return [dict create count $count macro [lsort -integer [dict keys $macro]] \
        block [lsort -integer [dict keys $own]] blocked $blocked free_ranges $ranges \
        macro_shapes [llength $macro_shapes] block_shapes [llength $block_shapes] entries $entries]
}

# x of track j in um
proc reserved_tracks::x_um {block j} {
    set dbu [$block getDbUnitsPerMicron]
    return [expr {([[$block getDieArea] xMin] + round($::reserved_track_offset * $dbu) \
        + $j * round($::reserved_track_pitch * $dbu)) / double($dbu)}]
}
