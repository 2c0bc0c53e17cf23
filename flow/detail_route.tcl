# Detailed route, antenna check and a second route where diodes were added

source flow/common.tcl
source rules/sbd_rules.tcl
set ::clock_tree_built 1
load_design $flow_dir/9_grt.odb
file mkdir $flow_dir/reports
apply_padding

# In run r06 the count stopped falling after nine iterations and each late
# iteration took five minutes, so the router stops at 30 and what is left
# stays in its report.
set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route \
    -output_drc $flow_dir/reports/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1

# Long nets can break the antenna rule once routed. Diodes go in, and the
# router then works only where something changed.
for {set round 1} {$round <= 2 && [check_antennas -report_file $flow_dir/reports/antenna_$round.rpt]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 10
    global_connect
    detailed_route \
        -output_drc $flow_dir/reports/route_drc_$round.rpt -droute_end_iter 30 -verbose 1
}
check_antennas -report_file $flow_dir/reports/antenna_final.rpt

write_stage 10_route
