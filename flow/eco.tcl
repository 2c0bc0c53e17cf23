# Timing and electrical ECO on the routed design, with extracted parasitics

source flow/common.tcl
source rules/sbd_rules.tcl
set ::clock_tree_built 1
load_design $flow_dir/10_route.odb
file mkdir $flow_dir/reports
apply_padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# Parasitics of each corner, extracted in a session of their own, since
# extraction changes the router's wires, which the router then refused as
# non-orthogonal segments (DRT-1010) in the first ECO of run r08
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/reports/eco_in_$corner.spef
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

# Padded cells keep their size, since a larger one grows into its padding
# where it stands (five scan flops in the first ECO). Their loads are
# buffered instead.
set_dont_use $padded

# One round of repair on the routed design. Every other cell that is already
# placed stays where it is: new, resized and displaced cells are the only
# ones that detailed placement may move, and only the nets on them are
# routed again.
proc eco_round {name repair {displaced {}}} {
    global flow_dir
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $displaced} {
            $inst setPlacementStatus LOCKED
        }
    }

    global_route -start_incremental -allow_congestion
    uplevel #0 $repair

    set changed $displaced
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {![dict exists $before $inst_name]} {
            lappend changed $inst
        } elseif {[dict get $before $inst_name] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
            lappend changed $inst
        }
    }
    # The placer keeps a new cell out of its own padding but not out of a
    # locked neighbour's (five scan flops in the first ECO), so every new or
    # resized cell gets a site on each side.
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
    puts "eco $name: [llength $changed] new or resized cells, [dict size $nets] nets rerouted"
    global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/congestion_eco_$name.rpt
    detailed_route -output_drc $flow_dir/reports/route_drc_eco_$name.rpt -droute_end_iter 30 -verbose 1
}

set_routing_layers -signal met1-met4 -clock met3-met4
eco_round timing {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    repair_timing -hold -hold_margin 0.08
} $displaced

# Antenna rounds
# The route stage's single round left 29 nets over the ratio in run r13, and
# its incremental route there took four iterations, so up to three rounds
# follow here while nets remain. The repair leaves alone a net that already
# has a diode (GRT-0243), which kept 11 nets over in r13, so the diodes of
# each net still over come out first and the repair places them afresh.
proc nets_over {report} {
    set nets {}
    set net ""
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net $name
        } elseif {$net ne "" && [string match *VIOLATED* $line]} {
            dict set nets $net 1
        }
    }
    close $file
    return [dict keys $nets]
}
set diode_master sky130_fd_sc_hd__diode_2
for {set round 1} {$round <= 3} {incr round} {
    set report $flow_dir/reports/antenna_eco_$round.rpt
    if {![check_antennas -report_file $report]} break
    set removed 0
    foreach name [nets_over $report] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "antenna report names net $name, which the design does not have"
        }
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $diode_master} {
                odb::dbInst_destroy [$iterm getInst]
                incr removed
            }
        }
    }
    puts "eco antenna round $round: [llength [nets_over $report]] nets over, $removed of their diodes removed"
    set_placement_padding -masters $diode_master -left 1 -right 1
    repair_antennas $diode_master -iterations 1 -ratio_margin 10 -allow_congestion
    move_diodes_off_padded $diode_master
    set_placement_padding -masters $diode_master -left 0 -right 0
    # The wires of those nets still reach the removed diodes' pins, so the
    # router connects the nets afresh from their new global routes.
    foreach name [nets_over $report] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    check_placement -verbose
    global_connect
    detailed_route -output_drc $flow_dir/reports/route_drc_eco_antenna_$round.rpt -droute_end_iter 30 -verbose 1
}

# Electrical repair after the diodes
# In r13 the diodes of these rounds loaded a net that the first round had
# just buffered (154 fF against 81 fF at the slow corner). The rerouted nets
# have no extracted parasitics here, so this round reads the global routes.
estimate_parasitics -global_routing
eco_round electrical {
    repair_design -slew_margin 10 -cap_margin 10
}
check_antennas -report_file $flow_dir/reports/antenna_eco.rpt

write_stage 11_eco
