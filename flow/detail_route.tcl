# Detailed route of every net but the clock trunks, antenna check and one
# repair round where nets remain

source flow/common.tcl
source rules/sbd_rules.tcl
source rules/clock_trunks.tcl
source flow/route_held.tcl
set ::clock_tree_built 1
load_design $flow_dir/10_2_lift.odb
file mkdir $flow_dir/reports
apply_padding
set block [ord::get_db_block]

# The clock trunks, routed in the stage before, are held while the rest is
# routed (flow/route_held.tcl). In run r06 the count stopped falling after
# nine iterations and each late iteration took five minutes, so the router
# stops at 30 and what is left stays in its report.
set diode_master sky130_fd_sc_hd__diode_2
hold_trunks
detailed_route \
    -output_drc $flow_dir/reports/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1

# Antennas after detailed routing
# The global route stage repaired antennas on its routes. Where the router's
# own layer choices still break the rule, one round follows. After detailed
# routing the repair takes a single iteration (GRT-0121), and the second route
# starts again from the guides of the whole design, so there is no further
# round.
set_placement_padding -masters $diode_master -left 1 -right 1
if {[check_antennas -report_file $flow_dir/reports/antenna_route.rpt]} {
    # Its incremental route stopped on the remaining congestion in run r11
    # (GRT-0232), so congestion is allowed here as on the guides.
    repair_antennas $diode_master -iterations 1 -ratio_margin 10 -allow_congestion

    move_diodes_off_padded $diode_master
    set_placement_padding -masters $diode_master -left 0 -right 0
    check_placement -verbose

    global_connect
    detailed_route \
        -output_drc $flow_dir/reports/route_drc_antenna.rpt -droute_end_iter 30 -verbose 1
}
release_nets
check_antennas -report_file $flow_dir/reports/antenna_final.rpt

write_stage 10_route
