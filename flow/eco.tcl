# Timing and electrical ECO on the routed design, with extracted parasitics

source flow/common.tcl
source rules/sbd_rules.tcl
set ::clock_tree_built 1
load_design $flow_dir/10_route.odb
file mkdir $flow_dir/reports
apply_padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# Parasitics of each corner from the kit's extraction rules, max RC at the
# slow corner and min RC at the fast one
proc extract_corners {name} {
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    define_process_corner -ext_model_index 0 X
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $::flow_dir/reports/${name}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::flow_dir/reports/${name}_$corner.spef
    }
}

extract_corners eco_in
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# Every cell that is already placed stays where it is. New and resized
# cells are the only ones that detailed placement may move.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.08

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
        lappend changed $inst
    }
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

# No antenna round here. A round after detailed routing reroutes the whole
# design from its guides (52,299 markers at its first iteration in run r08),
# so what the ECO leaves is reported and stands.
check_antennas -report_file $flow_dir/reports/antenna_eco.rpt

# Figures after the ECO
extract_corners eco_out
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

write_stage 11_eco
