# Lane clock tree

source flow/trace_lane/setup.tcl
source flow/common/spares.tcl
source flow/common/reset_tree.tcl

# Read the placement at the slow and the fast corner
read_platform_corners
read_db $results/3_place.odb
read_sdc $constraints
set_platform_rules
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place a cell one row out from a macro pin, beyond the keep-out, on the side that the pin faces
proc front_of_pin {macro iterm} {
    global dbu
    set pin [$iterm getBBox]
    set box [$macro getBBox]
    if {[$pin yMin] > ([$box yMin] + [$box yMax]) / 2} {
        return [list [$pin xMin] [expr {[$pin yMax] + round(12.0 * $dbu)}]]
    }
    return [list [$pin xMin] [expr {[$pin yMin] - round((12.0 + 3.78) * $dbu)}]]
}

# Buffer the ports, so that the top drives and loads one cell at each pin
buffer_ports

# Move the tie cells of SRAM pins in front of their pins, so that no tie net runs round the tables
set ties 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
    set loads {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [lsearch -all -inline -exact -not [[$iterm getNet] getITerms] $iterm]
        }
    }
    if {![llength $loads] || 0 in [lmap load $loads { [[$load getInst] getMaster] isBlock }]} continue
    $inst setLocation {*}[front_of_pin [[lindex $loads 0] getInst] [lindex $loads 0]]
    incr ties
}
puts "tie cells moved to SRAM pins: $ties"

# Move each clock gate to the middle of its registers, so that each gated branch starts beside its registers. A gate
# left in the channel clocked registers in the north band through the east column, 1.7 ns below the gate.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
    }
    if {$sinks == 0} continue
    set region [$inst getRegion]
    if {$region ne "NULL"} {
        $region removeInst $inst
    }
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
}
detailed_placement

# Build the tree with leaves of at most eight sinks, the cells' fanout limit, and a bound on skew
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 150 -max_skew 0.15 \
    -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
report_clock_skew -digits 3

# Clock each SRAM ahead of the registers from a buffer on an earlier level of the tree. Its data out comes 5.3 ns
# after the clock and may have to run round the tables to its registers, while its inputs have 2 ns to spare.
set sram_lead 0.6
set srams [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] *_sram.u_macro]
estimate_parasitics -placement
foreach name $srams {
    set sram [$block findInst $name]
    set leaf [[$sram findITerm A_CLK] getNet]
    set bist_leaf [[$sram findITerm A_BIST_CLK] getNet]
    set target [expr {[get_property [get_pins $name/A_CLK] arrival_max_rise] - $sram_lead}]
    set tap $leaf
    while {[set output [$tap getFirstOutput]] ne "NULL" && [[set driver [$output getInst]] findITerm A] ne "NULL"} {
        set tap [[$driver findITerm A] getNet]
        set early [expr {[get_property [get_pins [$driver getName]/A] arrival_max_rise] < $target - 0.15}]
        if {$early && [llength [$tap getITerms]] <= 8} break
    }
    set table [lindex [split $name .] 0]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_lead_$table]
    set net [odb::dbNet_create $block clknet_lead_$table]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm X] connect $net
    foreach pin {A_CLK A_BIST_CLK} {
        [$sram findITerm $pin] disconnect
        [$sram findITerm $pin] connect $net
    }
    $buffer setLocation {*}[front_of_pin $sram [$sram findITerm A_CLK]]
    $buffer setPlacementStatus PLACED

    # Strengthen the tap's driver, which now also drives the wire out to the SRAM. Left as a small buffer it slowed
    # the registers on its other branches by 0.5 ns.
    set tap_output [$tap getFirstOutput]
    if {$tap_output ne "NULL"} {
        set tap_driver [$tap_output getInst]
        if {[[$tap_driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
            $tap_driver swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        }
    }

    # Take out the leaf buffers that now drive nothing. The two clock pins may have hung on different leaves.
    foreach net [lsort -unique [list $leaf $bist_leaf]] {
        while {[llength [$net getITerms]] == 1 && [set output [$net getFirstOutput]] ne "NULL"} {
            set driver [$output getInst]
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $input
        }
    }
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach name $srams {
    puts [format "%s clock %.3f ns" $name [get_property [get_pins $name/A_CLK] arrival_max_rise]]
}

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set clock_tree_built 1
read_sdc $constraints
estimate_parasitics -placement

# Repair setup, then hold at both corners with a margin for the SRAMs' input hold
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1

# Strengthen the reset's fanout tree, whose recovery paths repair does not time
strengthen_reset_tree rst_n sg13g2_buf_8 sg13g2_inv_8
detailed_placement
check_report $reports/clock_placement.rpt placement {check_placement -verbose}
check_spares
save_stage $results 4_cts
write_verilog $results/4_cts.v
