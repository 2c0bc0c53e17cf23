# The product's manufacturability rules, as the flow and the rule check read them

# Reserved met4 tracks
# Every fourth met4 track from the west edge belongs to the chip's feedthroughs.
# A track keeps its own width plus met4 spacing clear on each side.
set reserved_track_offset 0.46
set reserved_track_pitch 3.68
set reserved_track_keepout [expr {0.15 + 0.3}]

# True when the x range from x1 to x2 (um) touches a reserved track's keep-out
proc on_reserved_track {x1 x2} {
    set pitch $::reserved_track_pitch
    set first [expr {int(floor(($x1 - $::reserved_track_keepout - $::reserved_track_offset) / $pitch)) + 1}]
    set centre [expr {$::reserved_track_offset + $first * $pitch}]
    return [expr {$centre - $::reserved_track_keepout < $x2}]
}

# Pin access at a turned macro's west and east edges
# The router reaches a macro's met4 pin with a via down to met3 (M3M4_PR) on
# a met4 track, or runs met4 out to the first track beyond the edge and drops
# there. These are the platform's met4 tracks and that via's half sizes.
set met4_track_offset 0.46
set met4_track_pitch 0.92
set via3_met4_half 0.165
set via3_met3_half 0.19

# The x span of met4 beyond an edge at x that such a stub can take: side 1
# for an east edge, -1 for a west edge
proc macro_pin_stub {edge side} {
    set o $::met4_track_offset
    set p $::met4_track_pitch
    if {$side > 0} {
        set track [expr {$o + ceil(($edge - $o) / $p - 1e-6) * $p}]
        return [list $edge [expr {$track + $::via3_met4_half}]]
    }
    set track [expr {$o + floor(($edge - $o) / $p + 1e-6) * $p}]
    return [list [expr {$track - $::via3_met4_half}] $edge]
}

# How far inside an edge at x the first place for such a via lies (um). The
# router also places pin vias halfway between met4 tracks (run r10, on the
# west edges), so the places repeat every half pitch.
proc edge_track_depth {edge side} {
    set o $::met4_track_offset
    set p [expr {$::met4_track_pitch / 2.0}]
    if {$side > 0} {
        set place [expr {$o + floor(($edge - $o) / $p + 1e-6) * $p}]
        return [expr {max(0.0, $edge - $place)}]
    }
    set place [expr {$o + ceil(($edge - $o) / $p - 1e-6) * $p}]
    return [expr {max(0.0, $place - $edge)}]
}

# Placement padding
# Scan flops, 4-input muxes and 3-input XOR cells get one site on each side.
set padded_patterns {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__mux4_* sky130_fd_sc_hd__xor3_* sky130_fd_sc_hd__xnor3_*}

proc padded_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach pattern $::padded_patterns {
                if {[string match $pattern [$master getName]]} {
                    lappend names [$master getName]
                }
            }
        }
    }
    return $names
}

proc apply_padding {} {
    set_placement_padding -masters [padded_masters] -left 1 -right 1
}

# Routing obstructions on the reserved tracks outside the macros. Each is the
# track's own 0.3 um wire, so the router's met4 spacing keeps the keep-out.
proc reserve_tracks {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set met4 [[ord::get_db_tech] findLayer met4]
    set die [$block getDieArea]
    set outlines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend outlines [$inst getBBox]
        }
    }
    set count 0
    set half [expr {round(0.15 * $dbu)}]
    for {set x $::reserved_track_offset} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $::reserved_track_pitch}]} {
        set centre [expr {round($x * $dbu)}]
        set spans [list [list [$die yMin] [$die yMax]]]
        foreach box $outlines {
            if {$centre + $half <= [$box xMin] || $centre - $half >= [$box xMax]} continue
            set cut {}
            foreach span $spans {
                lassign $span y1 y2
                if {$y1 < [$box yMin]} {
                    lappend cut [list $y1 [expr {min($y2, [$box yMin])}]]
                }
                if {$y2 > [$box yMax]} {
                    lappend cut [list [expr {max($y1, [$box yMax])}] $y2]
                }
            }
            set spans $cut
        }
        foreach span $spans {
            lassign $span y1 y2
            odb::dbObstruction_create $block $met4 [expr {$centre - $half}] $y1 [expr {$centre + $half}] $y2
            incr count
        }
    }
    puts "reserved tracks: $count met4 obstructions"
}
