# ECO steps

# Metal-only patches on spare cells

# Spares taken by the patch, load pins moved onto its nets, and nets whose pins changed
set eco_used {}
set eco_moved {}
set eco_touched {}
set eco_refused {}

proc eco_block {} {
    return [ord::get_db_block]
}

proc eco_find_net {name} {
    set net [[eco_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_find_inst {name} {
    set inst [[eco_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# Net on one pin of an instance
proc eco_pin_net {inst_name pin} {
    set iterm [[eco_find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $inst_name/$pin is not connected"
    }
    return [$iterm getNet]
}

# Output pin that drives a net, or NULL for a port or an undriven net
proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc eco_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco_master {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc eco_touch {net} {
    global eco_touched
    if {[$net getName] ni $eco_touched} {
        lappend eco_touched [$net getName]
    }
}

# Centre of an instance in database units
proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_um {dbu} {
    return [expr {$dbu / double([[eco_block] getDbUnitsPerMicron])}]
}

# Mean of several points
proc eco_mean {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {round($x / double($count))}] [expr {round($y / double($count))}]]
}

# Group of a spare from its name: two of each gate and one multiplexer and flip-flop make a group
proc eco_spare_group {name} {
    regexp {^spare_([a-z0-9]+)_(\d+)$} $name -> kind index
    if {$kind in {inv nand2 nor2}} {
        return [expr {$index / 2}]
    }
    return $index
}

# Upright Metal2 shapes of the routed nets by their track, to tell which spare pins a via can still reach once the
# other nets are held. Tie nets are left out, since the patch routes them again.
set eco_metal2 {}
proc eco_index_metal2 {} {
    global eco_metal2
    set eco_metal2 [dict create]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [[eco_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [string match spare_low_* [$net getName]]} continue
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal2"} continue
            if {[$shape getDX] >= [$shape getDY]} continue
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            dict lappend eco_metal2 $x [list [$shape yMin] [$shape yMax] [$net getName]]
        }
    }
}

# True when some Metal2 track over a pin is free of other nets' wires, so that a via can reach it from above
proc eco_pin_open {iterm} {
    global eco_metal2
    set box [$iterm getBBox]
    set pitch 480
    set open 0
    for {set x [expr {int(ceil([$box xMin] / double($pitch))) * $pitch}]} {$x <= [$box xMax]} {incr x $pitch} {
        set free 1
        if {[dict exists $eco_metal2 $x]} {
            foreach span [dict get $eco_metal2 $x] {
                lassign $span low high owner
                if {$low <= [$box yMax] && $high >= [$box yMin] && $owner ne [[$iterm getNet] getName]} {
                    set free 0
                }
            }
        }
        if {$free} {
            set open 1
        }
    }
    return $open
}

# A spare can be taken when each of its inputs can be reached from above, and when no tied spare beside it has an
# input at their common edge that cannot, since that tie would reach its pin in Metal1 across the taken one's input
proc eco_spare_reachable {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![eco_pin_open $iterm]} {
            return 0
        }
    }
    set box [$inst getBBox]
    set reach 600
    foreach other [[eco_block] getInsts] {
        if {$other eq $inst || ![string match spare_* [$other getName]]} continue
        set near [$other getBBox]
        if {[$near yMin] != [$box yMin] || ([$near xMax] != [$box xMin] && [$near xMin] != [$box xMax])} continue
        set edge [expr {[$near xMax] == [$box xMin] ? [$box xMin] : [$box xMax]}]
        foreach iterm [$other getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {![string match spare_low_* [[$iterm getNet] getName]]} continue
            set pin [$iterm getBBox]
            if {abs([$pin xMin] - $edge) > $reach && abs([$pin xMax] - $edge) > $reach} continue
            if {![eco_pin_open $iterm]} {
                return 0
            }
        }
    }
    return 1
}

# Free spare of one kind nearest a point. A spare is free while each input is tied and no output drives a net.
proc eco_nearest_spare {kind point {group -1}} {
    global eco_used eco_refused
    set best NULL
    set best_distance 0
    foreach inst [[eco_block] getInsts] {
        set name [$inst getName]
        if {![string match "spare_${kind}_*" $name] || $name in $eco_used || $name in $eco_refused} continue
        if {$group >= 0 && [eco_spare_group $name] != $group} continue
        if {![eco_spare_reachable $inst]} {
            puts "eco: $name passed over, an input of it or of a tied neighbour lies under other nets' Metal2"
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_low_* [$net getName]])} {
                set free 0
            }
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set free 0
            }
        }
        if {!$free} continue
        set distance [eco_distance [eco_center $inst] $point]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no free spare $kind in group $group"
    }
    return $best
}

