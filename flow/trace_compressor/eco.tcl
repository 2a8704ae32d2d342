# Top ECO: drop interrupt on spare cells

source flow/trace_compressor/setup.tcl
source flow/common/spares.tcl
source flow/common/eco.tcl

# Read release 1.1's routed top at the slow and the fast corner, with its extracted wires
set start $::env(ECO_START)
read_platform_corners [list $lane_view]
read_db $start/6_final.odb
set clock_tree_built 1
read_sdc $constraints
set_platform_rules
set_routing_layers -signal $signal_layers
read_spef $start/6_final.spef
set_propagated_clock [all_clocks]
eco_write_connections $reports/eco_start.txt

# Find a register of the synthesized netlist by its RTL name
proc register {name} {
    foreach inst [[eco_block] getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
            return $inst
        }
    }
    error "eco: no register $name"
}

proc register_net {name} {
    return [[[register $name] findITerm Q] getNet]
}

# Net that a port's input buffer drives
proc port_input_net {port} {
    set loads [eco_loads [[[eco_block] findBTerm $port] getNet]]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [eco_master [lindex $loads 0]]]} {
        error "eco: $port has no single input buffer"
    }
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
}

# Partner of a register in an AND-OR cell of the read multiplexer: the other input of its AND term
proc read_select {register_name} {
    set register [register_net $register_name]
    set found {}
    foreach iterm [eco_loads $register] {
        if {![regexp {a22oi|a221oi} [eco_master $iterm]]} continue
        set pin [[$iterm getMTerm] getName]
        set other [string map {1 2 2 1} $pin]
        set net [[[$iterm getInst] findITerm $other] getNet]
        if {[string match "*\$_DFF*" [[[eco_driver $net] getInst] getName]]} continue
        lappend found $net
    }
    if {[llength $found] != 1} {
        error "eco: $register_name has [llength $found] read selects"
    }
    return [lindex $found 0]
}

# Start incremental global routing before the netlist changes
dict for {layers share} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
adjust_cell_areas
global_route -start_incremental

# Index the routed Metal2, to pass over spares whose pins it covers
eco_index_metal2

# Nets of release 1.1 that the patch reads
set write_enable_mux [eco_driver [[[register {u_ahb.irq_enable[0]}] findITerm D] getNet]]
if {![string match sg13g2_mux2_* [eco_master $write_enable_mux]]} {
    error "eco: IRQ_ENABLE bit 0 has no write multiplexer"
}
set enable_write [[[$write_enable_mux getInst] findITerm S] getNet]
set write_data_1 [port_input_net {hwdata[1]}]
set write_data_2 [port_input_net {hwdata[2]}]
set status_write {}
set done_next [eco_driver [[[register u_ahb.done_irq] findITerm D] getNet]]
foreach input [[$done_next getInst] getITerms] {
    if {![$input isInputSignal]} continue
    set gate [eco_driver [$input getNet]]
    if {$gate eq "NULL" || ![string match sg13g2_nand2_* [eco_master $gate]]} continue
    set pins [lmap pin {A B} {[[$gate getInst] findITerm $pin] getNet}]
    if {$write_data_1 in $pins} {
        lappend status_write [lindex [lsearch -inline -all -not -exact $pins $write_data_1] 0]
    }
}
if {[llength $status_write] != 1} {
    error "eco: IRQ_STATUS write decode not found"
}
set status_write [lindex $status_write 0]
set status_select [read_select u_ahb.done_irq]
set enable_select [read_select {u_ahb.irq_enable[0]}]
lassign [eco_logic_net irq] irq_logic irq_inversions
lassign [eco_logic_net {hrdata[2]}] read_logic read_inversions
if {$irq_inversions % 2 || $read_inversions % 2} {
    error "eco: an odd count of inverters behind irq or hrdata\[2\]"
}
foreach {label net} [list "IRQ_ENABLE write" $enable_write "IRQ_STATUS write" $status_write \
        "IRQ_STATUS read" $status_select "IRQ_ENABLE read" $enable_select "hwdata\[2\]" $write_data_2 \
        "irq logic" $irq_logic "hrdata\[2\] logic" $read_logic] {
    puts [format "eco: %-18s net %s" $label [$net getName]]
}

