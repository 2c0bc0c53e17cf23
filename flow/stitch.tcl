# Scan chains: eight chains balanced to one flop, stitched by location after global placement

source flow/common.tcl
load_design $flow_dir/6_1_gpl.odb
set block [ord::get_db_block]
set chains 8

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock pin that a flop's clock comes from, through gates and buffers
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                    break
                }
            }
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# A synchronizer's first stage takes its D from a tie, a port or a flop on
# the other clock, also through buffers and inverters that placement added
# (in run r10 a buffer stood before u_front_view_sync.meta[1], which then
# ended a segment ahead of a lockup latch). No chain segment may end there:
# neither a chain's last flop nor the last flop before a lockup latch.
proc first_stage {inst} {
    set driver [driver_of [[$inst findITerm D] getNet]]
    while {$driver ne "" && [regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} \
            [[[$driver getInst] getMaster] getName]]} {
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq ""} {
            return 1
        }
        set driver [driver_of $input]
    }
    if {$driver eq ""} {
        return 1
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match *conb* $master]} {
        return 1
    }
    if {[string match *__sdf* $master]} {
        return [expr {[clock_root [[$source findITerm CLK] getNet]] ne [clock_root [[$inst findITerm CLK] getNet]]}]
    }
    return 0
}

# Order
# The hclk flops lead, then the clk flops, each in a serpentine over 40 um
# bands from south to north, so that neighbours in a chain are neighbours
# on the die.
set band [expr {40 * [$block getDbUnitsPerMicron]}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match *__sdf* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list [expr {$root eq "hclk" ? 0 : 1}] $row $key $inst $root]
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# Chains
set total [llength $flops]
set start 0
set latches 0
set old_drivers {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # Move a first stage away from the end of each segment: the run of flops
    # on one clock that ends the chain or precedes a lockup latch
    set segments {}
    foreach member $members {
        if {[llength $segments] && [lindex $segments end 0 4] eq [lindex $member 4]} {
            lset segments end [concat [lindex $segments end] [list $member]]
        } else {
            lappend segments [list $member]
        }
    }
    set members {}
    foreach segment $segments {
        for {set turn 0} {$turn < [llength $segment] && [first_stage [lindex $segment end 3]]} {incr turn} {
            set segment [linsert [lrange $segment 0 end-1] 0 [lindex $segment end]]
        }
        if {[first_stage [lindex $segment end 3]]} {
            error "every flop of a [lindex $segment end 4] segment is a synchronizer's first stage"
        }
        lappend members {*}$segment
    }

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    foreach member $members {
        lassign $member group row key inst root
        # A lockup latch, open while the launching clock is low, passes the
        # chain from one clock's tree to the other with half a cycle of hold.
        if {$previous ne "" && [lindex $previous 4] ne $root} {
            set launch [lindex $previous 3]
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1] "scan_lockup_$latches"]
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_net_$latches"]
            [$latch findITerm Q] connect $net
            incr latches
        }
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
        set previous $member
    }

    # scan_out is tied low in the RTL until this step
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [driver_of [$port getNet]]
    if {$tie ne ""} {
        lappend old_drivers [[$tie getInst] getName]
    }
    $port disconnect
    $port connect $net
    puts "chain $chain: [llength $members] flops from [[lindex $members 0 3] getName] to [[lindex $members end 3] getName]"
}
puts "lockup latches: $latches"
global_connect

# The old drivers of scan_out go once nothing else uses them
# Synthesis buffered the tie to each port, so every buffer goes with its
# net, and then the tie itself. A net left with the port's name and no port
# would otherwise short the chains in a written netlist.
proc unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return 0
            }
        }
    }
    return 1
}

set removed 0
while {[llength $old_drivers]} {
    set old_drivers [lassign $old_drivers name]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![unused $inst]} continue
    set sources {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            set driver [driver_of $net]
            if {$driver ne ""} {
                lappend sources [[$driver getInst] getName]
            }
            $iterm disconnect
        } elseif {[$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    incr removed
    lappend old_drivers {*}[lsort -unique $sources]
}
puts "old scan_out drivers removed: $removed"

write_stage 6_2_stitch