# Take a spare for one gate of the patch: connect its inputs and give its output a new net
proc eco_take {inst inputs output_pin net_name} {
    global eco_used
    lappend eco_used [$inst getName]
    $inst setDoNotTouch 0
    dict for {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        $iterm disconnect
        eco_touch $tie
        $iterm connect $net
        eco_touch $net
    }
    set net [odb::dbNet_create [eco_block] $net_name]
    [$inst findITerm $output_pin] connect $net
    eco_touch $net
    return $net
}

# Map one gate of the patch onto a free spare of a group, the one nearest the drivers of its inputs
proc eco_gate {group kind inputs output_pin net_name} {
    set points {}
    dict for {pin net} $inputs {
        set driver [eco_driver $net]
        if {$driver ne "NULL"} {
            lappend points [eco_center [$driver getInst]]
        }
    }
    set inst [eco_nearest_spare $kind [eco_mean $points] $group]
    set net [eco_take $inst $inputs $output_pin $net_name]
    puts [format "eco: %-22s %-16s group %2d at %.2f %.2f um" $net_name [$inst getName] \
        [eco_spare_group [$inst getName]] {*}[lmap value [$inst getLocation] {eco_um $value}]]
    return $net
}

# Move a load pin of the old logic onto a net of the patch
proc eco_move_load {iterm net} {
    global eco_moved
    eco_touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    eco_touch $net
    lappend eco_moved [eco_pin_name $iterm]
}

# Walk back from a port's buffer through the repair buffers and inverter pairs that layout added, to the net that
# the synthesized logic drives. Gives the net and the count of inversions on the way.
proc eco_logic_net {port} {
    set bterm [[eco_block] findBTerm $port]
    set driver [eco_driver [$bterm getNet]]
    set net [[$driver getInst] findITerm A]
    set net [$net getNet]
    set inversions 0
    while {1} {
        set driver [eco_driver $net]
        if {![string match rebuffer* [[$driver getInst] getName]]} break
        set master [eco_master $driver]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list $net $inversions]
}

