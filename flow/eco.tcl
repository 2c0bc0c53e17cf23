# Timing and electrical ECO round on the routed design ECO_IN, with extracted
# parasitics, written as ECO_OUT

source flow/common.tcl
source rules/sbd_rules.tcl
source rules/clock_trunks.tcl
source flow/route_held.tcl
source flow/macro_antenna.tcl
set ::clock_tree_built 1
load_design $flow_dir/$::env(ECO_IN).odb
file mkdir $flow_dir/reports
apply_padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# Parasitics of each corner, extracted in a session of their own, since
# extraction changes the router's wires, which the router then refused as
# non-orthogonal segments (DRT-1010) in the first ECO of run r08
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/reports/$::env(ECO_IN)_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# Diodes that the route stage's antenna repair put against a padded cell
# (five scan flops in run r08) move, with the nets they sit on.
set padded [padded_masters]
set padded_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $padded} {
        set box [$inst getBBox]
        dict set padded_edges [list [$box yMin] [$box xMin]] 1
        dict set padded_edges [list [$box yMin] [$box xMax]] 1
    }
}
set displaced {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
    set box [$inst getBBox]
    if {[dict exists $padded_edges [list [$box yMin] [$box xMax]]] ||
        [dict exists $padded_edges [list [$box yMin] [$box xMin]]]} {
        lappend displaced $inst
    }
}
puts "eco: [llength $displaced] diodes against padded cells"

# Every other cell that is already placed stays where it is. New, resized
# and displaced cells are the only ones that detailed placement may move.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $displaced} {
        $inst setPlacementStatus LOCKED
    }
}

# Padded cells keep their size, since a larger one grows into its padding
# where it stands (five scan flops in the first ECO). Their loads are
# buffered instead.
set_dont_use $padded

# Long nets split at the driver
# repair_design judges a net on its extracted parasitics but buffers it on a
# Steiner estimate of its wire. A net whose route runs far longer than that
# estimate is left as it is: in runs r14 and r15 the read-data capture flop
# g_slot[2].g_macro[1] p1_rdata[3] (a padded sdfxtp_4) drove 330 fF of wire
# on a route of about twice its Steiner length, 345 fF against its 341.5 fF
# limit and 1.72 ns at its farthest load (sign-off electrical). In the last
# round (ECO_SPLIT=1), after repair_design, every signal net whose pins still
# exceed 90% of the design's transition limit or any capacitance limit, on
# this round's extraction at the slow corner, gets a buf_8 beside its driver
# that takes all its loads; the router connects both nets afresh below. A
# macro or a clock net is reported and left.
#
# A driver that is already a buf_8 or larger gains nothing from a buffer
# beside it: in run r18 five such nets were left, and two of them failed
# sign-off's slew limit at the slow corner, a buf_12 (u_slots/place11734)
# 2.55 ns at a nand2 about 1,000 um away and a buf_16
# (g_slot[2].g_macro[1] load_slew13613) 1.73 ns at a buf_4 about 800 um
# away, each across a macro column, whose routes go round the column by the
# south channel (net11734's guides reach y = 59 um). Their time is in the
# wire, so such a net with a single load, diodes aside, and that load not a
# macro, gets its buf_8 at the middle of its global route instead: the
# centre of the guide whose Manhattan distances to the driver and to the
# load differ least. The guides keep to the channels, so the buffer lands
# beside the route and the placer legalizes it there. The other three of
# r18 (a buf_16 to four clock gates, a buf_12 to four buffers spread over
# 750 um, a buf_16 to two macros) passed sign-off and are left. The first round leaves it out, since its repair changes
# most of the nets that the split would see (four split there against two in
# the last round, on the databases of run r15). The timer keeps the
# extracted load on the driver pin until the next extraction, so the
# repairs that follow see the split nets as before.
#
# A net of a buf_8 or larger with more than one load is left by that rule,
# and in run r20 one such net failed sign-off's slew limit at the slow corner
# after all three rounds: a buf_16 (u_slots/wire13672) driving an SRAM data
# pin beside it and a buf_4 beside the next macro column, 1.591 ns at the
# buf_4 against 1.5 ns, with two diodes. In the third round (ECO_SPLIT=2)
# such a net gets its buf_8 at the middle of its route toward the farthest
# load, diodes aside, when that load is not a macro, and the buffer takes
# that load and every load or diode within 100 um of it; the loads near the
# driver stay on it. The first two rounds keep the rule above alone, so
# that their results stand as in run r20.
proc limit_violators {checks} {
    sta::redirect_string_begin
    report_check_types {*}$checks -violators -digits 4
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
        } elseif {![regexp {^(|max slew|max capacitance|Pin\s+Limit\s+\S+\s+Slack|-+)$} $line]} {
            error "eco: unparsed line in the limit report: '$line'"
        }
    }
    return $pins
}

