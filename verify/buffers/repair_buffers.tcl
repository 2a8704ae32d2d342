# Repair buffers by repair, place and cause

source flow/common/platform.tcl

# Read one saved stage of the top with the lane's slow view
read_platform_timing [list build/trace_lane/trace_lane_slow.lib]
read_db $::env(BUFFERS_DB)
if {$::env(BUFFERS_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
read_sdc constraints/trace_compressor/func_150.sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(BUFFERS_SPEF)] && $::env(BUFFERS_SPEF) ne ""} {
    read_spef $::env(BUFFERS_SPEF)
} else {
    estimate_parasitics -placement
}

set slew_limit 0.6
set kit_slew_limit 2.5074
set fanout_limit 8
set wire_cap_per_um [expr {1.73072e-4}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(BUFFERS_REPORT) w]
set table [open $::env(BUFFERS_TABLE) w]
puts $report "database $::env(BUFFERS_DB)"

# Collect the output load limits of the cells from their libraries
set cap_limits {}
foreach lib [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib build/trace_lane/trace_lane_slow.lib] {
    set channel [open $lib]
    set cell {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\"?([^\")]+)\"?\)} $line -> cell]} continue
        if {$cell ne {} && ![dict exists $cap_limits $cell] && [regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
            dict set cap_limits $cell $limit
        }
    }
    close $channel
}

# Name the cells that placement's own repair made, from the saved global placement
set placement_buffers {}
set channel [open $::env(BUFFERS_GPLACE_DEF)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*-\s+(rebuffer\S+)\s} $line -> name]} {
        dict set placement_buffers $name 1
    }
}
close $channel
puts "placement's own buffers in the global placement: [dict size $placement_buffers]"

# Read the power of each cell, where a sign-off power table is given
set power {}
if {[info exists ::env(BUFFERS_POWER)] && $::env(BUFFERS_POWER) ne ""} {
    set channel [open $::env(BUFFERS_POWER)]
    gets $channel
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        dict set power [lindex $fields 0] [lindex $fields 5]
    }
    close $channel
    puts "power of [dict size $power] cells read"
}

proc repair_kind {name} {
    global placement_buffers
    if {[regexp {^rebuffer} $name]} {
        if {[dict exists $placement_buffers $name]} {
            return placement
        }
        return setup
    }
    if {[regexp {^(fanout|load_slew|max_cap|max_length|wire)\d} $name]} {
        return design
    }
    if {[regexp {^(input|output)\d} $name]} {
        return port
    }
    if {[regexp {^hold\d} $name]} {
        return hold
    }
    return {}
}

proc unit_of_name {name} {
    if {[regexp {^u_lane\d} $name]} {
        return lane
    }
    if {[regexp {^u_buffer\.u_sram\d\.u_macro} $name]} {
        return sram
    }
    if {[regexp {^u_([a-z_]+)[.\[]} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(spare|lane_diode|ANTENNA)} $name]} {
        return other
    }
    return {}
}

# Find the unit of an unnamed gate from the names of cells and nets near it
proc unit_of_inst {inst} {
    global unit_cache
    set name [$inst getName]
    if {[info exists unit_cache($name)]} {
        return $unit_cache($name)
    }
    set unit [unit_of_name $name]
    set seen [dict create $name 1]
    set front [list $inst]
    for {set depth 0} {$unit eq {} && $depth < 4 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set found [unit_of_name [$net getName]]
                if {$found ne {} && $found ne "other"} {
                    set unit $found
                    break
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    set other_name [$neighbour getName]
                    if {[dict exists $seen $other_name]} continue
                    dict set seen $other_name 1
                    set found [unit_of_name $other_name]
                    if {$found ne {} && $found ne "other"} {
                        set unit $found
                        break
                    }
                    lappend next $neighbour
                }
                if {$unit ne {}} break
            }
            if {$unit ne {}} break
        }
        set front $next
    }
    if {$unit eq {}} {
        set unit logic
    }
    set unit_cache($name) $unit
    return $unit
}

proc is_iterm {term} {
    return [string match *ITerm [$term getTypeName]]
}

