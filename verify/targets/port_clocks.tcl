# Clock arrival at the port registers

source flow/common/platform.tcl

set level $::env(TARGETS_LEVEL)
set report $::env(TARGETS_REPORT)

# Read the routed level at the slow corner, with its tree propagated and its extracted wires
read_platform_timing $::env(TARGETS_LIBS)
read_db $::env(TARGETS_DB)
set clock_tree_built 1
read_sdc $::env(TARGETS_SDC)
set_platform_rules
read_spef $::env(TARGETS_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Ports and lane pins of each group, with the side whose registers face them
if {$level eq "trace_lane"} {
    set groups {
        trace in {} {trace_*}
        record out {} {rec_valid rec_data* rec_len* rec_delta*}
        record_ready in {} {rec_ready}
        control in {} {lane_enable lane_restart}
        status out {} {lane_idle drop_strobe}
    }
} else {
    set groups {
        trace in {} {trace*}
        ahb in {} {hsel htrans* hwrite hsize* haddr* hwdata* hready}
        ahb out {} {hrdata* hreadyout hresp irq}
        record out lanes {rec_valid rec_data* rec_len* rec_delta*}
        record_ready in lanes {rec_ready}
        control in lanes {lane_enable lane_restart}
        status out lanes {lane_idle drop_strobe}
    }
}

# Collect the registers, leaving out macros and clock gates. A register that no clock reaches, such as a spare
# flip-flop with its clock tied, is written as unclocked for the check to judge.
set sinks [dict create]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[string match "*lgcp*" [[$inst getMaster] getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[catch {expr {$arrival > -1e30 && $arrival < 1e30}} finite] || !$finite} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict set sinks [get_full_name $pin] $arrival
}

set channel [open $report w]
puts $channel "level $level"
puts $channel "corner slow"
dict for {pin arrival} $sinks {
    puts $channel [format "sink %s %.4f" $pin $arrival]
}
foreach pin $unclocked {
    puts $channel "unclocked $pin"
}

# Find the registers behind each group: fanout of inputs, fanin of outputs
proc group_pins {scope patterns} {
    set found {}
    foreach pattern $patterns {
        if {$scope eq ""} {
            set found [concat $found [get_ports -quiet $pattern]]
        } else {
            set found [concat $found [get_pins -quiet $scope/$pattern]]
        }
    }
    return $found
}

foreach {group direction side patterns} $groups {
    set scopes [list ""]
    if {$side eq "lanes"} {
        set scopes [lsort [lmap cell [get_cells -filter "ref_name == trace_lane" *] {get_full_name $cell}]]
    }
    foreach scope $scopes {
        set pins [group_pins $scope $patterns]
        set label [expr {$scope eq "" ? "-" : $scope}]
        puts $channel [format "group %s %s %s %d" $group $direction $label [llength $pins]]
        if {![llength $pins]} continue

        # Walk from a lane's output pin or a level's input port to the capturing registers, or back from the other
        # two to the launching ones. A lane's pins point the other way from the level's own ports.
        set inward [expr {($direction eq "in") == ($side eq "")}]
        if {$inward} {
            set reached [get_fanout -from $pins -endpoints_only]
        } else {
            set reached [get_fanin -to $pins -startpoints_only]
        }
        set registers [dict create]
        foreach pin $reached {
            set cell [get_full_name [get_cells -of_objects $pin]]
            foreach clock_pin [get_pins -quiet $cell/*] {
                if {[dict exists $sinks [get_full_name $clock_pin]]} {
                    dict set registers [get_full_name $clock_pin] 1
                }
            }
        }
        foreach clock_pin [dict keys $registers] {
            puts $channel "port $group $direction $label $clock_pin"
        }
    }
}

# Record the clock arrival at each lane's clock pin
foreach cell [get_cells -quiet -filter "ref_name == trace_lane" *] {
    set pin [get_pins [get_full_name $cell]/clk]
    puts $channel [format "lane_clock %s %.4f" [get_full_name $cell] [get_property $pin arrival_max_rise]]
}
puts $channel "end"
close $channel
puts "port clocks of $level: [dict size $sinks] registers"