# The loads of net, diodes aside, as iterms
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match *__diode_* [[[$iterm getInst] getMaster] getName]]} continue
        lappend loads $iterm
    }
    return $loads
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        error "eco: no location for [$iterm getName]"
    }
    return [list $x $y]
}

# The centre of the guide of net that lies nearest the middle of its route
# from the driver at (x, y) to a load, in database units: to its single load
# when no load is given (empty unless the net has one load, diodes aside, and
# that not a macro), else to the given load. Empty when the net has no guides.
proc route_middle {net x y {load ""}} {
    if {$load eq ""} {
        set loads [net_loads $net]
        if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            return ""
        }
        set load [lindex $loads 0]
    }
    lassign [iterm_xy $load] tx ty
    set best ""
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set gx [expr {([$box xMin] + [$box xMax]) / 2}]
        set gy [expr {([$box yMin] + [$box yMax]) / 2}]
        set gap [expr {abs((abs($gx - $x) + abs($gy - $y)) - (abs($gx - $tx) + abs($gy - $ty)))}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $gx $gy]
        }
    }
    if {$best eq ""} {
        return ""
    }
    return [lrange $best 1 2]
}

# The far group of a net with more than one load, diodes aside, driven from
# (x, y): its farthest load and the input pins, diodes included, within
# reach (database units) of that load, as {load pins}; empty when the net
# has one load or fewer, when the farthest load is a macro, or when the
# group would take every load.
proc far_group {net x y reach} {
    set loads [net_loads $net]
    if {[llength $loads] < 2} {
        return ""
    }
    set far ""
    set most -1
    foreach iterm $loads {
        lassign [iterm_xy $iterm] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance > $most} {
            set most $distance
            set far $iterm
        }
    }
    if {[[[$far getInst] getMaster] isBlock]} {
        return ""
    }
    lassign [iterm_xy $far] fx fy
    set group {}
    set taken 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [iterm_xy $iterm] lx ly
        if {abs($lx - $fx) + abs($ly - $fy) <= $reach} {
            lappend group $iterm
            if {$iterm in $loads} {
                incr taken
            }
        }
    }
    if {$taken == [llength $loads]} {
        return ""
    }
    return [list $far $group]
}