proc term_point {term} {
    global dbu
    if {[is_iterm $term]} {
        set box [[$term getInst] getBBox]
    } else {
        set box [$term getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    return NULL
}

# Find each repair cell's tree: the first driver above it that no repair made
set repair_cells {}
foreach inst [$block getInsts] {
    set kind [repair_kind [$inst getName]]
    if {$kind ne {}} {
        dict set repair_cells [$inst getName] $kind
    }
}
puts "repair cells: [dict size $repair_cells]"

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

proc term_name {term} {
    if {[is_iterm $term]} {
        return "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    return [$term getName]
}

set trees {}
dict for {name kind} $repair_cells {
    set inst [$block findInst $name]
    set root {}
    set input [input_iterm $inst]
    while {$input ne "NULL"} {
        set driver [net_driver [$input getNet]]
        if {$driver eq "NULL"} break
        if {[is_iterm $driver] && [dict exists $repair_cells [[$driver getInst] getName]]} {
            set input [input_iterm [$driver getInst]]
            continue
        }
        set root $driver
        break
    }
    if {$root eq {}} continue
    dict lappend trees [term_name $root] $name
    set roots([term_name $root]) $root
}
puts "trees: [dict size $trees]"

# Measure each tree from its root: loads, units, span and load
proc tree_loads {net} {
    global repair_cells
    set loads {}
    set nets [list $net]
    set wire 0.0
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set item [lindex $nets $index]
        set sta_net [get_nets -quiet [$item getName]]
        if {$sta_net ne {}} {
            set wire [expr {$wire + [get_property $sta_net wire_capacitance]}]
        }
        foreach iterm [$item getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $repair_cells [$inst getName]]} {
                set output [output_iterm $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
                continue
            }
            lappend loads $iterm
        }
        foreach bterm [$item getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads $bterm
            }
        }
    }
    return [list $loads $wire]
}

proc lib_pin_cap {term} {
    global pin_caps
    if {![is_iterm $term]} {
        return 0.0
    }
    set key "[[[$term getInst] getMaster] getName]/[[$term getMTerm] getName]"
    if {![info exists pin_caps($key)]} {
        set pin [get_pins -quiet [term_name $term]]
        set pin_caps($key) 0.0
        if {$pin ne {}} {
            set port [get_property $pin liberty_port]
            if {$port ne {}} {
                set pin_caps($key) [get_property $port capacitance]
            }
        }
    }
    return $pin_caps($key)
}

