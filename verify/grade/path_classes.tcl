# Failing paths by class

foreach lib $::env(CLASSES_LIBS) {
    read_liberty $lib
}

# Read one level from its database, or the top with its lanes flat from both netlists
if {[info exists ::env(CLASSES_LANE_NETLIST)]} {
    read_verilog $::env(CLASSES_LANE_NETLIST)
    read_verilog $::env(CLASSES_NETLIST)
    link_design trace_compressor
    read_spef $::env(CLASSES_SPEF)
    foreach lane [get_cells -filter "ref_name == trace_lane" *] {
        read_spef -path [get_full_name $lane] $::env(CLASSES_LANE_SPEF)
    }
} else {
    read_db $::env(CLASSES_DB)
    switch $::env(CLASSES_SPEF) {
        placement { estimate_parasitics -placement }
        global_route { estimate_parasitics -global_routing }
        default { read_spef $::env(CLASSES_SPEF) }
    }
}
set ::clock_tree_built 1
read_sdc $::env(CLASSES_SDC)

# Classes in order, the first whose start and end patterns match taking the path
set classes {
    reset_recovery        {^rst_n$}                          {.*}
    sram_capture          {_sram[0-9]?\.u_macro$}           {.*}
    ahb_read_data         {.*}                               {^hrdata}
    packer_ring           {^u_packer\.}                      {^u_(packer|buffer)\.}
    record_bus            {^u_lane[0-3]/}                    {^u_merge\.}
    bist_to_lanes         {^u_mbist\.}                       {^u_lane[0-3]/}
    lane_predict_loop     {^(u_lane[0-3]/)?u_(value|stride)} {^(u_lane[0-3]/)?u_(value|stride)}
    lane_input            {^(u_lane[0-3]/)?u_input\.}        {^(u_lane[0-3]/)?u_input\.}
    lane_outputs          {.*}                               {^(lane_|rec_|drop_strobe|bist_fail)}
    lane_other            {^u_lane[0-3]/}                    {^u_lane[0-3]/}
    lane_to_top           {^u_lane[0-3]/}                    {.*}
    top_to_lane           {.*}                               {^u_lane[0-3]/}
    other                 {.*}                               {.*}
}

proc pin_owner {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [$pin instance]]
}

set out [open $::env(CLASSES_REPORT) w]
puts $out "design $::env(CLASSES_DESIGN)"
puts $out "sdc $::env(CLASSES_SDC)"
puts $out "spef $::env(CLASSES_SPEF)"
# Take every endpoint's worst path, so that classes that pass give their margin too
set paths [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]

# Count each endpoint's worst path into its class
set failing 0
foreach {name start_pattern end_pattern} $classes {
    set count($name) 0
    set endpoints($name) 0
    set worst($name) {}
    set example($name) {}
}
foreach path $paths {
    set start [pin_owner [$path startpoint]]
    set end [pin_owner [$path pin]]
    set slack [expr {[$path slack] * 1e9}]
    foreach {name start_pattern end_pattern} $classes {
        if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} {
            incr endpoints($name)
            if {$slack < 0.0} {
                incr count($name)
                incr failing
            }
            if {$worst($name) eq {} || $slack < $worst($name)} {
                set worst($name) $slack
                set example($name) "$start to $end"
                set worst_path($name) $path
            }
            break
        }
    }
}

# Write one line a class
puts $out "endpoints [llength $paths] failing $failing"
foreach {name start_pattern end_pattern} $classes {
    if {$endpoints($name) == 0} {
        puts $out [format "class %-18s endpoints 0" $name]
    } else {
        puts $out [format "class %-18s endpoints %d failing %d worst %.3f path %s" $name $endpoints($name) $count($name) \
            $worst($name) $example($name)]
    }
}
puts $out "end"
close $out

# Write the worst path of each class in full
set detail $::env(CLASSES_PATHS)
file delete $detail
foreach {name start_pattern end_pattern} $classes {
    if {$count($name) > 0} {
        set path $worst_path($name)
        set channel [open $detail a]
        puts $channel "class $name"
        close $channel
        report_checks -from [$path startpoint] -to [$path pin] -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $detail
    }
}
