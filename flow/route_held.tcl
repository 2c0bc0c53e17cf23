# Clock trunks routed on met3 and met4 alone, for the route and ECO stages.
# Sourced after flow/common.tcl and rules/clock_trunks.tcl.

# Held nets
# The detailed router neither routes nor rips up a special net, and sees its
# special wires as fixed metal. hold_nets turns each given signal net into a
# special net for the next detailed_route: its routed wire, if it has one,
# becomes special wires of the same shapes and is kept aside, and its guides
# are kept aside too, since the router refuses guides of a net that it does
# not route (DRT-0218). release_nets undoes this exactly.
proc guide_list {net} {
    lmap guide [$net getGuides] {
        list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isJumper] [$guide isConnectedToTerm]
    }
}

proc restore_guides {net guides} {
    foreach entry $guides {
        lassign $entry layer via_layer box jumper to_term
        set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $to_term
    }
}

# The router writes its pin access back at the end of each route. With a
# held net's pins still carrying access points from an earlier route, that
# write crashed (signal 11 in dbITerm::setAccessPoint, run r14's first main
# route); with every access point cleared ahead of the route it did not.
# The router finds pin access afresh in each session anyway.
proc clear_access_points {} {
    set block [ord::get_db_block]
    foreach iterm [$block getITerms] {
        $iterm clearPrefAccessPoints
    }
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
}

proc hold_nets {nets} {
    clear_access_points
    set shapes 0
    foreach net $nets {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            error "hold_nets: [$net getName] is already special or a supply"
        }
        set wire [$net getWire]
        dict set ::held_nets [$net getName] [list $net $wire [guide_list $net]]
        $net clearGuides
        $net setSpecial
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    set point [$path_shape cget -point]
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $swire [$path_shape cget -layer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        $wire detach
    }
    puts "held [llength $nets] nets for the next route, $shapes shapes"
}

proc release_nets {} {
    set count 0
    dict for {name entry} $::held_nets {
        lassign $entry net wire guides
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {$wire ne "NULL"} {
            if {[$net getWire] ne "NULL"} {
                error "release_nets: $name was routed while held"
            }
            $wire attach $net
        }
        $net clearGuides
        restore_guides $net $guides
        incr count
    }
    set ::held_nets {}
    puts "released $count held nets"
}
set ::held_nets {}

# Clock trunks on met3 and met4
# The router leaves the trunks' met3 and met4 guides near their pins when it
# routes every net at once: 1,150 segments on met1 and met2 even with the
# trunks alone on the global routes of run r13 (1,699 with every net). With
# the signal layers set to met3 and met4 it reaches each li1 pin by a via
# stack and routes the trunks on met3 and met4 alone. So the trunks are
# routed first, in a session of their own with every other net held, and
# their antennas are repaired there with diodes (route_trunks); the stages
# that follow hold them while the rest is routed (hold_trunks).
#
# The router keeps its view of the design from one detailed_route to the
# next in a session and does not see a net turn special or back: after a
# release its next call refused the released nets' guides (DRT-0218). So a
# session holds one set of nets from before its first detailed_route to
# after its last.
# Room at the macros' signal pins
# With the pins' nets held, the trunks' route does not see their access: in
# the first attempt a trunk ran on met3 along the upper macros' north edges,
# 0.3 um outside, and left 12 shorts at their met3 pins that the next route
# could not move. During the trunks' route, met3 and met4 are obstructed
# from each signal pin's edge 3 um outward, 1 um wider than the pin on each
# side. Returns the obstructions, which remove_obstructions takes away.
proc macro_pin_room {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set depth [expr {3 * $dbu}]
    set side [expr {1 * $dbu}]
    set near [expr {$dbu / 2}]
    set made {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] x1 y1 x2 y2
            if {abs($y2 - [$outline yMax]) <= $near} {
                set box [list [expr {$x1 - $side}] [$outline yMax] [expr {$x2 + $side}] [expr {[$outline yMax] + $depth}]]
            } elseif {abs($y1 - [$outline yMin]) <= $near} {
                set box [list [expr {$x1 - $side}] [expr {[$outline yMin] - $depth}] [expr {$x2 + $side}] [$outline yMin]]
            } elseif {abs($x2 - [$outline xMax]) <= $near} {
                set box [list [$outline xMax] [expr {$y1 - $side}] [expr {[$outline xMax] + $depth}] [expr {$y2 + $side}]]
            } elseif {abs($x1 - [$outline xMin]) <= $near} {
                set box [list [expr {[$outline xMin] - $depth}] [expr {$y1 - $side}] [$outline xMin] [expr {$y2 + $side}]]
            } else {
                error "macro_pin_room: [$iterm getName] lies on no edge of [$inst getName]"
            }
            foreach layer {met3 met4} {
                lappend made [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
            }
        }
    }
    puts "room at macro pins: [llength $made] obstructions on met3 and met4"
    return $made
}