proc split_long_nets {sdc} {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {![regexp {\nset_max_transition (\S+) \[current_design\]} $text -> design_slew]} {
        error "eco: no design transition limit in $sdc"
    }
    set block [ord::get_db_block]
    set_max_transition [expr {0.9 * $design_slew}] [current_design]
    set pins [limit_violators {-max_slew -max_capacitance}]
    set_max_transition $design_slew [current_design]
    set nets {}
    foreach name $pins {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "eco: the limit report names $name, which the design does not have"
        }
        set net [sta::sta_to_db_net [$pin net]]
        dict set nets [$net getName] $net
    }
    set count 0
    foreach net [dict values $nets] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set master [expr {$driver eq "" ? "" : [[$driver getInst] getMaster]}]
        if {$driver eq "" || [$net getSigType] eq "CLOCK" || [$master isBlock]} {
            puts "eco: [$net getName] over its limits, left ([expr {$master eq {} ? {no driver} : [$master getName]}])"
            continue
        }
        lassign [$driver getAvgXY] ok x y
        if {!$ok} {
            error "eco: no location for the driver of [$net getName]"
        }
        set where "at the driver"
        set micron [$block getDbUnitsPerMicron]
        set group {}
        if {[regexp {__(buf|clkbuf)_(8|12|16)$} [$master getName]]} {
            set middle [route_middle $net $x $y]
            if {$middle eq "" && $::env(ECO_SPLIT) >= 2} {
                set far [far_group $net $x $y [expr {100 * $micron}]]
                if {$far ne ""} {
                    lassign $far load group
                    set middle [route_middle $net $x $y $load]
                }
            }
            if {$middle eq ""} {
                puts "eco: [$net getName] over its limits, left ([$master getName], not one load or no guides)"
                continue
            }
            lassign $middle x y
            set where "at the middle of its route"
            if {$group ne ""} {
                set where "toward [$load getName] with [llength $group] pins near it, at the middle of its route"
            }
        }
        incr count
        set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
        if {$group eq ""} {
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets [$net getName]] \
                -location $location -buffer_name eco_split -net_name eco_split_net
        } else {
            set pins {}
            foreach iterm $group {
                set pin [sta::find_pin [$iterm getName]]
                if {$pin eq "" || $pin eq "NULL"} {
                    error "eco: the timer has no pin [$iterm getName]"
                }
                lappend pins $pin
            }
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins \
                -location $location -buffer_name eco_split -net_name eco_split_net
        }
        puts [format "eco: %s driven by %s (%s): split %s (%.1f, %.1f)" [$net getName] \
            [[$driver getInst] getName] [$master getName] $where \
            [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
    return $count
}

global_route -start_incremental
set report $flow_dir/reports/antenna_$::env(ECO_OUT)_macro_pins.rpt
if {[check_antennas -report_file $report]} {
    puts "eco: [llength [buffer_macro_antenna_pins [macro_antenna_pins $report]]] macro pins buffered"
}
repair_design -slew_margin 10 -cap_margin 10
if {$::env(ECO_SPLIT)} {
    puts "eco: [split_long_nets constraints/sbd_ports.sdc] nets split at the driver"
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.08

set changed $displaced
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
        lappend changed $inst
    }
}
# The placer keeps a new cell out of its own padding but not out of a locked
# neighbour's (five scan flops in the first ECO), so every new or resized
# cell gets a site on each side.
foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect

# The wires of every net on a new, resized or moved cell go, so that the
# router connects them afresh.
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/congestion_$::env(ECO_OUT).rpt

# The clock trunks are held from here to the last route (flow/route_held.tcl).
set diode_master sky130_fd_sc_hd__diode_2
hold_trunks
detailed_route -output_drc $flow_dir/reports/route_drc_$::env(ECO_OUT).rpt -droute_end_iter 30 -verbose 1

# Guides lifted off a violated layer
# The repair adds no diode to a net that already has one (GRT-0243). In run
# r13, 9 of the 11 nets left broke the met1 rule on a long run that the
# global route had put on met1, with their diodes joined to the gate only
# above it (the other two broke met3 at a macro pin). For such a net the
# guides of a violated met1 or met2 are kept only in the routing cells of its
# pins; elsewhere they move to the two layers above, and its wire goes, so
# that the router takes the run higher and the gate's island on that layer
# stays short.
#
# Every guide on or below the highest violated layer moves, not only those
# of the violated layer: in run r19 the first ECO round lifted net13720's
# met1 and its next round its met2, and the router stopped on DRT-0218
# ("guide is not connected to design"), since met1 guides outside the pins'
# cells (the repair's global route had routed the net again) were left with
# no met2 to reach. A guide kept at a pin climbs through each layer up to
# the first lifted one.
proc antenna_violations {report} {
    set violated {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set layer ""
        } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
        } elseif {[string match *VIOLATED* $line]} {
            if {$layer eq ""} {
                error "antenna_violations: a violation without a layer in $report"
            }
            dict lappend violated $net $layer
        }
    }
    close $file
    return $violated
}