set rows {}
dict for {root_name members} $trees {
    set root $roots($root_name)
    set net [$root getNet]
    set root_point [term_point $root]
    if {[is_iterm $root]} {
        set root_unit [unit_of_inst [$root getInst]]
        set root_cell [[[$root getInst] getMaster] getName]
    } else {
        set root_unit port
        set root_cell port
    }
    lassign [tree_loads $net] loads wire
    set load_units {}
    set pin_cap 0.0
    set xs [list [lindex $root_point 0]]
    set ys [list [lindex $root_point 1]]
    set far 0.0
    set sram_load 0
    foreach load $loads {
        if {[is_iterm $load]} {
            set unit [unit_of_inst [$load getInst]]
        } else {
            set unit port
        }
        if {$unit eq "sram"} {
            set sram_load 1
        }
        if {$unit ne "other"} {
            dict incr load_units $unit
        }
        set pin_cap [expr {$pin_cap + [lib_pin_cap $load]}]
        lassign [term_point $load] x y
        lappend xs $x
        lappend ys $y
        set far [expr {max($far, abs($x - [lindex $root_point 0]) + abs($y - [lindex $root_point 1]))}]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set kinds {}
    set inverters 0
    set tree_power 0.0
    foreach member $members {
        dict incr kinds [dict get $repair_cells $member]
        if {[string match sg13g2_inv_* [[[$block findInst $member] getMaster] getName]]} {
            incr inverters
        }
        if {[dict exists $power $member]} {
            set tree_power [expr {$tree_power + [dict get $power $member]}]
        }
    }
    set cap_limit [expr {[dict exists $cap_limits $root_cell] ? [dict get $cap_limits $root_cell] : 0.3}]
    set estimate [expr {$pin_cap + $span * $wire_cap_per_um}]
    lappend rows [dict create root $root_name root_unit $root_unit root_cell $root_cell \
        load_units [lsort [dict keys $load_units]] fanout [llength $loads] pin_cap $pin_cap wire $wire span $span far $far \
        estimate $estimate cap_limit $cap_limit sram_load $sram_load kinds $kinds members $members inverters $inverters \
        power $tree_power]
}

# Take the plain buffers of setup and design repair out, and read each root's own load, slew and fanout. Trees with
# inverters stay, as do hold and port buffers, and roots whose trees keep cells are read as they are.
set removable {}
foreach row $rows {
    if {[dict get $row inverters] > 0} continue
    foreach member [dict get $row members] {
        if {[dict get $repair_cells $member] in {placement setup design}} {
            lappend removable $member
        }
    }
}
puts "buffers taken out for the unbuffered reading: [llength $removable]"
if {[llength $removable] > 0} {
    remove_buffers {*}$removable
}
if {[info exists ::env(BUFFERS_SPEF)] && $::env(BUFFERS_SPEF) ne ""} {
    puts "unbuffered reading on placement estimates, the extraction does not cover the joined nets"
}
estimate_parasitics -placement

set kept {}
foreach name [dict keys $repair_cells] {
    if {[$block findInst $name] ne "NULL"} {
        dict set kept $name 1
    }
}

# Give each tree a cause: the first limit that its root would break without it, else timing
proc cause_of {row} {
    global block kept slew_limit kit_slew_limit fanout_limit
    set kinds [dict get $row kinds]
    if {[dict exists $kinds hold] && [dict size $kinds] == 1} {
        return [list hold {} {} {}]
    }
    if {[dict exists $kinds port] && [dict size $kinds] == 1} {
        return [list port {} {} {}]
    }
    if {[dict get $row inverters] > 0} {
        return [list inverters {} {} {}]
    }
    set intact 0
    foreach member [dict get $row members] {
        if {[dict exists $kept $member]} {
            set intact 1
        }
    }
    set root [dict get $row root]
    set pin [get_pins -quiet $root]
    if {$pin eq {}} {
        set pin [get_ports -quiet $root]
    }
    if {$pin eq {}} {
        return [list unread {} {} {}]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq {}} {
        return [list unread {} {} {}]
    }
    set slew [get_property $pin slew_max]
    set cap [get_property $net capacitance]
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    if {$intact} {
        set cause partial
    } elseif {$fanout > $fanout_limit} {
        set cause fanout
    } elseif {$cap > [dict get $row cap_limit]} {
        set cause capacitance
    } elseif {$slew > $kit_slew_limit} {
        set cause kit_slew
    } elseif {$slew > 0.5952 && [dict get $row sram_load]} {
        set cause sram_slew
    } elseif {$slew > $slew_limit} {
        set cause level_slew
    } else {
        set cause timing
    }
    return [list $cause $slew $cap $fanout]
}

puts $table [join {root root_unit root_cell load_units fanout pin_cap_pf wire_cap_pf span_um far_um cause unbuffered_slew_ns unbuffered_cap_pf placement setup design port hold inverters power_mw} \t]
set summary {}
set routes {}
set power_sum {}
foreach row $rows {
    lassign [cause_of $row] cause slew cap fanout
    set kinds [dict get $row kinds]
    set counts {}
    foreach kind {placement setup design port hold} {
        lappend counts [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    }
    set milliwatts [expr {[dict get $row power] * 1e3}]
    puts $table [join [list [dict get $row root] [dict get $row root_unit] [dict get $row root_cell] \
        [join [dict get $row load_units] ,] [dict get $row fanout] [format %.4f [dict get $row pin_cap]] \
        [format %.4f [dict get $row wire]] [format %.1f [dict get $row span]] [format %.1f [dict get $row far]] $cause \
        [expr {$slew eq {} ? {} : [format %.3f $slew]}] [expr {$cap eq {} ? {} : [format %.4f $cap]}] \
        {*}$counts [dict get $row inverters] [format %.4f $milliwatts]] \t]
    set length [expr {[dict get $row far] < 200 ? "near" : ([dict get $row far] < 600 ? "mid" : "far")}]
    foreach kind {placement setup design port hold} count $counts {
        if {$count == 0} continue
        set key [list $kind $cause]
        dict incr summary $key $count
        set route [list $kind "[dict get $row root_unit] -> [join [dict get $row load_units] ,]" $length]
        dict incr routes $route $count
    }
    foreach kind {placement setup design port hold} count $counts {
        if {$count == 0} continue
        set share [expr {double($count) / [llength [dict get $row members]]}]
        dict set power_sum [list $kind $cause] [expr {[dict exists $power_sum [list $kind $cause]] ? \
            [dict get $power_sum [list $kind $cause]] + $share * $milliwatts : $share * $milliwatts}]
    }
}
close $table

# Summarize by repair and cause, and by units and distance
puts $report "\nbuffers by repair and cause"
puts $report [format "%-10s %-12s %7s %9s" repair cause cells power_mw]
foreach key [lsort [dict keys $summary]] {
    lassign $key kind cause
    puts $report [format "%-10s %-12s %7d %9.3f" $kind $cause [dict get $summary $key] [dict get $power_sum $key]]
}
puts $report "\nbuffers by repair, driver unit -> load units and driver to farthest load (near under 200 um, far from 600 um)"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $routes] {
    lassign $key kind path length
    if {$count < 20} continue
    puts $report [format "%-10s %-40s %-5s %6d" $kind $path $length $count]
}
puts $report end
close $report
puts "report written: $::env(BUFFERS_REPORT)"
