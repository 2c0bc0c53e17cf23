# Global route, repair on routed estimates, decap and the clock trunks

source flow/common.tcl
source rules/sbd_rules.tcl
set ::clock_tree_built 1
load_design $flow_dir/8_cts.odb
file mkdir $flow_dir/reports
apply_padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
reserve_tracks

# Layers
# Every net starts on met1 to met4. Held to met3 and met4 here, the clock
# tree's nets added 430 of 780 overflowed edges after 30 iterations (run r09),
# so only the trunk nets are routed there again at the end of the stage. The
# adjustments leave room on the lower layers for pin access.
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
# Overflow fell from 4,842 after 3 iterations to 145 after 50 and was still
# falling (run r06), so the router gets 100. What is left is reported and
# stays in the run's record.
global_route -verbose -allow_congestion -congestion_iterations 100 \
    -congestion_report_file $flow_dir/reports/congestion_grt.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair on the routed estimate
# The margins cover what detailed routing later adds. In run r08, hold at the
# macros' capture flops lost up to 0.16 ns between this estimate and sign-off.
# Slew and capacitance are repaired 20% inside their limits: after routing,
# sign-off found 223 slew and 27 capacitance misses where this estimate had
# 107 and 1 before repair (run r10).
global_route -start_incremental -allow_congestion
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.3 -repair_tns 100
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/congestion_repair.rpt

# Hold on placement parasitics
# With global-route parasitics every hold buffer sent the router back to its
# overflow passes, and 3,604 endpoints under the margin would have taken over
# an hour (run r10). Hold paths are short, so placement parasitics serve.
estimate_parasitics -placement
global_route -start_incremental -allow_congestion
repair_timing -hold -hold_margin 0.2
detailed_placement
global_route -end_incremental -allow_congestion

# Repair after hold
# The hold buffers cost 0.54 ns of setup on the estimate, and in run r10 no
# repair followed them: the worst slew at sign-off was a hold buffer's long
# net into a capture flop's scan input. Slew, capacitance and setup are
# repaired once more on the routed estimate, keeping every buffer in place.
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.2 -skip_buffer_removal -repair_tns 100
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/congestion_repair2.rpt

# Timing on the repaired routes
# After the trunk nets are routed again below, the session holds their routes
# alone, so the estimate is taken here.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Antennas on the guides
# In run r10 this repair placed 4,062 diodes and then stopped in its own
# incremental route on the remaining overflow (GRT-0232), so that run left
# antennas to one round after detailed routing (133 nets stayed over). The
# repair now routes its diodes with congestion allowed, and its diodes move
# off padded cells before decap fills the rows.
set diode_master sky130_fd_sc_hd__diode_2
set_placement_padding -masters $diode_master -left 1 -right 1
repair_antennas $diode_master -iterations 5 -ratio_margin 30 -allow_congestion
global_route -start_incremental -allow_congestion
move_diodes_off_padded $diode_master
global_route -end_incremental -allow_congestion
set_placement_padding -masters $diode_master -left 0 -right 0
check_antennas -report_file $flow_dir/reports/antenna_grt.rpt

# Decap
# Decap cells go in ahead of detailed routing, where the router sees them.
# They keep one site clear beside every padded cell, as the rules want, and
# gaps under three sites stay open for any diode that routing still needs.
# Fill cells close what is left at the end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.46 * $dbu)}]
set padded [concat [padded_masters] sky130_fd_sc_hd__conb_1]

# Instances, macros and the macros' halo blockages, by the rows they cover
set row_height [expr {round(2.72 * $dbu)}]
set row_origin [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set occupied {}
proc occupy {box is_padded} {
    upvar occupied occupied row_height row_height row_origin row_origin
    set first [expr {([$box yMin] - $row_origin) / $row_height}]
    set last [expr {([$box yMax] - 1 - $row_origin) / $row_height}]
    for {set row $first} {$row <= $last} {incr row} {
        dict lappend occupied [expr {$row_origin + $row * $row_height}] [list [$box xMin] [$box xMax] $is_padded]
    }
}
foreach inst [$block getInsts] {
    occupy [$inst getBBox] [expr {[[$inst getMaster] getName] in $padded}]
}
foreach blockage [$block getBlockages] {
    occupy [$blockage getBBox] 0
}
set count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set cells [list [list -1 [$box xMin] 0]]
    if {[dict exists $occupied [$box yMin]]} {
        foreach cell [lsort -integer -index 0 [dict get $occupied [$box yMin]]] {
            if {[lindex $cell 1] > [$box xMin] && [lindex $cell 0] < [$box xMax]} {
                lappend cells $cell
            }
        }
    }
    lappend cells [list [$box xMax] [$box xMax] 0]
    for {set i 1} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells [expr {$i - 1}]] left_x1 x left_padded
        lassign [lindex $cells $i] end right_x2 right_padded
        # Only gaps between cells, up to 40 sites, get decap. The empty
        # stretches beside the macros would take 760,000 decap cells (run r06)
        # and hold no switching logic to serve.
        if {$left_x1 < 0 || $end >= [$box xMax] || $end - $x > 40 * $site} {
            continue
        }
        if {$left_padded} {
            incr x $site
        }
        if {$right_padded} {
            incr end -$site
        }
        foreach size {12 8 6 4 3} {
            set width [expr {$size * $site}]
            while {$x + $width <= $end} {
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__decap_$size] DECAP_$count]
                $inst setOrient [$row getOrient]
                $inst setLocation $x [$box yMin]
                $inst setPlacementStatus PLACED
                incr x $width
                incr count
            }
        }
    }
}
puts "decap cells: $count"
check_placement -verbose
global_connect
report_design_area

# Clock trunk guides
# The trunk nets, from the clock pins through the last clock gate, stay on
# met3 and met4. After the repairs above, five of them still had 120 to
# 1,100 um of met2 guides in run r08, so they are routed once more on their
# own, with only met3 and met4 open. The router still adds guides down to the
# pins. This comes last, since the session then holds the routes of these
# nets alone.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
set trunk {}
set queue {}
foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm CLK] getNet]
    }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $trunk [$net getName]]} continue
    dict set trunk [$net getName] $net
    set driver [clock_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match *dlclkp* $name]} {
        lappend queue [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)_} $name]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend queue [$iterm getNet]
            }
        }
    }
}
proc low_guides {net} {
    set length 0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] in {met1 met2}} {
            set box [$guide getBox]
            incr length [expr {max([$box dx], [$box dy])}]
        }
    }
    return [expr {$length / double($::dbu)}]
}
set before 0.0
foreach net [dict values $trunk] {
    set before [expr {$before + [low_guides $net]}]
}
set_routing_layers -signal met3-met4 -clock met3-met4
if {[dict size $trunk] == 0} {
    error "no clock trunk nets found"
}
foreach net [dict values $trunk] {
    grt::add_net_to_route $net
}
global_route -allow_congestion -congestion_report_file $flow_dir/reports/congestion_trunk.rpt
set after 0.0
foreach net [dict values $trunk] {
    set after [expr {$after + [low_guides $net]}]
}
puts [format "clock trunk nets: %d, met1 and met2 guides %.0f um before, %.0f um after" [dict size $trunk] $before $after]
set_routing_layers -signal met1-met4 -clock met1-met4

write_stage 9_grt