proc lift_guides {net layers} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set xs [concat [$grid getGridX] [[$block getDieArea] xMax]]
    set ys [concat [$grid getGridY] [[$block getDieArea] yMax]]
    set pins [lmap iterm [$net getITerms] {
        set box [$iterm getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set order {met1 met2 met3 met4}
    set top -1
    foreach layer $layers {
        if {$layer in {met1 met2}} {
            set top [expr {max($top, [lsearch $order $layer])}]
        }
    }
    set lifted 0
    set changed 0
    if {$top < 0} {
        return 0
    }
    set up1 [$tech findLayer [lindex $order [expr {$top + 1}]]]
    set up2 [$tech findLayer [lindex $order [expr {$top + 2}]]]
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        set level [lsearch $order $layer]
        if {$level < 0 || $level > $top} continue
        set box [$guide getBox]
        set via [$guide getViaLayer]
        set term [$guide isConnectedToTerm]
        set jumper [$guide isJumper]
        odb::dbGuide_destroy $guide
        set changed 1
        for {set i 0} {$i + 1 < [llength $xs]} {incr i} {
            set x1 [expr {max([lindex $xs $i], [$box xMin])}]
            set x2 [expr {min([lindex $xs [expr {$i + 1}]], [$box xMax])}]
            if {$x2 <= $x1} continue
            for {set j 0} {$j + 1 < [llength $ys]} {incr j} {
                set y1 [expr {max([lindex $ys $j], [$box yMin])}]
                set y2 [expr {min([lindex $ys [expr {$j + 1}]], [$box yMax])}]
                if {$y2 <= $y1} continue
                set cell [odb::new_Rect $x1 $y1 $x2 $y2]
                set at_pin 0
                foreach pin $pins {
                    lassign $pin px1 py1 px2 py2
                    if {$px1 < [lindex $xs [expr {$i + 1}]] && $px2 > [lindex $xs $i] &&
                        $py1 < [lindex $ys [expr {$j + 1}]] && $py2 > [lindex $ys $j]} {
                        set at_pin 1
                        break
                    }
                }
                # The router joins guides of two layers only through a via
                # guide (one whose via layer is the layer above).
                if {$at_pin} {
                    set kept [odb::dbGuide_create $net [$tech findLayer $layer] $via $cell 0]
                    $kept setIsConnectedToTerm $term
                    $kept setIsJumper $jumper
                    for {set step $level} {$step <= $top} {incr step} {
                        set here [$tech findLayer [lindex $order $step]]
                        set above [$tech findLayer [lindex $order [expr {$step + 1}]]]
                        odb::dbGuide_create $net $here $above $cell 0
                        if {$step < $top} {
                            odb::dbGuide_create $net $above $above $cell 0
                        }
                    }
                } else {
                    incr lifted
                }
                odb::dbGuide_create $net $up1 $up1 $cell 0
                odb::dbGuide_create $net $up1 $up2 $cell 0
                odb::dbGuide_create $net $up2 $up2 $cell 0
            }
        }
    }
    set wire [$net getWire]
    if {$changed && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    return $lifted
}

# Antenna rounds
# The route stage's single round left 29 nets over the ratio in run r13, and
# its incremental route there took four iterations, so up to three rounds
# follow here while nets remain.
for {set round 1} {$round <= 3} {incr round} {
    set report $flow_dir/reports/antenna_$::env(ECO_OUT)_$round.rpt
    if {![check_antennas -report_file $report]} break
    set with_diodes {}
    dict for {name layers} [antenna_violations $report] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: the antenna report names $name, which the design does not have"
        }
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $diode_master} {
                dict set with_diodes $name [list $net $layers]
                break
            }
        }
    }
    set_placement_padding -masters $diode_master -left 1 -right 1
    repair_antennas $diode_master -iterations 1 -ratio_margin 10 -allow_congestion
    move_diodes_off_padded $diode_master
    set_placement_padding -masters $diode_master -left 0 -right 0
    check_placement -verbose
    global_connect
    dict for {name entry} $with_diodes {
        lassign $entry net layers
        puts "eco: $name ([join [lsort -unique $layers] {, }]): [lift_guides $net $layers] routing cells lifted"
    }
    detailed_route -output_drc $flow_dir/reports/route_drc_$::env(ECO_OUT)_antenna_$round.rpt \
        -droute_end_iter 30 -verbose 1
}
release_nets
check_antennas -report_file $flow_dir/reports/antenna_$::env(ECO_OUT).rpt

write_stage $::env(ECO_OUT)
