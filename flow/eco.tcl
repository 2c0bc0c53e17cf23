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

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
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
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/congestion_eco.rpt

set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route -output_drc $flow_dir/reports/route_drc_eco.rpt -droute_end_iter 30 -verbose 1

# Antenna rounds
# The route stage's single round left 29 nets over the ratio in run r13, and
# its incremental route there took four iterations, so up to three rounds
# follow here while nets remain.
set diode_master sky130_fd_sc_hd__diode_2
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $flow_dir/reports/antenna_eco_$round.rpt]} break
    set_placement_padding -masters $diode_master -left 1 -right 1
    repair_antennas $diode_master -iterations 1 -ratio_margin 10 -allow_congestion
    move_diodes_off_padded $diode_master
    set_placement_padding -masters $diode_master -left 0 -right 0
    check_placement -verbose
    global_connect
    detailed_route -output_drc $flow_dir/reports/route_drc_eco_antenna_$round.rpt -droute_end_iter 30 -verbose 1
}
check_antennas -report_file $flow_dir/reports/antenna_eco.rpt

write_stage 11_eco