# Trunk gates lifted to met4
# A diode joins a trunk net wherever the router finds the net, and with the
# trunks on met3 and met4 alone that is often through met4, so that the
# diode is not on the met3 island of the gate it was placed for. In run r18
# three gates kept their met3 rule (side area 404 to 479 against 400)
# through three rounds that placed 34, 9 and 7 diodes, and six rounds left
# two, each with the same ratio round after round; a jumper round placed
# nothing (met4 runs across met3). The driver's own diffusion joins the
# island at met4, where the required ratio is over 4,000. So for each gate
# still over on met3, met3 is obstructed in a ring round its pin, 4 um out,
# leaving a window 0.7 um round each trunk pin inside it, the net's met3
# guides there gain a via guide and a met4 guide, and its wire goes: the
# router then reaches the pin by a via stack from met4, and the gate's met3
# island is its landing. The router does not see an obstruction made after
# its first call in a session (tried on r18: the same route came back), so
# this runs in a session of its own after the trunks' (lift_trunks).
proc antenna_pins {report} {
    set pins {}
    set file [open $report]
    set net ""
    set pin ""
    set layer ""
    foreach line [split [read $file] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
            set layer ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
            set layer ""
        } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
        } elseif {[string match *VIOLATED* $line]} {
            if {$net eq "" || $pin eq "" || $layer eq ""} {
                error "antenna_pins: a violation without its net, pin or layer in $report"
            }
            lappend pins [list $net $pin $layer]
        }
    }
    close $file
    return [lsort -unique $pins]
}

