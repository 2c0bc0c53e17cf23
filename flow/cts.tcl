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
# One clkbuf_16 at each pin drives its root gates, their clones and the free
# buffer. The port's driving cell then sees a single input and the gates a
# sharp edge: 0.74 ns from the pin to a root gate's output, against 0.84 ns
# with the gates on the pin net.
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

# Fine gates
# Under every gate that is not a root gate the stage builds the leaf level
# itself: the registers are cut into clusters of at most 20 within 60 um,
# each behind a clkbuf_8 at its centre, and a gate drives at most four such
# buffers within 100 um. A gate with more gets clones (sdlclkp_4 on the same
# clock, enable and scan enable) at the middle of their buffers. A gate's
# tree is then the gate and one buffer, where the builder's took three
# levels under the gates of u_contrib. With six buffers within 150 um the
# gate's output edge reached 0.40 ns on the latest path. A cluster of more
# than 16 gets a clkbuf_16, since 20 pins on a clkbuf_8 saw 151 ps at the
# typical corner.
proc location {iterm} {
    set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves a list of {object x y} at the median of its longer side until each
# part has at most count items and spans at most span dbu.
proc split_clusters {items count span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= 1 || ([llength $items] <= $count && max($width, $height) <= $span)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_clusters [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
        [split_clusters [lrange $sorted $half end] $count $span]]
}

proc centre {items} {
    set x 0
    set y 0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# A leaf buffer at the centre of each cluster of loads, fed from net
set leaf_count 0
proc add_leaves {net loads prefix} {
    set leaves {}
    foreach cluster [split_clusters [lmap iterm $loads {list $iterm {*}[location $iterm]}] 20 \
            [expr {60 * $::dbu}]] {
        lassign [centre $cluster] x y
        set master [expr {[llength $cluster] > 16 ? "clkbuf_16" : "clkbuf_8"}]
        foreach item $cluster {
            if {[[[[lindex $item 0] getInst] getMaster] isBlock]} {
                set master clkbuf_16
            }
        }
        set buffer [add_cell $master ${prefix}_$::leaf_count $x $y]
        set leaf_net [add_clock_net ${prefix}_net_$::leaf_count]
        incr ::leaf_count
        move_loads [lmap item $cluster {lindex $item 0}] $leaf_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf_net
        lappend leaves [list [$buffer findITerm A] $x $y]
    }
    return $leaves
}

set fine_gates {}
foreach inst [$block getInsts] {
    if {[clock_gate $inst] && ![root_gate $inst] && [[output_pin $inst] getNet] ne "NULL"} {
        lappend fine_gates $inst
    }
}
set clones 0
foreach gate $fine_gates {
    set net [[output_pin $gate] getNet]
    set leaves [add_leaves $net [loads $net] clkleaf]
    set groups [split_clusters $leaves 4 [expr {100 * $dbu}]]
    set index 0
    foreach group $groups {
        lassign [centre $group] x y
        if {$index == 0} {
            set driver $gate
            set out $net
            $gate setLocation [expr {int($x)}] [expr {int($y)}]
        } else {
            set driver [add_cell sdlclkp_4 [$gate getName]_split$index $x $y]
            foreach pin {CLK GATE SCE} {
                [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set out [add_clock_net [$net getName]_split$index]
            [$driver findITerm GCLK] connect $out
            incr clones
        }
        move_loads [lmap item $group {lindex $item 0}] $out
        incr index
    }
}
puts "[llength $fine_gates] fine gates, $clones clones, $leaf_count leaf buffers"

# Upper tree of the core clock
# Under every clk root gate the stage builds the levels above the fine gates
# itself. Registers and macro pins on the gate's net go behind leaf buffers.
# These, the fine gates and their clones are cut into groups of at most 12
# within 150 um, each behind a clkbuf_16 at its centre, and the groups into
# parts of at most part_count groups within part_span. A trunk clkbuf_16 at
# the pin drives the wire to the groups of one part. A gate drives three
# trunks at most, so a gate with more parts gets clones beside it (same
# master, clock, enable and scan enable).
#
# On the r11 placement the builder's trees under one trunk per gate had four
# levels across the 820 x 1,150 um of the chase branch (4.518 ns at its
# latest register), and under the rank gate a level whose two buffers each
# drove eleven leaves across 925 x 1,428 um (0.95 ns in that stage). A
# buffer at the far end of each trunk took 0.6 ns there, because the edge
# arrives slow after 2 mm of wire, and 16 trunks on the chase gate alone
# took that gate to 0.85 ns. Gates, clones and trunks are held FIRM while
# the builder runs, since it moves the driver of every net it builds to the
# middle of its loads (the root gates of the first tree ended 400 to
# 2,300 um from the pin).
set part_span 500
set part_count 8
set trunks {}
set branch_nets {}
set upper_count 0

proc add_buffers {groups prefix} {
    set result {}
    foreach group $groups {
        lassign [centre $group] x y
        set buffer [add_cell clkbuf_16 ${prefix}_$::upper_count $x $y]
        set net [add_clock_net ${prefix}_net_$::upper_count]
        incr ::upper_count
        move_loads [lmap item $group {lindex $item 0}] $net
        [$buffer findITerm X] connect $net
        lappend result [list [$buffer findITerm A] $x $y]
    }
    return $result
}

foreach inst $heads {
    if {![clock_gate $inst]} {
        lappend branch_nets [[output_pin $inst] getNet]
        continue
    }
    set net [[output_pin $inst] getNet]
    lassign [$inst getLocation] x y
    if {[dict get $head_port $inst] ne "clk"} {
        set trunk [add_cell clkbuf_16 clkbuf_trunk_[llength $trunks] $x [expr {$y + 2 * $row}]]
        set trunk_net [add_clock_net [$net getName]_trunk]
        move_loads [loads $net] $trunk_net
        [$trunk findITerm A] connect $net
        [$trunk findITerm X] connect $trunk_net
        lappend trunks $trunk
        lappend branch_nets $trunk_net
        continue
    }

    set gate_pins {}
    set sinks {}
    foreach iterm [loads $net] {
        if {[clock_gate [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend gate_pins [list $iterm {*}[location $iterm]]
        } else {
            lappend sinks $iterm
        }
    }
    set items [concat $gate_pins [add_leaves $net $sinks clkleaf]]
    set groups [add_buffers [split_clusters $items 12 [expr {150 * $dbu}]] clkgroup]
    set parts [split_clusters $groups $part_count [expr {$part_span * $dbu}]]
    set index 0
    foreach part $parts {
        if {$index % 3 == 0} {
            set driver $inst
            set source $net
            if {$index > 0} {
                set driver [add_cell [string range [[$inst getMaster] getName] 17 end] \
                    [$inst getName]_split[expr {$index / 3}] [expr {$x + $index * round(2.3 * $dbu)}] $y]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        [$driver findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                    }
                }
                set source [add_clock_net [$net getName]_split[expr {$index / 3}]]
                [output_pin $driver] connect $source
                lappend trunks $driver
            }
        }
        set trunk [add_cell clkbuf_16 clkbuf_trunk_[llength $trunks] [lindex [$driver getLocation] 0] \
            [expr {$y + (2 + $index % 3) * $row}]]
        set trunk_net [add_clock_net [$net getName]_trunk_$index]
        move_loads [lmap item $part {lindex $item 0}] $trunk_net
        [$trunk findITerm A] connect $source
        [$trunk findITerm X] connect $trunk_net
        lappend trunks $trunk
        incr index
    }
    puts "[$inst getName]: [llength $items] leaves and gates, [llength $groups] groups, [llength $parts] trunks"
}
foreach inst [concat $roots $heads $trunks] {
    $inst setPlacementStatus FIRM
}

# Tree
# The builder grows a tree on each remaining branch net, which are the trunk
# of hclk's gate and the free nets of both clocks. It balances nothing
# between nets (with -clk_nets its balancer finds no path that starts at a
# listed net, CTS-0179 for each sink), so the branches are balanced below.
suppress_message CTS 179
puts "[llength $branch_nets] branch nets"

# Leaves are clustered by 20 within 60 um, and the gates and clones, which
# the builder takes for macros, by 12 within 150 um: its default of 4 within
# 1,366 um gave leaves that drove gates across a whole branch, one level
# more on the latest path. Clock inverters are cloned next to their loads
# first, so that the builder sees no inverted branch. The builder finds no
# physical master for any dummy load it picks (CTS-0118 on bufinv_16, then
# clkinv_1), so it balances without them. No clock net gets a wide-spacing
# rule: the global router spent most of its time taking those rules off
# again in congested places.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -clk_nets [join [lmap net $branch_nets {$net getName}]] \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
    -macro_clustering_size 12 -macro_clustering_max_diameter 150 \
    -repair_clock_nets -dont_use_dummy_load -apply_ndr none

# Mixed nets
# The builder hangs some registers straight from upper buffers, and some of
# its leaves reach over 200 um, with slow edges at the far pins. Those
# registers move behind leaf buffers of their own. A macro's clock pin gets
# a clkbuf_16, since a clkbuf_8 gave it 320 ps at the typical corner. The
# lockup latch's GATE_N counts as a sink too: left on an upper buffer, its
# group sat above a leaf group, both got delay cells in one round, and that
# hclk leaf ended 0.8 ns late.
proc tree_cell {inst} {
    return [regexp {__(clkbuf|clkinv|clkdlybuf|dlclkp|sdlclkp)} [[$inst getMaster] getName]]
}
proc sink {iterm} {
    set inst [$iterm getInst]
    return [expr {[[$inst getMaster] isBlock] || ![tree_cell $inst] || [[$iterm getMTerm] getName] ni {A CLK}}]
}
proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set mixed 0
foreach net [$block getNets] {
    set driver [driver_pin $net]
    if {$driver eq "" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    set others 0
    foreach iterm [loads $net] {
        if {[sink $iterm]} {
            lappend sinks $iterm
        } else {
            incr others
        }
    }
    if {![llength $sinks]} continue
    set points [lmap iterm $sinks {list $iterm {*}[location $iterm]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set reach [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$others || $reach > 200 * $dbu} {
        add_leaves $net $sinks clkmix
        incr mixed
    }
}
puts "$mixed mixed or long leaf nets split"

# Port registers
# A register whose D or SCD pin an input reaches, or whose output drives an
# output, through buffers only. The core's in_, loc_ and hd_ ports and the
# fabric's ahb_ ports and hresetn count. Each clock's port registers go
# behind leaf buffers of their own, so that they are balanced to the mean
# arrival of their clock rather than with the group they sit in.
set buffer_pattern {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)_}
proc register_clock_pin {inst} {
    if {[clock_gate $inst] || [regexp $::buffer_pattern [[$inst getMaster] getName]]} {
        return ""
    }
    return [$inst findITerm CLK]
}

set port_registers {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(in|loc|hd|ahb)_|^hresetn$} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set queue [list $net]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach iterm [loads $net] {
                set inst [$iterm getInst]
                if {[regexp $buffer_pattern [[$inst getMaster] getName]]} {
                    set next [[output_pin $inst] getNet]
                    if {$next ne "NULL"} {
                        lappend queue $next
                    }
                } elseif {[[$iterm getMTerm] getName] in {D SCD} && [register_clock_pin $inst] ni {"" NULL}} {
                    dict set port_registers [$inst getName] [register_clock_pin $inst]
                }
            }
        }
    } else {
        while {$net ne "NULL" && [set output [driver_pin $net]] ne ""} {
            set inst [$output getInst]
            if {[register_clock_pin $inst] ni {"" NULL}} {
                dict set port_registers [$inst getName] [register_clock_pin $inst]
                break
            }
            if {![regexp $buffer_pattern [[$inst getMaster] getName]]} break
            set net [[$inst findITerm A] getNet]
        }
    }
}

set port_heads {}
set port_nets {}
dict for {name iterm} $port_registers {
    set net [$iterm getNet]
    if {$net ne "NULL" && [driver_pin $net] ne ""} {
        dict lappend port_nets [$net getName] $iterm
    }
}
# A port leaf hangs beside the leaf it leaves, from the same net, so that
# delay cells ahead of that leaf's group do not reach it.
dict for {name iterms} $port_nets {
    set net [$block findNet $name]
    set driver [[driver_pin $net] getInst]
    if {[llength $iterms] == [llength [loads $net]] && ![clock_gate $driver] && ![root_gate $driver]} {
        dict set port_heads [$driver getName] 1
        continue
    }
    if {![clock_gate $driver] && [set input [clock_input $driver]] ne "" && [$input getNet] ne "NULL"} {
        set leaves [add_leaves $net $iterms clkport]
        foreach leaf $leaves {
            set pin [lindex $leaf 0]
            $pin disconnect
            $pin connect [$input getNet]
        }
    } else {
        set leaves [add_leaves $net $iterms clkport]
    }
    foreach leaf $leaves {
        dict set port_heads [[[lindex $leaf 0] getInst] getName] 1
    }
}
puts "[dict size $port_registers] port registers behind [dict size $port_heads] leaf buffers"

set_propagated_clock [all_clocks]
foreach inst [concat $roots $heads $trunks] {
    $inst setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

# Latency groups
# A sink belongs to the highest fine gate above it, so that a gate behind
# another is balanced with it, or else to the leaf buffer that drives it.
# Sinks with neither, straight on a root-level net, stand alone.
proc group_head {iterm} {
    set driver [driver_pin [$iterm getNet]]
    if {$driver eq ""} {
        return $iterm
    }
    set leaf [$driver getInst]
    if {[dict exists $::port_heads [$leaf getName]]} {
        return [clock_input $leaf]
    }
    if {[root_gate $leaf] || [regexp {^clkbuf_(h?clk_(free|root)|trunk_[0-9]+)$} [$leaf getName]]} {
        return $iterm
    }
    set gate [expr {[clock_gate $leaf] ? $leaf : ""}]
    set inst $leaf
    while {[set input [clock_input $inst]] ne ""} {
        set driver [driver_pin [$input getNet]]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[root_gate $inst]} break
        if {[clock_gate $inst]} {
            set gate $inst
        }
    }
    return [clock_input [expr {$gate ne "" ? $gate : $leaf}]]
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
    set ::mean_latency [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts [format "%s: %s at the slow corner, %d sinks in %d groups, %.3f to %.3f ns, mean %.3f ns" \
        $title $clock [llength $all] [dict size $spans] [lindex $sorted 0] [lindex $sorted end] \
        [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
    return $spans
}

# Delay cells
# Each group's head gets delay cells until the middle of its latencies meets
# the latest middle of any group, or for a port group the mean. A cell
# stands right at the input it feeds, so its delay, taken from one clock pin
# at the slow corner, barely changes once the wire is routed, and no delay
# cell drives a register. Behind a fine gate the delay cells go after the
# gate, ahead of a clkbuf_8 that drives the gate's leaves (delay cells ahead
# of the gate would cut the layer rule's trace at them), and port leaves
# stay on the gate's own net. Short delays ahead of a gate are clkbuf_2.
set delay_cells {clkdlybuf4s50_1 0.90 clkdlybuf4s25_1 0.58 clkdlybuf4s15_1 0.44 clkbuf_2 0.25}
set gate_buffer_delay 0.30
set delay_count 0
set gate_buffers {}

proc add_delay {head master} {
    set inst [$head getInst]
    set used [dict get $::delay_cells $master]
    if {[clock_gate $inst] && $master ne "clkbuf_2"} {
        if {![dict exists $::gate_buffers [$inst getName]]} {
            set net [[output_pin $inst] getNet]
            lassign [location [output_pin $inst]] x y
            set buffer [add_cell clkbuf_8 clkdly_$::delay_count $x $y]
            set buffer_net [add_clock_net clkdly_net_$::delay_count]
            incr ::delay_count
            set moved {}
            foreach iterm [loads $net] {
                if {![dict exists $::port_heads [[$iterm getInst] getName]]} {
                    lappend moved $iterm
                }
            }
            move_loads $moved $buffer_net
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $buffer_net
            dict set ::gate_buffers [$inst getName] $buffer
            return $::gate_buffer_delay
        }
        set head [[dict get $::gate_buffers [$inst getName]] findITerm A]
    }
    lassign [location $head] x y
    set cell [add_cell $master clkdly_$::delay_count $x $y]
    set net [add_clock_net clkdly_net_$::delay_count]
    incr ::delay_count
    [$cell findITerm A] connect [$head getNet]
    move_loads [list $head] $net
    [$cell findITerm X] connect $net
    return $used
}

# Clock nets on global routes
# The groups are balanced on the global router's parasitics of the clock
# nets, since placement RC put the latest sink 0.21 ns early (4.478 against
# 4.693 ns on the first tree of this floorplan). Only the clock nets are
# routed here, on met3 and met4 as in the routing stage, with the reserved
# tracks blocked while they are. The router is handed the nets themselves:
# set_nets_to_route looks names up through the timer, which misses every net
# with an escaped bracket, such as clk_slot\[0\].
proc clock_nets {} {
    set found {}
    set queue [lmap port {clk hclk} {[$::block findBTerm $port] getNet}]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
                lappend queue [[output_pin $inst] getNet]
            }
        }
    }
    return [dict values $found]
}

# The first call routes the clock nets, later ones route again what changed
# since. A second full global_route in one session stops on an assertion in
# the router, so the changes go through its incremental mode.
set clock_obstructions {}
proc clock_parasitics {} {
    if {![llength $::clock_obstructions]} {
        set before [$::block getObstructions]
        reserve_tracks
        foreach obstruction [$::block getObstructions] {
            if {$obstruction ni $before} {
                lappend ::clock_obstructions $obstruction
            }
        }
        set_routing_layers -signal met1-met4 -clock met3-met4
        set_global_routing_layer_adjustment met1 0.45
        set_global_routing_layer_adjustment met2 0.35
        set_global_routing_layer_adjustment met3 0.1
        set_global_routing_layer_adjustment met4 0.1
        foreach net [clock_nets] {
            grt::add_net_to_route $net
        }
        global_route -allow_congestion
    } else {
        global_route -end_incremental -allow_congestion
    }
    estimate_parasitics -global_routing
    global_route -start_incremental
}

# Heads above a head, as instance names
proc ancestors {head} {
    set result {}
    set inst [$head getInst]
    while {[set input [clock_input $inst]] ne ""} {
        set driver [driver_pin [$input getNet]]
        if {$driver eq ""} break
        set inst [$driver getInst]
        lappend result [$inst getName]
    }
    return $result
}

# The other groups are balanced first, to the latest middle of any group,
# and the port groups then to the mean arrival of their clock. In each round
# a head gets delay only if no head above it got some in that round, so no
# delay is counted twice. The target stays where the tree put it. In the
# port pass a cell may overshoot by 80 ps, so that a port group 0.24 ns
# early still gets a clkbuf_2.
clock_parasitics
foreach clock {clk hclk} {
    set spans [latency_groups $clock tree]
    set ports_pass 0
    set target 0.0
    dict for {head span} $spans {
        if {![dict exists $port_heads [[$head getInst] getName]]} {
            set target [expr {max($target, ([lindex $span 0] + [lindex $span 1]) / 2)}]
        }
    }
    for {set round 0} {$round < 9} {incr round} {
        set mean $::mean_latency
        puts [format "%s round %d: %s to %.3f ns" $clock $round \
            [expr {$ports_pass ? "port groups" : "groups"}] [expr {$ports_pass ? $mean : $target}]]
        set order [lsort -integer -index 1 [lmap head [dict keys $spans] {list $head [llength [ancestors $head]]}]]
        set delayed {}
        set inserted 0
        foreach item $order {
            set head [lindex $item 0]
            lassign [dict get $spans $head] early late
            set name [[$head getInst] getName]
            if {[dict exists $port_heads $name] != $ports_pass} continue
            set goal [expr {$ports_pass ? $mean : $target}]
            set need [expr {$goal - ($early + $late) / 2}]
            if {$need <= 0.12} continue
            set blocked 0
            foreach above [ancestors $head] {
                if {[dict exists $delayed $above]} {
                    set blocked 1
                }
            }
            if {$blocked} continue
            dict set delayed $name 1
            while {$need > 0.12} {
                set master ""
                foreach {cell delay} $delay_cells {
                    if {$delay <= $need + ($ports_pass ? 0.08 : 0.0)} {
                        set master $cell
                        break
                    }
                }
                if {$master eq ""} break
                set need [expr {$need - [add_delay $head $master]}]
                incr inserted
            }
        }
        puts "$clock round $round: $inserted delay cells"
        if {!$inserted} {
            if {$ports_pass} break
            set ports_pass 1
            continue
        }
        clock_parasitics
        set spans [latency_groups $clock "round $round"]
    }
}

# The router's incremental mode is closed before the cells are legalized:
# its callbacks crash on the signal nets that the placer touches, which it
# never routed. The placer moves the tree's cells by a few microns only, so
# the clock figures below stay on the routes taken before it.
global_route -end_incremental -allow_congestion
foreach obstruction $clock_obstructions {
    odb::dbObstruction_destroy $obstruction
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
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/sbd_func.sdc
latency_groups clk placed
latency_groups hclk placed
report_clock_skew -digits 3

# Repair
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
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