# Clock arrival of a register's clock pin at the slow corner (late) and the fast corner (early), in ns
proc eco_arrival {pin_name} {
    set pin [get_pins $pin_name]
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Earliest and latest arrival at the registers behind the level's own ports, at both corners
proc eco_port_window {ports} {
    set clock_pins {}
    set reached [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only] \
        [get_fanin -to [all_outputs] -startpoints_only]]
    foreach pin $reached {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        foreach clock_pin [get_pins -quiet [get_full_name $cell]/CLK] {
            dict set clock_pins [get_full_name $clock_pin] 1
        }
    }
    set late {}
    set early {}
    foreach pin [dict keys $clock_pins] {
        lassign [eco_arrival $pin] slow fast
        lappend late $slow
        lappend early $fast
    }
    return [list [dict size $clock_pins] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}

# True when a net reaches a port through buffers alone, with no clock gate or logic on the way
proc eco_buffered_from_port {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [eco_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [eco_master $driver]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Leaves of the register tree: nets driven by a clock buffer whose loads are all register clock pins. A leaf that
# feeds a block's clock pin belongs to the lanes' branch and is left out, since it arrives early by the block's
# insertion delay.
proc eco_clock_leaves {clock_net_pattern} {
    set leaves {}
    foreach net [[eco_block] getNets] {
        if {![string match $clock_net_pattern [$net getName]]} continue
        set driver [eco_driver $net]
        if {$driver eq "NULL"} continue
        set sinks [eco_loads $net]
        set registers 1
        foreach sink $sinks {
            if {[[[$sink getInst] getMaster] isBlock] || [[$sink getMTerm] getName] ne "CLK"} {
                set registers 0
            }
        }
        if {$registers && [llength $sinks] && [eco_buffered_from_port $net]} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Choose the leaf for a new flip-flop: at most seven sinks, every sink's arrival inside the port registers' window
# at both corners, nearest a point. Writes each candidate to the report.
proc eco_choose_leaf {leaves window point channel} {
    lassign $window count late_min late_max early_min early_max
    set best NULL
    set best_distance 0
    foreach net $leaves {
        set sinks [eco_loads $net]
        set inside 1
        set late {}
        set early {}
        foreach sink $sinks {
            lassign [eco_arrival [eco_pin_name $sink]] slow fast
            lappend late $slow
            lappend early $fast
            if {$slow < $late_min || $slow > $late_max || $fast < $early_min || $fast > $early_max} {
                set inside 0
            }
        }
        set driver [eco_driver $net]
        set distance [eco_distance [eco_center [$driver getInst]] $point]
        set fits [expr {[llength $sinks] <= 7 && $inside}]
        if {$fits && ($best eq "NULL" || $distance < $best_distance)} {
            set best $net
            set best_distance $distance
        }
        if {$distance < 400 * [[eco_block] getDbUnitsPerMicron]} {
            puts $channel [format "leaf %-24s sinks %d slow %.3f-%.3f fast %.3f-%.3f distance %.1f um %s" \
                [$net getName] [llength $sinks] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
                [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [eco_um $distance] \
                [expr {$fits ? "fits" : "refused"}]]
        }
    }
    if {$best eq "NULL"} {
        error "eco: no clock leaf with room inside the port registers' window"
    }
    puts $channel [format "chosen %s sinks %d distance %.1f um" [$best getName] [llength [eco_loads $best]] \
        [eco_um $best_distance]]
    return $best
}

# Reset buffer nearest a point among the nets that drive register resets and have room for one more load
proc eco_choose_reset {point channel} {
    set best NULL
    set best_distance 0
    set seen {}
    foreach inst [[eco_block] getInsts] {
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[string match spare_low_* [$net getName]] || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [eco_driver $net]
        if {$driver eq "NULL" || ![eco_buffered_from_port $net]} continue
        set loads [llength [eco_loads $net]]
        if {$loads > 7} continue
        set distance [eco_distance [eco_center [$driver getInst]] $point]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
            set best_loads $loads
        }
    }
    if {$best eq "NULL"} {
        error "eco: no reset buffer with room for a load"
    }
    puts $channel [format "reset %-24s loads %d distance %.1f um" [$best getName] $best_loads [eco_um $best_distance]]
    return $best
}

# Fanout, slew and arrival at the clock pins of the new flip-flops
proc eco_report_clock_pins {flops channel} {
    foreach flop $flops {
        set iterm [[eco_find_inst $flop] findITerm CLK]
        set net [$iterm getNet]
        set pin [get_pins $flop/CLK]
        puts $channel [format "clock_pin %s net %s fanout %d slew %.3f arrival slow %.3f fast %.3f" $flop [$net getName] \
            [llength [eco_loads $net]] [get_property $pin slew_max] {*}[eco_arrival $flop/CLK]]
    }
}

# Write every instance with its master and place, and every pin with its net, for the comparison with the start
proc eco_write_connections {file} {
    set channel [open $file w]
    foreach inst [[eco_block] getInsts] {
        lassign [$inst getLocation] x y
        puts $channel "inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                puts $channel "pin [eco_pin_name $iterm] [$net getName]"
            }
        }
    }
    close $channel
}

# Hold every routed net that the patch does not touch, so that the router can move none of them. Each held net
# becomes special for the routing, with its wire's shapes copied as special wires and the wire itself kept aside.
# The router reads special wires as fixed.
set eco_held {}
proc eco_hold_nets {} {
    global eco_touched eco_held
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set shapes 0
    foreach net [[eco_block] getNets] {
        if {[$net isSpecial] || [$net getName] in $eco_touched} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                if {[$shape getTechVia] ne "NULL"} {
                    odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getVia] $x $y NONE
                }
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
            incr shapes
        }
        $wire detach
        $net setSpecial
        lappend eco_held [list $net $wire]
    }
    puts "eco: [llength $eco_held] nets held with $shapes shapes"
}

# Give each held net its wire back
proc eco_release_nets {} {
    global eco_held
    foreach pair $eco_held {
        lassign $pair net wire
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        $wire attach $net
    }
    puts "eco: [llength $eco_held] held nets released"
    set eco_held {}
}

# Nets that a detailed-route report names in its violations
proc eco_violating_nets {report} {
    set names {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    close $channel
    return $names
}

# Route the touched nets in detail with every other net held, curing antennas with metal alone. Where violations
# remain, mend them in place, and then route the nets that they name again from other seeds.
proc eco_detailed_route {report seeds} {
    global eco_touched
    eco_hold_nets
    set left -1
    foreach seed $seeds {
        detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 -bridge_antennas -or_seed $seed \
            -spread_off_track
        set names [eco_violating_nets $report]
        puts "eco: detailed route with seed $seed leaves violations on [llength $names] nets: $names"
        if {![llength $names]} {
            set left 0
            break
        }
        set left [finish_route -verbose]
        puts "eco: $left violations left after mending"
        if {$left == 0} break
        foreach name $names {
            if {[[eco_find_net $name] isSpecial]} continue
            if {$name ni $eco_touched} {
                eco_release_nets
                error "eco: a violation names $name, which the patch does not touch"
            }
            set wire [[eco_find_net $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    eco_release_nets
    if {$left != 0} {
        error "eco: violations remain after detailed routing from seeds $seeds"
    }
}

# Timing repair on a routed level

# Extract the routed wires, and read a copy of the SPEF at each corner whose capacitance unit carries the corner's
# scale. Sign-off scales the capacitance of its extraction by 1.12 at the slow corner and 0.88 at the fast one, so
# setup and hold are judged here on wires scaled alike and need no margin for them.
set eco_wire_scales {slow 1.12 fast 0.88}
proc eco_extract {stem} {
    global platform_dir eco_wire_scales
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $stem.spef
    dict for {corner scale} $eco_wire_scales {
        set input [open $stem.spef]
        set output [open ${stem}_$corner.spef w]
        set scaled 0
        while {[gets $input line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)$} $line -> value unit]} {
                puts $output "*C_UNIT [expr {$value * $scale}] $unit"
                set scaled 1
                break
            }
            puts $output $line
        }
        fcopy $input $output
        close $input
        close $output
        if {!$scaled} {
            error "eco: $stem.spef gives no capacitance unit"
        }
        read_spef -corner $corner ${stem}_$corner.spef
        file delete ${stem}_$corner.spef
    }
}

# Endpoints whose slack on one side lies under a margin, worst first, with their slack
proc eco_failing_ends {side margin} {
    set ends [dict create]
    foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_full_name [get_property $path endpoint]]
        if {![dict exists $ends $pin]} {
            dict set ends $pin [get_property $path slack]
        }
    }
    return $ends
}

# Write the worst setup and hold slack at each corner and the endpoints under each margin. Gives the worst slack,
# the count of endpoints under the margin and the margin, for each side.
proc eco_timing {channel label setup_margin hold_margin} {
    set figures [dict create]
    foreach {name side margin} [list setup max $setup_margin hold min $hold_margin] {
        set ends [eco_failing_ends $side $margin]
        set worst [worst_slack -$side]
        dict set figures $name [list $worst [dict size $ends] $margin]
        set corners [lmap corner {slow fast} {format "%s %.3f" $corner [worst_slack -$side -corner $corner]}]
        set line [format "eco: %s, %s worst %.3f ns (%s), %d endpoints under %.3f ns" $label $name $worst \
            [join $corners ", "] [dict size $ends] $margin]
        puts $line
        puts $channel $line
        foreach pin [lrange [dict keys $ends] 0 19] {
            puts $channel [format "    %7.3f  %s" [dict get $ends $pin] $pin]
        }
    }
    return $figures
}

proc eco_failing {figures} {
    return [expr {[lindex [dict get $figures setup] 1] + [lindex [dict get $figures hold] 1] > 0}]
}

# Stop if the repair left either side further short of its margin than it found it
proc eco_compare {before after} {
    foreach side {setup hold} {
        lassign [dict get $before $side] worst_before count_before margin
        lassign [dict get $after $side] worst_after count_after
        set short_before [expr {max(0.0, $margin - $worst_before)}]
        set short_after [expr {max(0.0, $margin - $worst_after)}]
        if {$short_after > $short_before} {
            error [format "eco: the repair left %s worse, %.3f ns against %.3f ns before" $side $worst_after \
                $worst_before]
        }
        if {$count_after} {
            puts [format "eco: %s still misses its margin at %d endpoints, worst %.3f ns" $side $count_after \
                $worst_after]
        }
    }
}

# Die area and the shape of every pin
proc eco_outline {} {
    set die [[eco_block] getDieArea]
    set shapes [list [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    foreach bterm [[eco_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

proc eco_check_outline {start} {
    set now [eco_outline]
    if {$now ne $start} {
        set moved {}
        foreach {one other} [list $start $now $now $start] {
            foreach shape $one {
                if {$shape ni $other} {
                    lappend moved [lindex $shape 0]
                }
            }
        }
        error "eco: the outline or pins changed: [lrange [lsort -unique $moved] 0 9]"
    }
    puts "eco: outline and [expr {[llength $now] - 1}] pin shapes unchanged"
}

# Master, place and orientation of a cell, and the pins on a net
proc eco_cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {eco_pin_name $iterm}]]
}

# State of every cell but the fill, and the pins of every signal net
proc eco_snapshot {} {
    set cells [dict create]
    foreach inst [[eco_block] getInsts] {
        if {[$inst getSourceType] ne "DIST"} {
            dict set cells [$inst getName] [eco_cell_state $inst]
        }
    }
    set nets [dict create]
    foreach net [[eco_block] getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [eco_net_pins $net]
        }
    }
    return [list $cells $nets]
}

# Lock every placed cell that the repair left as it was, so that legalization moves only new and resized cells
proc eco_lock_unchanged {cells} {
    set locked {}
    foreach inst [[eco_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
        if {[dict get $cells $name] eq [eco_cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# Nets that are new, whose pins changed, or that reach a cell that moved or took another master
proc eco_changed_nets {cells nets} {
    set moved [dict create]
    foreach inst [[eco_block] getInsts] {
        set name [$inst getName]
        if {[$inst getSourceType] eq "DIST"} continue
        if {![dict exists $cells $name] || [dict get $cells $name] ne [eco_cell_state $inst]} {
            dict set moved $name 1
        }
    }
    set changed {}
    foreach net [[eco_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set touched [expr {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {$touched} break
            set touched [dict exists $moved [[$iterm getInst] getName]]
        }
        if {$touched} {
            lappend changed $net
        }
    }
    return $changed
}

# Write the cells that the ECO added, resized and removed, and give their counts
proc eco_cell_changes {cells channel} {
    set added [dict create]
    set resized {}
    set present [dict create]
    foreach inst [[eco_block] getInsts] {
        if {[$inst getSourceType] eq "DIST"} continue
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        dict set present $name 1
        if {![dict exists $cells $name]} {
            dict incr added $master
        } elseif {[lindex [dict get $cells $name] 0] ne $master} {
            lappend resized [list $name [lindex [dict get $cells $name] 0] $master]
        }
    }
    set removed [dict create]
    dict for {name state} $cells {
        if {![dict exists $present $name]} {
            dict incr removed [lindex $state 0]
        }
    }
    set counts {}
    foreach {label kinds} [list added $added removed $removed] {
        set count 0
        dict for {master number} $kinds {
            puts $channel [format "%-8s %4d %s" $label $number $master]
            incr count $number
        }
        lappend counts $count
    }
    foreach change $resized {
        puts $channel [format "resized  %s %s -> %s" {*}$change]
    }
    lassign $counts added_count removed_count
    set line "eco: $added_count cells added, [llength $resized] resized, $removed_count removed"
    puts $line
    puts $channel $line
    return [list $added_count [llength $resized] $removed_count]
}

proc eco_markers {report} {
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# Signal nets with more than one pin and no wire
proc eco_unrouted {} {
    set names {}
    foreach net [[eco_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Route in detail, and stop on a violation that the router or the rule check finds, on a net left without a wire,
# or on an antenna violation
proc eco_route {reports} {
    detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
    drt::check_drc -output_file $reports/eco_drc.rpt
    set unrouted [eco_unrouted]
    set faults {}
    foreach {count label} [list [eco_markers $reports/eco_route_drc.rpt] "router violations" \
            [eco_markers $reports/eco_drc.rpt] "rule check violations" [llength $unrouted] "nets unrouted" \
            [check_antennas -report_file $reports/eco_antennas.rpt] "antenna violations"] {
        puts "eco: $count $label"
        if {$count} {
            lappend faults "$count $label"
        }
    }
    if {[llength $faults]} {
        error "eco: [join $faults {, }] [lrange $unrouted 0 9]"
    }
}

# Repair setup and then hold on the extracted wires, each only where it fails, with every cell where it stands and
# the clock tree as it is. Legalize the new and resized cells with all others locked, fill the rows again, clear the
# wires of the nets that changed and route them.
# Swap each delay cell in front of a setup endpoint under the margin for the next faster one, while the endpoint
# keeps the hold floor. Setup repair leaves the delay cells of hold repair alone, and on the lane's input ports they
# took 0.73 ns of a path that missed by 0.018 ns at sign-off.
proc eco_trade_delay_cells {setup_margin hold_floor} {
    set faster {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
    set swapped 0
    dict for {pin slack} [eco_failing_ends max $setup_margin] {
        set split [string last / $pin]
        set inst [[eco_block] findInst [string map {\\ {}} [string range $pin 0 [expr {$split - 1}]]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [eco_driver [$iterm getNet]]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![dict exists $faster $master]} continue
        $inst swapMaster [[ord::get_db] findMaster [dict get $faster $master]]
        if {[get_property [get_pins $pin] slack_min] < $hold_floor} {
            $inst swapMaster [[ord::get_db] findMaster $master]
        } else {
            incr swapped
        }
    }
    puts "eco: delay cells made faster: $swapped"
}

proc eco_repair {setup_margin hold_margin reports channel} {
    lassign [eco_snapshot] cells nets
    remove_fillers
    global_route -start_incremental

    # A level may ask for more setup on some outputs during the repair alone, as {ports budget extra}: their maximum
    # output delay is raised from the budget by the extra, against the same mean clock arrival, and set back after.
    if {[info exists ::eco_output_budget]} {
        lassign $::eco_output_budget ports budget extra
        set outside [at_mean_arrival clk]
        set_output_delay {*}$outside -max [expr {$budget + $extra}] [get_ports $ports]
    }

    # Repair only a side with failing endpoints. Either repair also resizes or pads paths that already meet their
    # margin when it runs, which an ECO has no use for.
    if {[dict size [eco_failing_ends max $setup_margin]]} {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    }
    if {[info exists ::eco_output_budget]} {
        set_output_delay {*}$outside -max $budget [get_ports $ports]
    }
    if {[dict size [eco_failing_ends min $hold_margin]]} {
        repair_timing -hold -hold_margin $hold_margin
    }
    if {[info exists ::eco_delay_hold_floor]} {
        eco_trade_delay_cells $setup_margin $::eco_delay_hold_floor
    }

    # Legalize the repairs alone
    set locked [eco_lock_unchanged $cells]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    fill_rows
    check_placement -verbose

    # Route the changed nets again
    set changed [eco_changed_nets $cells $nets]
    foreach net $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $changed] nets changed, [llength [eco_unrouted]] nets to route"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    eco_route $reports
    global_connect
    eco_cell_changes $cells $channel
}
