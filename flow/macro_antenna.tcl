# SRAM input pins over the antenna ratio, for the ECO and antenna stages.
# Sourced after flow/route_held.tcl (antenna_pins).
#
# The kit's SRAM view gives each input pin 0.06 um2 of gate (the flow's
# run-time LEF), so a long met3 run that ends on the pin breaks the rule,
# and diodes raise its required ratio only slowly. In run r19 the address
# net into g_slot[0].g_macro[1] addr0[3] stayed over the met3 ratio through
# the ECO's six antenna rounds and two more after it, about 11 diodes each,
# and the 90 or so diodes then set its slew at the pin to 1.71 ns at the
# slow corner, with no repair after them (sign-off electrical). Here, ahead
# of the round's repair, each macro input pin that the check finds over the
# ratio gets a buf_4 of its own beside the pin, 11 um out from the macro's
# edge past its 10 um halo: the pin's net is then that short wire alone, and
# the long run ends on the buffer's gate, where the repair's diodes are
# effective. The round's repair then sees the buffer. A clock pin is
# reported and left.

# The macro input pins over the ratio in a check_antennas report, as a list
# of {iterm pin layer net}; a clock pin is reported and left.
proc macro_antenna_pins {report} {
    set block [ord::get_db_block]
    set found {}
    set done {}
    foreach entry [antenna_pins $report] {
        lassign $entry name pin layer
        if {[dict exists $done $pin]} continue
        dict set done $pin 1
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "macro_antenna_pins: the antenna report names $name, which the design does not have"
        }
        set iterm ""
        foreach candidate [$net getITerms] {
            # The report and the database escape brackets differently.
            set here "[[$candidate getInst] getName]/[[$candidate getMTerm] getName]"
            if {[string map {\\ {}} $here] eq [string map {\\ {}} $pin]} {
                set iterm $candidate
            }
        }
        if {$iterm eq ""} {
            error "macro_antenna_pins: the antenna report's pin $pin is not on $name"
        }
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] || ![$iterm isInputSignal]} continue
        if {[$net getSigType] eq "CLOCK" || [string match clk* [[$iterm getMTerm] getName]]} {
            puts "macro pin $pin ($layer) over the antenna ratio on the clock net $name, left"
            continue
        }
        lappend found [list $iterm $pin $layer $name]
    }
    return $found
}

# Inserts the buffers for macro_antenna_pins's list and returns them.
proc buffer_macro_antenna_pins {pins} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set reach [expr {11 * $micron}]
    set near [expr {$micron / 2}]
    set made {}
    foreach entry $pins {
        lassign $entry iterm pin layer name
        set inst [$iterm getInst]
        set outline [$inst getBBox]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs([$box yMax] - [$outline yMax]) <= $near} {
            set y [expr {[$outline yMax] + $reach}]
        } elseif {abs([$box yMin] - [$outline yMin]) <= $near} {
            set y [expr {[$outline yMin] - $reach}]
        } elseif {abs([$box xMax] - [$outline xMax]) <= $near} {
            set x [expr {[$outline xMax] + $reach}]
        } elseif {abs([$box xMin] - [$outline xMin]) <= $near} {
            set x [expr {[$outline xMin] - $reach}]
        } else {
            error "buffer_macro_antenna_pins: $pin lies on no edge of [$inst getName]"
        }
        set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
        set sta_pin [sta::find_pin [$iterm getName]]
        if {$sta_pin eq "" || $sta_pin eq "NULL"} {
            error "buffer_macro_antenna_pins: the timer has no pin [$iterm getName]"
        }
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [list $sta_pin] \
            -location $location -buffer_name eco_macro -net_name eco_macro_net
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "" || [[$driver getMaster] getName] ne "sky130_fd_sc_hd__buf_4"} {
            error "buffer_macro_antenna_pins: no buf_4 drives $pin after the insertion"
        }
        lappend made $driver
        puts [format "macro pin %s (%s, on %s) over the antenna ratio: buf_4 beside the pin (%.1f, %.1f)" \
            $pin $layer $name {*}$location]
    }
    return $made
}

# Detailed placement of the given new cells, with every other placed cell
# locked, and the wires of their nets taken off, so that an incremental
# global route and the next detailed route connect them afresh
proc place_new_cells {insts} {
    set block [ord::get_db_block]
    set new {}
    foreach inst $insts {
        dict set new [$inst getName] 1
        dpl::set_padding_inst $inst 1 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