# Choose the clock leaf of each new flip-flop, then the spare flip-flop nearest it
set channel [open $reports/eco_clock.rpt w]
set window [eco_port_window {}]
puts $channel [format "port registers %d slow %.3f-%.3f fast %.3f-%.3f ns" {*}$window]
set irq_points {}
foreach name {{u_ahb.irq_enable[0]} {u_ahb.irq_enable[1]} u_ahb.done_irq u_ahb.threshold_hit} {
    lappend irq_points [eco_center [register $name]]
}
set irq_center [eco_mean $irq_points]
puts $channel [format "IRQ_STATUS and IRQ_ENABLE registers centred at %.2f %.2f um" \
    {*}[lmap value $irq_center {eco_um $value}]]
set flops {}
foreach name {status enable} {
    set leaf [eco_choose_leaf [eco_clock_leaves clknet_leaf_*] $window $irq_center $channel]
    set flop [eco_nearest_spare flop [eco_center [[eco_driver $leaf] getInst]]]
    set reset [eco_choose_reset [eco_center $flop] $channel]
    set q [eco_take $flop [dict create CLK $leaf RESET_B $reset] Q eco_drop_$name]
    dict set flops $name [$flop getName]
    set drop_$name $q
    puts $channel [format "flop %s %s group %d leaf %s reset %s" $name [$flop getName] \
        [eco_spare_group [$flop getName]] [$leaf getName] [$reset getName]]
}

# Set the status on any lane's drop or flush discard, and clear it on a write of 1 to bit 2 unless an event meets it.
# Each gate goes to a spare group beside its inputs: lanes 0 and 3 register their events at the band's north
# edge (group 20), lanes 1 and 2 near the slave (groups 8 and 9), and the status flip-flop lies in group 10.
set no_drop_0 [eco_gate 20 nor2 [dict create A [register_net {u_ahb.drop_seen[0]}] \
    B [register_net {u_merge.discard[0]}]] Y eco_no_drop_0]
set no_drop_3 [eco_gate 20 nor2 [dict create A [register_net {u_ahb.drop_seen[3]}] \
    B [register_net {u_merge.discard[3]}]] Y eco_no_drop_3]
set drop_north [eco_gate 20 nand2 [dict create A $no_drop_0 B $no_drop_3] Y eco_drop_north]
set no_drop_1 [eco_gate 8 nor2 [dict create A [register_net {u_ahb.drop_seen[1]}] \
    B [register_net {u_merge.discard[1]}]] Y eco_no_drop_1]
set no_drop_2 [eco_gate 9 nor2 [dict create A [register_net {u_ahb.drop_seen[2]}] \
    B [register_net {u_merge.discard[2]}]] Y eco_no_drop_2]
set drop_south [eco_gate 8 nand2 [dict create A $no_drop_1 B $no_drop_2] Y eco_drop_south]
set no_drop [eco_gate 10 nor2 [dict create A $drop_north B $drop_south] Y eco_no_drop]
set no_clear [eco_gate 21 nand2 [dict create A $status_write B $write_data_2] Y eco_no_clear]
set no_hold [eco_gate 10 nand2 [dict create A $drop_status B $no_clear] Y eco_no_hold]
set status_next [eco_gate 10 nand2 [dict create A $no_drop B $no_hold] Y eco_status_next]

# Write the enable from bit 2 of IRQ_ENABLE, beside its flip-flop in group 3
set enable_next [eco_gate 3 mux2 [dict create A0 $drop_enable A1 $write_data_2 S $enable_write] X eco_enable_next]

# Close the flip-flops' inputs
foreach {name net} [list status $status_next enable $enable_next] {
    set iterm [[eco_find_inst [dict get $flops $name]] findITerm D]
    eco_touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    eco_touch $net
}

# OR the enabled status into irq behind its old driver, in group 0 beside the port's buffer at the south edge, so
# that the old driver keeps the long wire down the spine. The status and enable meet in group 2 on the way.
set irq_loads [eco_loads $irq_logic]
set no_drop_irq [eco_gate 2 nand2 [dict create A $drop_status B $drop_enable] Y eco_no_drop_irq]
set no_irq [eco_gate 0 inv [dict create A $irq_logic] Y eco_no_irq]
set irq [eco_gate 0 nand2 [dict create A $no_irq B $no_drop_irq] Y eco_irq]
foreach iterm $irq_loads {
    eco_move_load $iterm $irq
}

