# Top placement

source flow/trace_compressor/setup.tcl
source flow/common/spares.tcl

# Read the floorplan
read_platform_timing [list $lane_lib]
read_db $results/2_floorplan.odb
check_report $reports/constraints.rpt constraints [list read_sdc $constraints]
set_platform_rules
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place each buffer SRAM's output register at its data pin, in the two rows nearest the pin outside the SRAM's halo,
# odd bits in the row further out. The SRAM's clock to output leaves about 0.7 ns at 6.666 ns for the wire and setup.
set row_height 3.78
set site_width 0.48
set halo 10.0
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set pinned 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {u_sram(\d)} [$inst getName] -> sram]} continue
    set box [$inst getBBox]
    for {set bit 0} {$bit < 64} {incr bit} {
        set flop [$block findInst "u_buffer.data_out\[[expr {64 * $sram + $bit}]\]\$_DFF_P_"]
        set pin [[$inst findITerm "A_DOUT\[$bit\]"] getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
        if {$pin_y < ([$box yMin] + [$box yMax]) / 2.0 / $dbu} {
            set limit [expr {[$box yMin] / double($dbu) - $halo}]
            set row [expr {int(floor(($limit - $core_y) / $row_height)) - 1 - $bit % 2}]
        } else {
            set limit [expr {[$box yMax] / double($dbu) + $halo}]
            set row [expr {int(ceil(($limit - $core_y) / $row_height)) + $bit % 2}]
        }
        set y [expr {round(($core_y + $row * $row_height) * $dbu)}]
        set width [expr {[[$flop getMaster] getWidth] / double($dbu)}]
        set x [expr {round(floor(($pin_x - $width / 2.0) / $site_width) * $site_width * $dbu)}]
        $flop setOrient [dict get $row_orient $y]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        incr pinned
    }
}
puts "sram output registers placed at their pins: $pinned"


# Spread the cells by timing, with the clock tree still ideal. A target density of 0.5, near the top's own utilization,
# keeps the merge and packer from piling up where the spine meets the band.
global_placement -timing_driven -density 0.5 -pad_left 1 -pad_right 1

# Stitch the top's own scan chains by location, on scan bits 32 to 39
scan_stitch 8 32 scan_in scan_out

# Place the spare cells, after the chains so that none joins one
insert_spares
save_stage $results 3_1_gplace
write_verilog $results/3_1_gplace.v

# Report what CI holds the global placement to
check_report $reports/unconstrained.rpt "unconstrained endpoints" {check_setup -verbose}

# Repair slews and loads, then timing, and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_report $reports/placement.rpt placement {check_placement -verbose}
check_report $reports/supplies.rpt supplies {
    check_power_grid -net VDD
    check_power_grid -net VSS
}
save_stage $results 3_place
write_verilog $results/3_place.v
