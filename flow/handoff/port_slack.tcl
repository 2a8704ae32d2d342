# Slack at each port in one mode

source flow/$::env(SLACK_LEVEL)/setup.tcl
set mode $::env(SLACK_MODE)
set report $::env(SLACK_REPORT)

# Read the final database at the slow and the fast corner, with the mode's budgets
if {[info exists lane_view]} {
    read_platform_corners [list $lane_view]
} else {
    read_platform_corners
}
read_db $results/6_final.odb
set clock_tree_built 1
read_sdc constraints/$design/$mode.sdc
set_platform_rules

# Read the sign-off's own extraction of each corner
read_spef -corner slow $::env(SLACK_SPEF_SLOW)
read_spef -corner fast $::env(SLACK_SPEF_FAST)

# Keep the constraints as read, whose delays are the budgets
write_sdc [file rootname $report].sdc

# Group the port bits by bus
set buses [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    regsub {\[[0-9]+\]$} $name {} bus
    dict lappend buses $bus $port
}

# Write the worst setup and hold path of each bus at each corner
set channel [open $report w]
puts $channel "level $design"
puts $channel "mode $mode"
dict for {bus ports} $buses {
    set direction [get_property [lindex $ports 0] direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set worst {}
            foreach path [find_timing_paths $side $ports -path_delay $delay -scenes $corner -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [get_property $path startpoint]] \
                        [get_full_name [get_property $path endpoint]]]
                }
            }
            if {$worst eq ""} {
                puts $channel "slack $bus $direction [llength $ports] $corner $check none"
            } else {
                puts $channel [format "slack %s %s %d %s %s %.3f %s %s" $bus $direction [llength $ports] $corner \
                    $check {*}$worst]
            }
        }
    }
}
puts $channel "end"
close $channel
puts "port slack: [dict size $buses] buses of $design in $mode"
