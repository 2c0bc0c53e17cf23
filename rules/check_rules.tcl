# Violations of each manufacturability rule on the database named by RULES_DB

source rules/sbd_rules.tcl
source rules/clock_trunks.tcl
source rules/reserved_tracks.tcl
read_db $::env(RULES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc report_rule {name count detail} {
    puts [format "rule %-14s %6d violations  %s" $name $count $detail]
    if {$count > 0} {
        set ::failed 1
    }
}

# Reserved met4 tracks
# Over the whole outline: a track counts once when any met4 enters its
# keep-out anywhere over the die's height, the macros' own met4 included
# (rules/reserved_tracks.tcl).
set usage [reserved_tracks::usage $block]
if {[dict get $usage block_shapes] == 0} {
    error "no met4 wire, via or pin of the block, so the power grid is missing"
}
# The block's own shapes on a track that no macro closes, then a few of
# those over the macros
set only_block [lmap j [dict get $usage block] {
    if {$j in [dict get $usage macro]} continue
    set j
}]
set over_macros {}
foreach entry [dict get $usage entries] {
    lassign $entry text tracks
    if {[llength [lmap j $tracks {if {$j ni $only_block} continue; set j}]]} {
        puts "  $text"
    } else {
        lappend over_macros $text
    }
}
foreach text [lrange $over_macros 0 4] {
    puts "  over a macro: $text"
}
set only_block [llength $only_block]
set free 0
foreach range [dict get $usage free_ranges] {
    lassign $range first last
    incr free [expr {$last - $first + 1}]
    puts [format "  free tracks %d to %d, x %.2f to %.2f um" $first $last \
        [reserved_tracks::x_um $block $first] [reserved_tracks::x_um $block $last]]
}
report_rule reserved_met4 [llength [dict get $usage blocked]] \
    [format "tracks not free over the full height, of %d: %d under macro met4, %d more under the block's own\
        met4 (%d macro and %d block met4 shapes, %d of the block's entering a keep-out); %d free in %d ranges" \
        [dict get $usage count] [llength [dict get $usage macro]] $only_block [dict get $usage macro_shapes] \
        [dict get $usage block_shapes] [llength [dict get $usage entries]] $free \
        [llength [dict get $usage free_ranges]]]

# Placement padding
# A padded cell needs a free site on each side. Fill cells may take it.
set site [expr {round(0.46 * $dbu)}]
set rows {}
set padded 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set is_padded 0
    foreach pattern $padded_patterns {
        if {[string match $pattern [$master getName]]} {
            set is_padded 1
        }
    }
    if {![$inst isPlaced]} {
        incr unplaced $is_padded
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $is_padded]
    incr padded $is_padded
}
set tight 0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells [expr {$i - 1}]] left_x1 left_x2 left_padded
        lassign [lindex $cells $i] x1 x2 is_padded
        if {($left_padded || $is_padded) && $x1 - $left_x2 < $site} {
            incr tight
        }
    }
}
report_rule padding [expr {$tight + $unplaced}] \
    "of $padded placed padded cells; $unplaced padded cells not placed"

# Clock trunk layers
# Nets from the clock pins through the last clock gate, traced back from
# every gate's clock input through buffers, inverters and earlier gates.
# A trunk wire reaches a cell pin on li1 through a via stack, which needs a
# met1 and a met2 landing, and the router may shift the stack by a few tracks
# to find a free met3 track (0.68 um pitch). A met1 or met2 segment that lies
# wholly within 2 um of a pin of its own net is taken as that stack and does
# not count. Every other segment off met3 and met4 does, however short.
set pin_reach [expr {round(2.0 * $dbu)}]
set trunk [trunk_nets $block]
set routed 0
set stubs 0
set off_layer {}
dict for {name net} $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set reach {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend reach [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
            [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
    }
    foreach shape [wire_shapes $wire] {
        lassign $shape layers x1 y1 x2 y2
        if {[llength $layers] != 1 || $layers in {met3 met4}} continue
        set stub 0
        foreach box $reach {
            lassign $box rx1 ry1 rx2 ry2
            if {$x1 >= $rx1 && $y1 >= $ry1 && $x2 <= $rx2 && $y2 <= $ry2} {
                set stub 1
                break
            }
        }
        if {$stub} {
            incr stubs
        } else {
            lappend off_layer [format "%s %s at (%.3f %.3f) (%.3f %.3f)" $name $layers [um $x1] [um $y1] [um $x2] [um $y2]]
        }
    }
}
foreach line [lrange $off_layer 0 9] {
    puts "  $line"
}
report_rule clock_layers [llength $off_layer] \
    "segments off met3 and met4 away from pins, of [dict size $trunk] trunk nets, $routed routed; $stubs pin stubs"

if {$failed} {
    error "rule check failed on $::env(RULES_DB)"
}
puts "rule check passed on $::env(RULES_DB)"
