# Figures of doc/integration.rst, read from the database named by INTEGRATION_DB

set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/rules/sbd_rules.tcl
source $root/rules/reserved_tracks.tcl

if {![info exists ::env(INTEGRATION_DB)] || $::env(INTEGRATION_DB) eq ""} {
    puts "FAIL INTEGRATION_DB must name a database"
    exit 1
}
set database $::env(INTEGRATION_DB)
if {![file exists $database]} {
    puts "FAIL no database at $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc fail {section message} {
    lappend ::failures "$section: $message"
    puts "FAIL $section: $message"
}

# A section that stops with a Tcl error fails and the others still run
proc section {name body} {
    puts ""
    if {[catch {uplevel 1 $body} message]} {
        fail $name $message
    }
}

puts "sbd integration figures of $database"
puts "die [um [$die dx]] x [um [$die dy]] um, origin at its south-west corner"

proc edge_of {box} {
    set die $::die
    if {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    }
    return ""
}

# Signal pins
# One row for each bus (or single port) and edge. The span is that of the
# pin centres along the edge: y on the west and east edges, x on the others.
section pins {
    set rows {}
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {[llength $boxes] != 1} {
            fail pins "$name has [llength $boxes] pin shapes, not one"
            continue
        }
        set box [lindex $boxes 0]
        set edge [edge_of $box]
        if {$edge eq ""} {
            fail pins "$name at ([um [$box xMin]], [um [$box yMin]]) touches no edge of the die"
            continue
        }
        set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
        set size [format "%s x %s" [um [$box getDX]] [um [$box getDY]]]
        regsub {\[\d+\]$} $name {} bus
        dict lappend rows [list $edge $bus] [list $along [[$box getTechLayer] getName] $size [$bterm getIoType]]
        incr signal_pins
    }
    if {$signal_pins == 0} {
        error "no signal pin in the database"
    }

    puts "signal pins by edge: $signal_pins pins"
    puts [format "%-6s %-16s %-6s %4s %-6s %-14s %10s %10s" edge port dir pins layer "size um" "from um" "to um"]
    set order {}
    dict for {key pins} $rows {
        lassign $key edge bus
        set first [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
        lappend order [list [lsearch {west east south north} $edge] $first $key]
    }
    set totals {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $order]] {
        set key [lindex $entry 2]
        lassign $key edge bus
        set pins [dict get $rows $key]
        set along [lmap pin $pins {lindex $pin 0}]
        set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
        set sizes [lsort -unique [lmap pin $pins {lindex $pin 2}]]
        set directions [lsort -unique [lmap pin $pins {string tolower [lindex $pin 3]}]]
        puts [format "%-6s %-16s %-6s %4d %-6s %-14s %10s %10s" $edge $bus [join $directions /] [llength $pins] \
            [join $layers /] [join $sizes /] [um [tcl::mathfunc::min {*}$along]] [um [tcl::mathfunc::max {*}$along]]]
        foreach layer $layers {
            dict incr totals "$edge $layer" [llength [lsearch -all -index 1 $pins $layer]]
        }
    }
    foreach edge {west east south north} {
        set parts {}
        dict for {key count} $totals {
            if {[lindex $key 0] eq $edge} {
                lappend parts "$count on [lindex $key 1]"
            }
        }
        puts [format "%-6s %s" $edge [expr {[llength $parts] ? [join $parts {, }] : "no pins"}]]
    }
}

# Clock pins
# The ports that every clock pin of a register, latch, clock gate or macro
# comes from, traced back through buffers, inverters and clock gates.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set clock_roots {}
proc clock_root {net} {
    set path {}
    set root ""
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $::clock_roots $name]} {
            set root [dict get $::clock_roots $name]
            break
        }
        lappend path $name
        if {[llength [$net getBTerms]]} {
            set root [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    foreach name $path {
        dict set ::clock_roots $name $root
    }
    return $root
}

section clocks {
    set sinks {}
    set lost {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend lost "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
                continue
            }
            set root [clock_root [$iterm getNet]]
            if {$root eq ""} {
                lappend lost "[$inst getName]/[[$iterm getMTerm] getName] from no port"
                continue
            }
            dict incr sinks $root
        }
    }
    if {[llength $lost]} {
        fail clocks "[llength $lost] clock pins reach no port, first [lindex $lost 0]"
    }
    if {![dict size $sinks]} {
        error "no clock pin of any cell reaches a port"
    }
    puts "clock pins: [dict size $sinks] ports feed the cells' clock pins"
    puts [format "%-6s %-6s %-6s %-14s %10s %10s %16s %8s" port edge layer "size um" "x um" "y um" "from middle um" sinks]
    foreach port [lsort [dict keys $sinks]] {
        set bterm [$block findBTerm $port]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set edge [edge_of $box]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {$edge in {west east}} {
            set offset [expr {$y - ([$die yMin] + [$die yMax]) / 2.0}]
        } else {
            set offset [expr {$x - ([$die xMin] + [$die xMax]) / 2.0}]
        }
        puts [format "%-6s %-6s %-6s %-14s %10s %10s %16s %8d" $port $edge [[$box getTechLayer] getName] \
            "[um [$box getDX]] x [um [$box getDY]]" [um $x] [um $y] [um $offset] [dict get $sinks $port]]
    }
}

