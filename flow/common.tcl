# Libraries, corners and settings shared by the flow's OpenROAD stages

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Every stage starts from the previous stage's database with both corners and
# the function SDC. Test pins stay free so that shift paths are timed too.
proc load_design {odb} {
    read_db $odb

    define_corners slow fast
    read_liberty -corner slow $::env(SLOW_LIB)
    read_liberty -corner slow $::env(SRAM_LIB)
    read_liberty -corner fast $::env(FAST_LIB)
    read_liberty -corner fast $::env(SRAM_LIB)

    set ::sbd_mode_pins_free 1
    read_sdc constraints/sbd_func.sdc

    corner_rc slow max
    corner_rc fast min

    set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edfx* sky130_fd_sc_hd__sedfx*
        sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp*}
}

# Wire RC of a corner: the platform's per-layer values, which are correlated
# with nominal extraction, scaled by the kit's calibre rules for that corner
# against nominal. The scale is taken on a minimum-width wire over substrate
# at the second spacing of the tables.
proc corner_rc {corner rules} {
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    foreach rule [list $rules nom] {
        set text [split [read [set file [open $rules_dir/rules.openrcx.sky130A.$rule.calibre]]] \n]
        close $file
        for {set metal 1} {$metal <= 5} {incr metal} {
            set row [lindex $text [expr {[lsearch -exact $text "Metal $metal OVER 0"] + 3}]]
            lassign $row spacing coupling fringe resistance
            dict set scale $rule $metal [list [expr {$coupling + $fringe}] $resistance]
        }
    }
    set file [open $::platform_dir/setRC.tcl]
    foreach line [split [read $file] \n] {
        if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via r]} {
            set_layer_rc -corner $corner -via $via -resistance $r
        }
        if {![regexp {^set_layer_rc -layer met([1-5]) -capacitance (\S+) -resistance (\S+)} $line -> metal c r]} continue
        lassign [dict get $scale $rules $metal] corner_c corner_r
        lassign [dict get $scale nom $metal] nominal_c nominal_r
        set_layer_rc -corner $corner -layer met$metal \
            -capacitance [expr {$c * $corner_c / $nominal_c}] -resistance [expr {$r * $corner_r / $nominal_r}]
        lappend factors [format "met%d C x%.3f R x%.3f" $metal [expr {$corner_c / $nominal_c}] [expr {$corner_r / $nominal_r}]]
    }
    puts "wire RC at the $corner corner: [join $factors {, }]"
    close $file
    set_wire_rc -corner $corner -signal -layers {met2 met3}
    set_wire_rc -corner $corner -clock -layers {met3 met4}
}

# The scan twin of a flop master, or an empty string for any other cell
proc scan_master {master} {
    set name [$master getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9])$} $name -> base]} {
        return ""
    }
    return [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
}

proc write_stage {name} {
    write_db $::flow_dir/$name.odb
    puts "wrote $::flow_dir/$name.odb"
}

# Diodes against padded cells
# The antenna repair's own placement search does not see padding. A diode
# that abuts a padded cell (or a tie cell) moves, with every other cell
# locked, before the router connects it. Used after each antenna repair.
proc move_diodes_off_padded {diode_master} {
    set block [ord::get_db_block]
    set site [expr {round(0.46 * [$block getDbUnitsPerMicron])}]
    set padded [concat [padded_masters] sky130_fd_sc_hd__conb_1]
    set rows {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst [expr {$master in $padded}] \
            [expr {$master eq $diode_master}]]
    }
    set diodes {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        for {set i 1} {$i < [llength $cells]} {incr i} {
            lassign [lindex $cells [expr {$i - 1}]] left_x1 left_x2 left left_padded left_diode
            lassign [lindex $cells $i] x1 x2 right right_padded right_diode
            if {$x1 - $left_x2 >= $site} continue
            if {$left_diode && $right_padded} {
                dict set diodes [$left getName] $left
            } elseif {$right_diode && $left_padded} {
                dict set diodes [$right getName] $right
            }
        }
    }
    puts "diodes against padded cells after antenna repair: [dict size $diodes]"
    if {[dict size $diodes] == 0} {
        return
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $diodes [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst [dict values $diodes] {
        dpl::set_padding_inst $inst 1 1
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst [dict values $diodes] {
        dpl::set_padding_inst $inst 0 0
    }
}
