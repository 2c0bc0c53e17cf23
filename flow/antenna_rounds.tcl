# Antenna rounds after the ECO (its third round, 11_eco_3), written as 11_antenna
#
# Each ECO round ends with up to three antenna rounds, and a net that the
# repair gives too few diodes a round can stay over the ratio. In run r19
# the SRAM address net of g_slot[0].g_macro[1] addr0[3] broke the met3
# side-area rule at the macro pin through all six of the ECO's rounds: each
# round placed 11 or 12 diodes on it and raised its required ratio by about
# 1,900 (3,478 to 13,041), against a partial ratio of 16,895 that stayed. A
# met3 violation at a macro pin has only met4 above, so the ECO's guide lift
# does not take it. This stage runs further rounds of the same repair, with
# the trunks held as in the ECO, while a net is over the ratio and the
# violations fall or their required ratios rise, up to ANTENNA_ROUNDS
# (default 6). It stops with an error where a round makes no progress. A
# macro input pin over the ratio gets a buffer beside it instead of diodes
# (flow/macro_antenna.tcl), as in the ECO.

source flow/common.tcl
source rules/sbd_rules.tcl
source rules/clock_trunks.tcl
source flow/route_held.tcl
source flow/macro_antenna.tcl
set ::clock_tree_built 1
load_design $flow_dir/11_eco_3.odb
file mkdir $flow_dir/reports
apply_padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 6}]
set diode_master sky130_fd_sc_hd__diode_2

# Sum of the required ratios of every violated rule in a check_antennas
# report, and the number of violated rules. A report without a required
# ratio on a violated line is an error.
proc violation_state {report} {
    set count 0
    set required 0.0
    set f [open $report]
    while {[gets $f line] >= 0} {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {Required ratio:\s+([0-9.]+)} $line -> value]} {
            close $f
            error "antenna_rounds: a violated rule without a required ratio in $report: $line"
        }
        incr count
        set required [expr {$required + $value}]
    }
    close $f
    return [list $count $required]
}

hold_trunks
set state {}
for {set round 1} {$round <= $rounds} {incr round} {
    set report $flow_dir/reports/antenna_11_antenna_$round.rpt
    set nets [check_antennas -report_file $report]
    if {!$nets} break
    set now [violation_state $report]
    puts "antenna_rounds: round $round, $nets nets, [lindex $now 0] violated rules, required ratios [format %.1f [lindex $now 1]]"
    if {[llength $state] && [lindex $now 0] >= [lindex $state 0] && [lindex $now 1] <= [lindex $state 1]} {
        error "antenna_rounds: round $round made no progress ($now after $state)"
    }
    set state $now
    # A macro input pin over the ratio gets a buffer beside it rather than
    # diodes (flow/macro_antenna.tcl).
    set pins [macro_antenna_pins $report]
    if {[llength $pins]} {
        global_route -start_incremental
        place_new_cells [buffer_macro_antenna_pins $pins]
        global_route -end_incremental -allow_congestion \
            -congestion_report_file $flow_dir/reports/congestion_11_antenna_$round.rpt
    }
    set_placement_padding -masters $diode_master -left 1 -right 1
    repair_antennas $diode_master -iterations 1 -ratio_margin 10 -allow_congestion
    move_diodes_off_padded $diode_master
    set_placement_padding -masters $diode_master -left 0 -right 0
    check_placement -verbose
    global_connect
    detailed_route -output_drc $flow_dir/reports/route_drc_11_antenna_$round.rpt \
        -droute_end_iter 30 -verbose 1
    set markers [detailed_route_num_drvs]
    if {$markers > 0} {
        error "antenna_rounds: $markers router markers after round $round"
    }
}
release_nets
set left [check_antennas -report_file $flow_dir/reports/antenna_11_antenna.rpt]
puts "antenna_rounds: $left nets over the ratio after [expr {$round - 1}] rounds"
write_stage 11_antenna