# Reserved met4 tracks
# A track is free when no met4 enters its keep-out anywhere over the die's
# height: neither a macro's own met4 nor a met4 wire, via or pin of the block
# (rules/reserved_tracks.tcl, which the rule check reads too).
section tracks {
    set usage [reserved_tracks::usage $block]
    if {[dict get $usage block_shapes] == 0} {
        error "no met4 wire, via or pin in the database, so the power grid is missing"
    }
    set ranges [dict get $usage free_ranges]
    set free 0
    foreach range $ranges {
        lassign $range first last
        incr free [expr {$last - $first + 1}]
    }
    set under_macros [llength [dict get $usage macro]]
    set metal_only [llength [lmap j [dict get $usage block] {
        if {$j in [dict get $usage macro]} continue
        set j
    }]]
    puts [format "reserved met4 tracks at x = %.2f + %.2f j um, keep-out %.2f um each side: %d on the die" \
        $reserved_track_offset $reserved_track_pitch $reserved_track_keepout [dict get $usage count]]
    puts "  $under_macros cross a macro's met4, $metal_only more carry the block's own met4\
        ([dict get $usage block_shapes] met4 shapes of the block seen)"
    puts "  $free free over the full height, in [llength $ranges] ranges"
    if {$free == 0} {
        error "no reserved track is free over the full height"
    }
    puts [format "%-10s %-10s %10s %10s %7s" "first j" "last j" "from x um" "to x um" tracks]
    foreach range $ranges {
        lassign $range first last
        puts [format "%-10d %-10d %10.2f %10.2f %7d" $first $last [reserved_tracks::x_um $block $first] \
            [reserved_tracks::x_um $block $last] [expr {$last - $first + 1}]]
    }
}

# Supply pins
section supply {
    set straps {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "met5"} {
                    fail supply "[$bterm getName] has a pin shape on [[$box getTechLayer] getName]"
                    continue
                }
                dict lappend straps [$bterm getName] $box
            }
        }
    }
    if {![dict size $straps]} {
        error "no met5 supply pin in the database"
    }
    puts "met5 supply pins"
    puts [format "%-6s %-10s %6s %10s %12s %10s %10s %12s %12s" net direction pins "width um" "pitch um" \
        "first um" "last um" "from um" "to um"]
    set centres {}
    dict for {net boxes} $straps {
        set horizontal [lsort -unique [lmap box $boxes {expr {[$box getDX] > [$box getDY]}}]]
        if {[llength $horizontal] != 1} {
            fail supply "$net has both horizontal and vertical met5 pins"
            continue
        }
        if {$horizontal} {
            set across [lsort -integer [lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2}}]]
            set widths [lsort -unique -integer [lmap box $boxes {$box getDY}]]
            set starts [lmap box $boxes {$box xMin}]
            set ends [lmap box $boxes {$box xMax}]
            set direction east-west
        } else {
            set across [lsort -integer [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2}}]]
            set widths [lsort -unique -integer [lmap box $boxes {$box getDX}]]
            set starts [lmap box $boxes {$box yMin}]
            set ends [lmap box $boxes {$box yMax}]
            set direction north-south
        }
        if {[llength $across] < 2} {
            fail supply "$net has [llength $across] met5 pin, so it has no pitch"
            continue
        }
        set steps [lsort -unique -integer [lmap a [lrange $across 0 end-1] b [lrange $across 1 end] {expr {$b - $a}}]]
        set pitch [um [lindex $steps 0]]
        if {[llength $steps] > 1} {
            set pitch "[um [lindex $steps 0]]-[um [lindex $steps end]]"
        }
        set width [join [lmap value $widths {um $value}] /]
        puts [format "%-6s %-10s %6d %10s %12s %10s %10s %12s %12s" $net $direction [llength $across] $width $pitch \
            [um [lindex $across 0]] [um [lindex $across end]] [um [tcl::mathfunc::min {*}$starts]] \
            [um [tcl::mathfunc::max {*}$ends]]]
        dict set centres $net $across
    }
    puts "  first and last are the strap centres across the straps, from and to their ends along them"
    set nets [dict keys $centres]
    if {[llength $nets] == 2} {
        lassign $nets net_a net_b
        set nearest {}
        foreach a [dict get $centres $net_a] {
            set distance [tcl::mathfunc::min {*}[lmap b [dict get $centres $net_b] {expr {abs($b - $a)}}]]
            lappend nearest $distance
        }
        set nearest [lsort -unique -integer $nearest]
        puts "  nearest $net_b strap to each $net_a strap: [join [lmap value $nearest {um $value}] {, }] um centre to centre"
    }
}

