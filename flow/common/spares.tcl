# Spare cells

# Cells of one spare group, left to right in its row. The flip-flop is a plain one, so that no scan check counts it.
set spare_group {
    inv sg13g2_inv_1
    inv sg13g2_inv_1
    nand2 sg13g2_nand2_1
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    nor2 sg13g2_nor2_1
    mux2 sg13g2_mux2_1
    flop sg13g2_dfrbpq_1
}
set spare_share 0.01
set spare_tie sg13g2_tielo
set spare_tie_fanout 8

# Place groups of spare cells on a regular grid over the rows open to logic, inputs tied low and outputs open
proc insert_spares {} {
    global spare_group spare_share spare_tie spare_tie_fanout
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set tie_master [$db findMaster $spare_tie]

    # Size the groups from the cells placed so far
    set cells 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            incr cells
        }
    }
    set group_cells [expr {[llength $spare_group] / 2}]
    set groups [expr {int(ceil($spare_share * $cells / $group_cells))}]

    # Measure a group with its tie cells
    set width 0
    set inputs 0
    foreach {kind name} $spare_group {
        set master [$db findMaster $name]
        incr width [$master getWidth]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
    }
    set ties [expr {int(ceil($inputs / double($spare_tie_fanout)))}]
    incr width [expr {$ties * [$tie_master getWidth]}]

    # Keep groups off blockages and macros, whose halos the cut rows already leave out
    set closed {}
    foreach blockage [$block getBlockages] {
        lappend closed [$blockage getBBox]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend closed [$inst getBBox]
        }
    }

    # Narrow the grid until enough of its points fall on open rows
    set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $groups)}]
    while {1} {
        set points {}
        for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
            for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
                foreach row [$block getRows] {
                    set box [$row getBBox]
                    if {$y < [$box yMin] || $y >= [$box yMax]} continue
                    set site [[$row getSite] getWidth]
                    set left [expr {[$box xMin] + round(($x - $width / 2 - [$box xMin]) / $site) * $site}]
                    if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
                    set free 1
                    foreach shut $closed {
                        if {$left < [$shut xMax] && $left + $width > [$shut xMin] &&
                            [$box yMin] < [$shut yMax] && [$box yMax] > [$shut yMin]} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        lappend points [list $left [$box yMin] [$row getOrient]]
                    }
                    break
                }
            }
        }
        if {[llength $points] >= $groups} break
        set pitch [expr {$pitch * 0.97}]
    }

    # Make each group, a tie cell for every few inputs
    set counts {}
    set held {}
    set spares 0
    set tie_count 0
    foreach point $points {
        lassign $point x y orient
        set loads 0
        foreach {kind name} $spare_group {
            set master [$db findMaster $name]
            set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$index + 1}]
            set inst [odb::dbInst_create $block $master spare_${kind}_$index]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {$loads % $spare_tie_fanout == 0} {
                    set tie [odb::dbInst_create $block $tie_master spare_tie_$tie_count]
                    $tie setOrient $orient
                    $tie setLocation $x $y
                    $tie setPlacementStatus PLACED
                    lappend held $tie
                    incr x [$tie_master getWidth]
                    set tie_net [odb::dbNet_create $block spare_low_$tie_count]
                    foreach output [$tie getITerms] {
                        if {[$output isOutputSignal]} {
                            $output connect $tie_net
                        }
                    }
                    incr tie_count
                }
                $iterm connect $tie_net
                incr loads
            }

            if {$kind ne "flop"} {
                lappend held $inst
            }
            incr spares
        }
    }
    global_connect

    # Hold the logic spares and the tie cells once connected. The flip-flops stay free, since the tree builder stops
    # on a flip-flop marked dont_touch (ODB-0370).
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    odb::dbIntProperty_create $block spare_cells $spares
    puts [format "spares: %d cells in %d groups of %d, %d tie cells, pitch %.1f um, for %d placed cells" \
        $spares [llength $points] $group_cells $tie_count [expr {$pitch / $dbu}] $cells]
}

# Stop unless every spare that placement made is still there, placed, with its inputs tied and its outputs open
proc check_spares {{expected {}}} {
    global spare_group
    set block [ord::get_db_block]
    if {$expected eq ""} {
        set property [odb::dbIntProperty_find $block spare_cells]
        if {$property eq "NULL"} {
            error "spares: the database records no spare cells"
        }
        set expected [$property getValue]
    }
    set masters [dict create {*}$spare_group]
    set found 0
    set faults {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([a-z0-9]+)_\d+$} [$inst getName] -> kind] || $kind eq "tie"} continue
        incr found
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters $kind] || [dict get $masters $kind] ne $master} {
            lappend faults "$name is $master"
        }
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
        }
        foreach iterm [$inst getITerms] {
            set pin "$name/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                set drivers {}
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            lappend drivers [[[$other getInst] getMaster] getName]
                        }
                    }
                }
                if {$drivers ni {sg13g2_tielo sg13g2_tiehi}} {
                    lappend faults "$pin is not tied"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL" &&
                      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend faults "$pin drives [$net getName]"
            }
        }
    }
    if {$found != $expected} {
        lappend faults "$found spare cells, $expected made"
    }
    if {[llength $faults]} {
        error "spares: [join [lrange $faults 0 9] {; }]"
    }
    puts "spares: all $found in place, inputs tied, outputs open"
}

# Write the spares and their tie cells, lower-left corner in um
proc report_spares {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $file w]
    puts $channel [format "%-18s %-18s %10s %10s %s" name master x_um y_um orient]
    set names {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    foreach name [lsort -dictionary $names] {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        puts $channel [format "%-18s %-18s %10.2f %10.2f %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
    }
    close $channel
}