# OR the selected bit into hrdata[2] behind its old driver, in group 9 beside it; the selects are low during a
# buffer read
set read_loads [eco_loads $read_logic]
set no_status_read [eco_gate 9 nand2 [dict create A $status_select B $drop_status] Y eco_no_status_read]
set no_enable_read [eco_gate 21 nand2 [dict create A $enable_select B $drop_enable] Y eco_no_enable_read]
set drop_read [eco_gate 9 nand2 [dict create A $no_status_read B $no_enable_read] Y eco_drop_read]
set no_read [eco_gate 9 nor2 [dict create A $read_logic B $drop_read] Y eco_no_read]
set read [eco_gate 9 inv [dict create A $no_read] Y eco_read]
foreach iterm $read_loads {
    eco_move_load $iterm $read
}
puts "eco: [llength $eco_used] spares used, [llength $eco_moved] load pins moved, [llength $eco_touched] nets touched"

# Report the new flip-flops' clock pins on global routes
foreach name $eco_touched {
    set wire [[eco_find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
puts $channel "before detailed routing, on global routes"
eco_report_clock_pins [dict values $flops] $channel

# Route the touched nets in detail, every other net held
eco_detailed_route $reports/eco_route_drc.rpt {0 1 2}
save_stage $results 6_1_route

# Check that only the spares of the patch and the moved loads changed
set channel_used [open $reports/eco_used.txt w]
foreach name $eco_used {
    puts $channel_used "spare $name"
}
foreach name $eco_moved {
    puts $channel_used "moved $name"
}
close $channel_used
set channel_nets [open $reports/eco_nets.txt w]
foreach name [lsort $eco_touched] {
    puts $channel_nets $name
}
close $channel_nets
eco_write_connections $reports/eco_final.txt
exec python3 flow/common/eco_check.py --start $reports/eco_start.txt --final $reports/eco_final.txt \
    --used $reports/eco_used.txt > $reports/eco_check.rpt
puts [exec tail -1 $reports/eco_check.rpt]

# Check the routes and the antennas
check_report $reports/eco_placement.rpt placement {check_placement -verbose}
check_report $reports/eco_antennas.rpt antennas {check_antennas -verbose}
check_report $reports/eco_wiring.rpt wiring {check_wiring -verbose}

# Save the database, the netlists and the constraints ahead of extraction
save_stage $results 6_final
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_power.v
write_sdc $results/6_final.sdc

# Extract the routed wires and time them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
set setup [worst_slack -max]
set hold [worst_slack -min]
set timing [open $reports/final_timing.rpt w]
puts $timing [format "setup_worst_ns %.3f" $setup]
puts $timing [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $timing [format "hold_worst_ns %.3f" $hold]
close $timing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 3 >> $reports/final_timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 3 >> $reports/final_timing.rpt
report_checks -path_delay max -through [get_nets eco_*] -fields {fanout cap slew} -digits 3 >> $reports/final_timing.rpt
report_checks -path_delay min -through [get_nets eco_*] -fields {fanout cap slew} -digits 3 >> $reports/final_timing.rpt
report_clock_skew -digits 3 >> $reports/final_timing.rpt

# Report the new flip-flops' clock pins, skew to their leaves' other sinks, and hold at their inputs
puts $channel "after routing, on extracted wires"
eco_report_clock_pins [dict values $flops] $channel
foreach flop [dict values $flops] {
    set leaf [[[eco_find_inst $flop] findITerm CLK] getNet]
    set others {}
    foreach sink [eco_loads $leaf] {
        if {[$sink getInst] ne [eco_find_inst $flop]} {
            lappend others [lindex [eco_arrival [eco_pin_name $sink]] 0]
        }
    }
    set own [lindex [eco_arrival $flop/CLK] 0]
    puts $channel [format "skew %s to the leaf's other %d sinks %.3f to %.3f ns, hold slack at D %.3f ns, setup %.3f ns" \
        $flop [llength $others] [expr {$own - [tcl::mathfunc::max {*}$others]}] \
        [expr {$own - [tcl::mathfunc::min {*}$others]}] [get_property [get_pins $flop/D] slack_min] \
        [get_property [get_pins $flop/D] slack_max]]
}
close $channel
puts [format "eco: setup %.3f ns, hold %.3f ns" $setup $hold]