# Scan chains
# Each chain is followed from scan_in[c] through the SCD and Q pins of its
# scan flops, and the D and Q pins of any lockup latch, to scan_out[c].
# Buffers and delay cells that repair put on the way are passed through.
set buffer_pattern {^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s|dlygate4sd|dlymetal6s)[0-9]*_[0-9]+$}
set flop_pattern {^sky130_fd_sc_hd__sdf}
set latch_pattern {^sky130_fd_sc_hd__dlx}

# The chain elements that a net reaches through buffers
proc chain_sinks {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp $::flop_pattern $master] && $pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[regexp $::latch_pattern $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[regexp $::buffer_pattern $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

proc clock_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            return [clock_root [$iterm getNet]]
        }
    }
    return ""
}

section scan {
    set scan_ins {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            lappend scan_ins [list $index $bterm]
        }
    }
    if {![llength $scan_ins]} {
        error "no scan_in port in the database"
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[regexp $flop_pattern [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }

    set chained {}
    set rows {}
    set lockups {}
    foreach entry [lsort -integer -index 0 $scan_ins] {
        lassign $entry index bterm
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            fail scan "scan_in\[$index\] is not connected"
            continue
        }
        set flops 0
        set latches 0
        set previous ""
        set pending ""
        set end ""
        set clocks {}
        while {1} {
            set sinks [chain_sinks $net]
            set where [expr {$previous eq "" ? "scan_in\[$index\]" : "flop $flops ([$previous getName])"}]
            if {[llength $sinks] == 0} {
                fail scan "chain $index stops after $where, whose output reaches no scan flop, lockup latch or scan_out"
                break
            }
            if {[llength $sinks] > 1} {
                fail scan "chain $index forks after $where into [llength $sinks] scan inputs"
                break
            }
            lassign [lindex $sinks 0] kind element
            if {$kind eq "port"} {
                set end $element
                break
            }
            if {[dict exists $chained [$element getName]]} {
                fail scan "chain $index reaches [$element getName] a second time after $where"
                break
            }
            dict set chained [$element getName] $index
            if {$kind eq "latch"} {
                incr latches
                set pending [list $element $flops $previous]
            } else {
                incr flops
                set clock [clock_of $element]
                if {[lindex $clocks end] ne $clock} {
                    lappend clocks $clock
                }
                if {$pending ne ""} {
                    lassign $pending latch after launch
                    lassign [$latch getLocation] x y
                    lappend lockups [list $index $after [$latch getName] [clock_of $launch] $clock [um $x] [um $y]]
                    set pending ""
                }
                set previous $element
            }
            set net [[$element findITerm Q] getNet]
            if {$net eq "NULL"} {
                fail scan "chain $index stops at [$element getName], whose Q is not connected"
                break
            }
        }
        if {$end eq ""} continue
        if {$end ne "scan_out\[$index\]"} {
            fail scan "chain $index from scan_in\[$index\] ends at $end"
        }
        if {$pending ne ""} {
            fail scan "chain $index ends on lockup latch [[lindex $pending 0] getName]"
        }
        lappend rows [list $index $end $flops $latches [join $clocks " then "]]
    }
    if {![llength $rows]} {
        error "no chain reaches a scan_out port"
    }

    set on_chains [llength [lmap {name index} $chained {
        if {![regexp $flop_pattern [[[$block findInst $name] getMaster] getName]]} continue
        set name
    }]]
    set total_latches [llength $lockups]
    puts "scan chains: [llength $rows] traced, $on_chains of $scan_flops scan flops on them, $total_latches lockup latches"
    puts [format "%-6s %-12s %-12s %7s %8s  %s" chain from to flops latches clocks]
    foreach row $rows {
        lassign $row index end flops latches clocks
        puts [format "%-6d %-12s %-12s %7d %8d  %s" $index "scan_in\[$index\]" $end $flops $latches $clocks]
    }
    if {$on_chains != $scan_flops} {
        fail scan "[expr {$scan_flops - $on_chains}] scan flops are on no chain"
    }
    set lengths [lmap row $rows {lindex $row 2}]
    puts "  lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
    if {$total_latches} {
        puts "lockup latches"
        puts [format "%-6s %-12s %-20s %-6s %-6s %10s %10s" chain "after flop" instance from to "x um" "y um"]
        foreach lockup $lockups {
            puts [format "%-6d %-12d %-20s %-6s %-6s %10s %10s" {*}$lockup]
        }
    }
}

puts ""
if {[llength $failures]} {
    puts "integration figures incomplete: [llength $failures] failures"
    exit 1
}
puts "integration figures complete"
