# Flat timing of both levels

source flow/common/platform.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_results $::env(FLAT_TOP)
set lane_results $::env(FLAT_LANE)
set summary $::env(FLAT_REPORT)
set started [clock milliseconds]

# Read the kit's cells and macros at one corner
read_platform_timing {} $corner

# Link the top with the lane as a module of its own, not a black box
read_verilog $lane_results/6_final.v
read_verilog $top_results/6_final.v
link_design trace_compressor
set lanes [lsort [lmap lane [get_cells -filter "ref_name == trace_lane" *] {get_full_name $lane}]]
if {[llength $lanes] != 4} {
    error "found [llength $lanes] instances of trace_lane, not 4"
}
foreach lane $lanes {
    if {[llength [get_cells $lane/*]] == 0} {
        error "$lane has no cells: the lane's netlist was not linked into it"
    }
}
puts "flat: linked trace_compressor with $lanes"

# Annotate the top's wires, then each lane's below its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
puts "flat: parasitics read"

# Read the mode's constraints as the flow does behind the clock tree
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Set the derates and uncertainty again, so that a mode's file cannot loosen them
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Note the register that the port budgets count from
set budget_reference [dict get [concat {-reference_pin {}} [at_mean_arrival clk]] -reference_pin]
if {$budget_reference ne ""} {
    set budget_reference [get_full_name $budget_reference]
}

# Write the worst paths of one check as slack, startpoint and endpoint
proc write_worst_paths {channel check delay} {
    set found {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 5 -sort_by_slack] {
        lappend found [list [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    set rank 0
    foreach path [lrange [lsort -real -index 0 $found] 0 4] {
        incr rank
        puts $channel [format "%s_path %d %.3f %s %s" $check $rank {*}$path]
    }
}

# Write one check's figures
proc write_check {channel check delay} {
    set worst [worst_slack -$delay]
    puts $channel [format "%s_worst_ns %.3f" $check $worst]
    puts $channel [format "%s_wns_ns %.3f" $check [expr {min(0.0, $worst)}]]
    puts $channel [format "%s_tns_ns %.3f" $check [total_negative_slack -$delay]]
    puts $channel [format "%s_violations %d" $check [sta::endpoint_violation_count $delay]]
    write_worst_paths $channel $check $delay
}

# Name the indented pins of a report, and count its other lines
proc listed_pins {text} {
    set pins {}
    set headings 0
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[string is space [string index $line 0]]} {
            lappend pins [string trim $line]
        } else {
            incr headings
        }
    }
    return [list $headings $pins]
}

set channel [open $summary w]
puts $channel "design trace_compressor"
puts $channel "corner $corner"
puts $channel "mode $mode"
puts $channel "sdc $::env(FLAT_SDC)"
puts $channel "lanes [join $lanes ,]"
puts $channel "budget_reference [expr {$budget_reference eq {} ? {none} : $budget_reference}]"

# Time setup and hold across both levels
write_check $channel setup max
write_check $channel hold min
puts "flat: timed"

# Find drivers without parasitics, allowing only tie cells and drivers of nets that reach no pin
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
lassign [listed_pins $text] headings drivers
if {$headings != 2} {
    error "the parasitic annotation report has $headings heading lines, not 2"
}
set allowed 0
set other 0
set unannotated {}
foreach name $drivers {
    set pin [get_pins -quiet $name]
    set port {}
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            error "the parasitic annotation report names $name, which is neither a pin nor a port"
        }
    }
    set net [get_nets -quiet -of_objects [expr {$pin eq "" ? $port : $pin}]]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {$pin ne "" && [string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr allowed
        lappend unannotated "$name tie_cell"
    } elseif {$loads == 0} {
        incr allowed
        lappend unannotated "$name no_load"
    } else {
        incr other
        lappend unannotated "$name loads_$loads"
    }
}
puts $channel "unannotated_allowed $allowed"
puts $channel "unannotated_other $other"
foreach line $unannotated {
    puts $channel "unannotated $line"
}

# Find endpoints that no check reaches, at either level
with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
lassign [listed_pins $text] headings endpoints
if {[llength $endpoints] > 0 && $headings == 0} {
    error "the unconstrained endpoint report lists pins under no heading"
}
set in_lanes {}
set in_top {}
foreach name $endpoints {
    if {[get_pins -quiet $name] eq "" && [get_ports -quiet $name] eq ""} {
        error "the unconstrained endpoint report names $name, which is no pin or port"
    }
    if {[string match u_lane*/* $name]} {
        lappend in_lanes $name
    } else {
        lappend in_top $name
    }
}
puts $channel "unconstrained_endpoints [llength $endpoints]"
puts $channel "unconstrained_lane_endpoints [llength $in_lanes]"

# List the lanes' endpoints first, at most a hundred of each level
foreach name [concat [lrange $in_lanes 0 99] [lrange $in_top 0 99]] {
    puts $channel "unconstrained $name"
}
puts $channel [format "runtime_s %.1f" [expr {([clock milliseconds] - $started) / 1000.0}]]
puts $channel "end"
close $channel

# Keep the full worst paths beside the figures
set paths [file rootname $summary].paths
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 3 > $paths
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 3 >> $paths
puts [format "flat %s %s: setup %.3f ns, hold %.3f ns" $corner $mode [worst_slack -max] [worst_slack -min]]
