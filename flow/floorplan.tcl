# Floorplan: outline, pins, macros and rows

source flow/common.tcl
source rules/sbd_rules.tcl
load_design $flow_dir/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The area counts every flop at the size of its scan twin and leaves taps out,
# which is the netlist as it enters placement.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[set twin [scan_master $master]] ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $macros] != 6} {
    error "expected six $sram_master macros, found [llength $macros]"
}

set site_width 0.46
set row_height 2.72
set utilization 0.46
set aspect 1.5
set core_area [expr {$cell_area / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "cells and macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

# Macros
# Two columns of three, one slot to a row, in R0 so that each row channel
# carries port 0 of the two macros above it and port 1 of the two below.
# Instances sort by name into slot order, macro 2s on the west.
set macros [lmap pair [lsort -dictionary -index 0 [lmap inst $macros {list [$inst getName] $inst}]] {lindex $pair 1}]
set master [[lindex $macros 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Signal pins of the macro on met4 that would touch a reserved track with
# the macro's origin at x
proc reserved_pins {master x} {
    set count 0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met4"} continue
                if {[on_reserved_track [expr {$x + [$box xMin] / double($dbu)}] [expr {$x + [$box xMax] / double($dbu)}]]} {
                    incr count
                }
            }
        }
    }
    return $count
}

# Column positions: the fill strip, then the west column, a channel and the
# east column. Each column takes the site-grid position within one track
# period that puts the fewest met4 pins on reserved tracks. The macros block
# met1 to met4, so every net that crosses a macro row runs up the fill strip
# or the channel. At 60 um each, global routing overflowed by 10,700 over the
# middle row (run r05), so both are 150 um.
set fill_area 0.0
foreach inst [$block getInsts] {
    if {[string match u_fill/* [$inst getName]]} {
        set master_fill [$inst getMaster]
        set fill_area [expr {$fill_area + [$master_fill getWidth] * [$master_fill getHeight] / double($dbu * $dbu)}]
    }
}
set channel 150.0
set fill_strip [expr {max($channel, $fill_area / (0.5 * $core_height))}]
set column_x {}
foreach nominal [list [expr {$margin_x + $fill_strip}] [expr {$margin_x + $fill_strip + $macro_width + $channel}]] {
    set start [expr {round($nominal / $site_width) * $site_width}]
    set best {}
    for {set step -4} {$step < 4} {incr step} {
        set x [expr {$start + $step * $site_width}]
        set count [reserved_pins $master $x]
        if {$best eq "" || $count < [lindex $best 1]} {
            set best [list $x $count]
        }
    }
    lappend column_x [lindex $best 0]
    puts [format "column at x %.2f um, %d met4 pins on reserved tracks" {*}$best]
}

# Rows: about 100 um apart and centred, each top edge 0.8 um above a
# multiple of 6.9 um, where columns of these macros are known to route. Run
# r06 had them 1.1 um above, and its detailed router held at about 550
# violations, whose place was not recorded.
set row_gap 100.0
set edge_gap [expr {($core_height - 3 * $macro_height - 2 * $row_gap) / 2}]
set row_y {}
for {set row 0} {$row < 3} {incr row} {
    set y [expr {$margin_y + $edge_gap + $row * ($macro_height + $row_gap)}]
    set top [expr {$y + $macro_height}]
    set top [expr {round(($top - 0.8) / 6.9) * 6.9 + 0.8}]
    lappend row_y [expr {round(($top - $macro_height) * 200) / 200.0}]
}
puts [format "edge gap %.1f um, row gap %.1f um" $edge_gap $row_gap]

# Each macro gets a 10 um halo, a placement blockage that keeps cells clear
# of its pin rows from global placement on.
set halo [expr {10 * $dbu}]
foreach inst $macros index {0 1 2 3 4 5} {
    set x [lindex $column_x [expr {$index % 2}]]
    set y [lindex $row_y [expr {$index / 2}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    puts [format "%s at (%.3f, %.3f)" [$inst getName] $x $y]
}

# Pins
# Read port west, both outputs east, AHB-Lite south under the east region,
# test ports north. clk and rst_n sit at the middle of the south edge.
set middle [expr {round($die_width / 2 / 0.46) * 0.46 + 0.23}]
place_pin -pin_name clk -layer met2 -location [list $middle 0] -pin_size {0.28 2.0} -force_to_die_boundary
place_pin -pin_name rst_n -layer met2 -location [list [expr {$middle + 2.76}] 0] -pin_size {0.28 2.0} -force_to_die_boundary

set east_region [expr {[lindex $column_x 1] + $macro_width}]
set west_span [list [expr {$die_height * 0.25}] [expr {$die_height * 0.75}]]
proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_full_name $port}]
}
set_io_pin_constraint -region left:[join $west_span -] -pin_names [port_names in_*]
set_io_pin_constraint -region right:* -pin_names [port_names {loc_* hd_*}]
set_io_pin_constraint -region bottom:[expr {int($east_region)}]-[expr {int($die_width)}] \
    -pin_names [port_names {ahb_* hclk hresetn}]
set_io_pin_constraint -region top:* -pin_names [port_names {test_mode scan_en scan_in* scan_out*}]
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20 -min_distance 2

# Rows and taps
# Rows stop at the halos too.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 10 -halo_width_y 10

write_stage 2_floorplan