proc ring_obstructions {layer ox1 oy1 ox2 oy2 windows} {
    set block [ord::get_db_block]
    set xs [list $ox1 $ox2]
    set ys [list $oy1 $oy2]
    foreach window $windows {
        lassign $window wx1 wy1 wx2 wy2
        lappend xs [expr {max($ox1, min($ox2, $wx1))}] [expr {max($ox1, min($ox2, $wx2))}]
        lappend ys [expr {max($oy1, min($oy2, $wy1))}] [expr {max($oy1, min($oy2, $wy2))}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set made {}
    for {set j 0} {$j + 1 < [llength $ys]} {incr j} {
        set y1 [lindex $ys $j]
        set y2 [lindex $ys [expr {$j + 1}]]
        set run ""
        for {set i 0} {$i + 1 < [llength $xs]} {incr i} {
            set x1 [lindex $xs $i]
            set x2 [lindex $xs [expr {$i + 1}]]
            set open 0
            foreach window $windows {
                lassign $window wx1 wy1 wx2 wy2
                if {$x1 >= $wx1 && $x2 <= $wx2 && $y1 >= $wy1 && $y2 <= $wy2} {
                    set open 1
                    break
                }
            }
            if {!$open && $run eq ""} {
                set run $x1
            } elseif {$open && $run ne ""} {
                lappend made [odb::dbObstruction_create $block $layer $run $y1 $x1 $y2]
                set run ""
            }
        }
        if {$run ne ""} {
            lappend made [odb::dbObstruction_create $block $layer $run $y1 [lindex $xs end] $y2]
        }
    }
    return $made
}

# Returns the ring obstructions.
proc lift_trunk_pins {report trunk} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set met3 [$tech findLayer met3]
    set met4 [$tech findLayer met4]
    set reach [expr {4 * $dbu}]
    set room [expr {round(0.7 * $dbu)}]
    set made {}
    set nets {}
    foreach entry [antenna_pins $report] {
        lassign $entry name pin layer
        if {$layer ne "met3"} continue
        if {![dict exists $trunk $name]} {
            error "lift_trunk_pins: $name is not a trunk net"
        }
        set net [dict get $trunk $name]
        set iterm ""
        foreach candidate [$net getITerms] {
            if {"[[$candidate getInst] getName]/[[$candidate getMTerm] getName]" eq [string map {\\ {}} $pin]} {
                set iterm $candidate
            }
        }
        if {$iterm eq ""} {
            error "lift_trunk_pins: $pin is not on $name"
        }
        set box [$iterm getBBox]
        set ox1 [expr {[$box xMin] - $reach}]
        set oy1 [expr {[$box yMin] - $reach}]
        set ox2 [expr {[$box xMax] + $reach}]
        set oy2 [expr {[$box yMax] + $reach}]
        # Every trunk pin inside the ring keeps its window.
        set windows {}
        foreach other [dict values $trunk] {
            foreach candidate [$other getITerms] {
                set pbox [$candidate getBBox]
                if {[$pbox xMax] < $ox1 || [$pbox xMin] > $ox2 || [$pbox yMax] < $oy1 || [$pbox yMin] > $oy2} continue
                lappend windows [list [expr {[$pbox xMin] - $room}] [expr {[$pbox yMin] - $room}] \
                    [expr {[$pbox xMax] + $room}] [expr {[$pbox yMax] + $room}]]
            }
        }
        lappend made {*}[ring_obstructions $met3 $ox1 $oy1 $ox2 $oy2 $windows]
        foreach guide [$net getGuides] {
            if {[$guide getLayer] ne $met3} continue
            set gbox [$guide getBox]
            if {[$gbox xMax] < $ox1 || [$gbox xMin] > $ox2 || [$gbox yMax] < $oy1 || [$gbox yMin] > $oy2} continue
            set cell [odb::new_Rect [$gbox xMin] [$gbox yMin] [$gbox xMax] [$gbox yMax]]
            odb::dbGuide_create $net $met3 $met4 $cell 0
            odb::dbGuide_create $net $met4 $met4 $cell 0
        }
        dict set nets $name $net
        puts "trunk gate lifted to met4: $pin on $name"
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $made
}

# Given nets, route_trunks routes those trunk nets alone in the same way,
# every other net held, trunks included, with reports named trunks_trim: the
# skew trim's nets whose buffer it took out (flow/skew_trim.tcl).
proc route_trunks {diode_master {nets {}}} {
    set block [ord::get_db_block]
    if {[llength $nets]} {
        set tag trunks_trim
        set trunk {}
        foreach net $nets {
            dict set trunk [$net getName] $net
        }
    } else {
        set tag trunks
        set trunk [trunk_nets $block]
    }
    set room [macro_pin_room]
    set others {}
    foreach net [$block getNets] {
        if {[dict exists $trunk [$net getName]] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend others $net
    }
    hold_nets $others
    set_routing_layers -signal met3-met4
    detailed_route -output_drc $::flow_dir/reports/route_drc_$tag.rpt -droute_end_iter 30 -verbose 1
    set markers [detailed_route_num_drvs]
    for {set round 1} {$round <= 3} {incr round} {
        if {![check_antennas -report_file $::flow_dir/reports/antenna_${tag}_$round.rpt]} break
        # The repair's global route runs with the flow's own layers: with
        # met3 and met4 alone its next route did not converge (133 shorts
        # through a macro).
        set_routing_layers -signal met1-met4 -clock met3-met4
        set_placement_padding -masters $diode_master -left 1 -right 1
        repair_antennas $diode_master -iterations 1 -ratio_margin 10 -allow_congestion
        move_diodes_off_padded $diode_master
        set_placement_padding -masters $diode_master -left 0 -right 0
        global_connect
        set_routing_layers -signal met3-met4
        detailed_route -output_drc $::flow_dir/reports/route_drc_${tag}_antenna_$round.rpt \
            -droute_end_iter 30 -verbose 1
        set markers [detailed_route_num_drvs]
    }
    set left [check_antennas -report_file $::flow_dir/reports/antenna_$tag.rpt]
    foreach obstruction $room {
        odb::dbObstruction_destroy $obstruction
    }
    release_nets
    set_routing_layers -signal met1-met4 -clock met3-met4
    if {$markers > 0} {
        error "route_trunks: $markers markers after the trunks' route"
    }
    foreach net [dict values $trunk] {
        if {[$net getWire] eq "NULL"} {
            error "route_trunks: trunk net [$net getName] is not routed"
        }
    }
    puts "trunks: [dict size $trunk] nets routed on met3 and met4, $left antenna violations left"
}

# The lift's session: the trunks as routed, every other net held, the rings
# and the room at the macro pins made before the router's first call.
proc lift_trunks {} {
    set block [ord::get_db_block]
    set trunk [trunk_nets $block]
    set report $::flow_dir/reports/antenna_trunks_lift.rpt
    if {![check_antennas -report_file $report]} {
        puts "trunks: no antenna violations, nothing lifted"
        return
    }
    set rings [lift_trunk_pins $report $trunk]
    if {![llength $rings]} {
        puts "trunks: no gate over its met3 ratio, nothing lifted"
        return
    }
    set room [macro_pin_room]
    set others {}
    foreach net [$block getNets] {
        if {[dict exists $trunk [$net getName]] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend others $net
    }
    hold_nets $others
    set_routing_layers -signal met3-met4
    detailed_route -output_drc $::flow_dir/reports/route_drc_trunks_lift.rpt -droute_end_iter 30 -verbose 1
    set markers [detailed_route_num_drvs]
    foreach obstruction [concat $rings $room] {
        odb::dbObstruction_destroy $obstruction
    }
    release_nets
    set_routing_layers -signal met1-met4 -clock met3-met4
    if {$markers > 0} {
        error "lift_trunks: $markers markers after the lifted gates' route"
    }
    foreach net [dict values $trunk] {
        if {[$net getWire] eq "NULL"} {
            error "lift_trunks: trunk net [$net getName] is not routed"
        }
    }
    set left [check_antennas -report_file $::flow_dir/reports/antenna_trunks.rpt]
    puts "trunks: [llength $rings] ring obstructions, $left antenna violations left"
}

# Holds every routed trunk net until release_nets. A trunk net that lost its
# wire (a moved diode in an ECO) is routed with the rest, and the rule check
# counts any of its segments off met3 and met4.
proc hold_trunks {} {
    set routed {}
    set unrouted {}
    foreach net [dict values [trunk_nets [ord::get_db_block]]] {
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        } else {
            lappend routed $net
        }
    }
    if {[llength $unrouted]} {
        puts "trunk nets routed with the rest: [join $unrouted {, }]"
    }
    hold_nets $routed
    set_routing_layers -signal met1-met4 -clock met3-met4
}
