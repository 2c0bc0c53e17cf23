# Clock tree, port budgets on the built tree, and timing repair at both corners

source flow/common.tcl
source rules/sbd_rules.tcl
load_design $flow_dir/7_dpl.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [expr {round(2.72 * $dbu)}]

proc lib_master {name} {
    return [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
}

proc clock_gate {inst} {
    return [string match *dlclkp* [[$inst getMaster] getName]]
}

proc root_gate {inst} {
    return [expr {[clock_gate $inst] && [string match u_clock_reset/* [$inst getName]]}]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return ""
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

proc add_cell {master name x y} {
    set inst [odb::dbInst_create $::block [lib_master $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Root gates at the clock pins
# The gates fed straight from a clock pin stand in a row just inside it, so
# that every branch starts at one point. Detailed placement legalizes them.
set heads {}
foreach port {clk hclk} {
    set bterm [$block findBTerm $port]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {[[$block getCoreArea] yMin] + 2 * $row}]
    dict set pin_location $port [list $x $y]
    set gates {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[root_gate [$iterm getInst]]} {
            lappend gates [$iterm getInst]
        }
    }
    set x [expr {$x - [llength $gates] * round(4.6 * $dbu) / 2}]
    foreach inst $gates {
        $inst setLocation $x $y
        incr x [expr {round(4.6 * $dbu)}]
        lappend heads $inst
        dict set head_port $inst $port
    }
    puts "$port: [llength $gates] root gates moved beside the pin"
}

apply_padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# The tree builder names the register half of a clock that also reaches
# macros CLOCK_regs, and crashes when a net of that name exists. The gated
# clock of the register block is such a net, so it gets another name.
foreach net [$block getNets] {
    if {[regexp {^(clk|hclk)_(regs|macros)$} [$net getName]]} {
        $net rename [$net getName]_gated
        puts "renamed net [$net getName]"
    }
}
repair_clock_inverters

# Free clock
# The registers and fine gates that hang straight from a pin move behind one
# clkbuf_16 at the pin, so that the pin drives only its root gates and that
# buffer.
foreach port {clk hclk} {
    set net [[$block findBTerm $port] getNet]
    set free {}
    foreach iterm [loads $net] {
        if {![root_gate [$iterm getInst]]} {
            lappend free $iterm
        }
    }
    lassign [dict get $pin_location $port] x y
    set buffer [add_cell clkbuf_16 clkbuf_${port}_free $x [expr {$y + $row}]]
    set free_net [add_clock_net ${port}_free]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $free_net
    move_loads $free $free_net
    lappend heads $buffer
    dict set head_port $buffer $port
    puts "$port: [llength $free] loads behind [$buffer getName]"
}

# Root buffers
# One clkbuf_16 at each pin drives its root gates and the free buffer. The
# port's driving cell then sees a single input and the gates a sharp edge:
# 0.74 ns from the pin to a root gate's output, against 0.84 ns with the
# gates on the pin net.
set roots {}
foreach port {clk hclk} {
    set net [[$block findBTerm $port] getNet]
    lassign [dict get $pin_location $port] x y
    set buffer [add_cell clkbuf_16 clkbuf_${port}_root $x [expr {$y + 3 * $row}]]
    set root_net [add_clock_net ${port}_root]
    move_loads [loads $net] $root_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $root_net
    lappend roots $buffer
}

# Trunks
# Each root gate drives one clkbuf_16 beside it, and that buffer drives the
# wire to the middle of the branch, where the builder's tree starts. Gates
# and trunk buffers are held FIRM while the tree is built: the builder moves
# the driver of every clock net it builds to the middle of its loads, which
# took the root gates of the first tree 400 to 2,300 um away from the pin.
set branch_nets {}
set trunks {}
foreach inst $heads {
    if {![clock_gate $inst]} {
        lappend branch_nets [[output_pin $inst] getNet]
        continue
    }
    set net [[output_pin $inst] getNet]
    lassign [$inst getLocation] x y
    set trunk [add_cell clkbuf_16 clkbuf_trunk_[llength $trunks] $x [expr {$y + 2 * $row}]]
    set trunk_net [add_clock_net [$net getName]_trunk]
    move_loads [loads $net] $trunk_net
    [$trunk findITerm A] connect $net
    [$trunk findITerm X] connect $trunk_net
    lappend trunks $trunk
    lappend branch_nets $trunk_net
}
foreach inst [concat $roots $heads $trunks] {
    $inst setPlacementStatus FIRM
}

# Tree
# Every branch net and every fine gate's clock get a tree of their own. The
# builder then balances nothing between nets (with -clk_nets its balancer
# finds no path that starts at a listed net, CTS-0179 for each sink), so the
# branches are balanced below.
suppress_message CTS 179
set fine_nets {}
foreach inst [$block getInsts] {
    if {[clock_gate $inst] && ![root_gate $inst]} {
        set net [[output_pin $inst] getNet]
        if {$net ne "NULL"} {
            lappend fine_nets $net
        }
    }
}
puts "[llength $branch_nets] branch nets, [llength $fine_nets] fine gate nets"

# Leaves are clustered by 20 within 60 um. Clock inverters are cloned next
# to their loads first, so that the builder sees no inverted branch. The
# builder finds no physical master for any dummy load it picks (CTS-0118 on
# bufinv_16, then clkinv_1), so it balances without them. No clock net gets
# a wide-spacing rule: the global router spent most of its time taking those
# rules off again in congested places.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -clk_nets [join [lmap net [concat $branch_nets $fine_nets] {$net getName}]] \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
    -repair_clock_nets -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]
foreach inst [concat $roots $heads $trunks] {
    $inst setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

# Latency groups
# Sinks are grouped by the pin that heads their part of the tree: the clock
# pin of a fine gate, the input of a register tree's top buffer, or the sink
# itself where it hangs from a branch without either.
proc group_head {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [clock_input $inst]
        if {$input eq "" || [root_gate $inst] || [regexp {^clkbuf_h?clk_(free|root)$} [$inst getName]]} break
        if {[clock_gate $inst] || [string match clkbuf_regs_* [$inst getName]]} {
            return $input
        }
        set net [$input getNet]
    }
    return $iterm
}

# Late arrival of a clock's rising edge at every register and macro clock
# pin, slow corner
proc sink_latencies {clock} {
    sta::find_timing -full_update
    set pins [all_registers -clock_pins]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach name {clk0 clk1} {
                lappend pins [sta::find_pin [$inst getName]/$name]
            }
        }
    }
    set result {}
    foreach pin $pins {
        set latest ""
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} continue
            set time [expr {1e9 * [$path arrival]}]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
        $paths finish
        if {$latest ne ""} {
            dict set result [sta::sta_to_db_pin $pin] $latest
        }
    }
    return $result
}

proc latency_groups {clock title} {
    set groups {}
    set all {}
    dict for {iterm time} [sink_latencies $clock] {
        dict lappend groups [group_head $iterm] $time
        lappend all $time
    }
    set spans {}
    dict for {head times} $groups {
        set sorted [lsort -real $times]
        dict set spans $head [list [lindex $sorted 0] [lindex $sorted end]]
    }
    set sorted [lsort -real $all]
    puts [format "%s: %s at the slow corner, %d sinks in %d groups, %.3f to %.3f ns, mean %.3f ns" \
        $title $clock [llength $all] [dict size $spans] [lindex $sorted 0] [lindex $sorted end] \
        [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
    return $spans
}

# Delay cells
# Each group's head gets delay cells until the middle of its latencies meets
# the latest middle of any group. Delays are those of each cell driving one
# clock pin at the slow corner, and two more rounds correct what the estimate
# missed. Below a fine gate the cells go after the gate, which keeps every
# net from the pin to the gate's clock input a clock buffer net for the
# layer rule's trace.
set delay_cells {clkdlybuf4s50_1 0.90 clkdlybuf4s25_1 0.58 clkdlybuf4s15_1 0.44 clkbuf_2 0.25}
set delay_count 0

proc add_delay {head master} {
    set inst [$head getInst]
    if {[clock_gate $inst]} {
        set driver [output_pin $inst]
        set pins [loads [$driver getNet]]
    } else {
        set driver ""
        set pins [list $head]
    }
    set box [[expr {$driver eq "" ? $head : $driver}] getBBox]
    set cell [add_cell $master clkdly_$::delay_count \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set net [add_clock_net clkdly_net_$::delay_count]
    incr ::delay_count
    [$cell findITerm A] connect [[lindex $pins 0] getNet]
    move_loads $pins $net
    [$cell findITerm X] connect $net
}

foreach clock {clk hclk} {
    set spans [latency_groups $clock tree]
    set target 0.0
    dict for {head span} $spans {
        set target [expr {max($target, ([lindex $span 0] + [lindex $span 1]) / 2)}]
    }
    puts [format "%s: balancing to %.3f ns" $clock $target]
    for {set round 0} {$round < 3} {incr round} {
        set inserted 0
        dict for {head span} $spans {
            set need [expr {$target - ([lindex $span 0] + [lindex $span 1]) / 2}]
            while {$need > 0.12} {
                set master ""
                foreach {name delay} $delay_cells {
                    if {$delay <= $need} {
                        set master $name
                        break
                    }
                }
                if {$master eq ""} break
                add_delay $head $master
                set need [expr {$need - [dict get $delay_cells $master]}]
                incr inserted
            }
        }
        puts "$clock round $round: $inserted delay cells"
        if {!$inserted} break
        estimate_parasitics -placement
        set spans [latency_groups $clock "round $round"]
    }
}
detailed_placement

# Root level after the tree
foreach inst $heads {
    lassign [$inst getLocation] x y
    lassign [dict get $pin_location [dict get $head_port $inst]] px py
    puts [format "%s at %.1f um from its pin" [$inst getName] [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]]
}

# Port budgets follow the tree
# The SDC is read again with the tree built, so that every port delay counts
# from the register nearest the mean arrival at each corner.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/sbd_func.sdc
estimate_parasitics -placement
latency_groups clk placed
latency_groups hclk placed
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

write_stage 8_cts
