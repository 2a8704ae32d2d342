# Top setup

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl

set design trace_compressor
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports
set constraints constraints/trace_compressor/func_150.sdc

# Views of the routed lane
set lane_views [file normalize $results/../trace_lane]
set lane_lef $lane_views/trace_lane.lef
set lane_lib $lane_views/trace_lane_slow.lib
set lane_view $lane_views/trace_lane

# Keep the smallest buffer and inverter out of the top's repairs. Chains of them on the long wires between the
# packer and the band's SRAMs reached 1 ns of slew, and sign-off's slow corner read such paths 0.5 ns worse than the
# flow did.
set level_dont_use {sg13g2_buf_1 sg13g2_inv_1}

# Hold repairs to a slew of 0.6 ns, far under the kit's 2.5 ns. At 6.666 ns, gates that drove the packer's masks
# across the band's SRAMs with 1.7 ns of slew read 1.5 ns each at sign-off's slow corner, 0.4 ns worse than the flow.
set level_max_slew 0.6

# Routing layers of the top, with its grid on TopMetal2 over the lanes' TopMetal1
set signal_layers Metal1-Metal5
set grid_layer TopMetal2

# Share of each layer that global routing keeps back, most on the lower layers for the pins of cells and macros.
# Metal2 keeps a fifth back in the channels and corridors, which hold no cells, and half elsewhere. Metal3 keeps
# less back than in a lane, because the band's rows carry the buffer SRAMs' buses east to west.
set layer_adjustments {Metal1 0.4 Metal2 0.2 Metal3 0.15 Metal4-Metal5 0.1}
set cell_area_adjustments {Metal2 0.375}

# Keep the further share back everywhere outside the placement blockages, in bands between their edges
proc adjust_cell_areas {} {
    global cell_area_adjustments
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set blocked {}
    set edges [list [$core yMin] [$core yMax]]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend edges [$box yMin] [$box yMax]
    }
    set edges [lsort -integer -unique $edges]
    set areas 0
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set spans {}
        foreach box $blocked {
            if {[lindex $box 1] <= $bottom && [lindex $box 3] >= $top} {
                lappend spans [list [lindex $box 0] [lindex $box 2]]
            }
        }
        set left [$core xMin]
        foreach span [concat [lsort -integer -index 0 $spans] [list [list [$core xMax] [$core xMax]]]] {
            if {[lindex $span 0] > $left} {
                set area [lmap value [list $left $bottom [lindex $span 0] $top] {expr {$value / double($dbu)}}]
                dict for {layer share} $cell_area_adjustments {
                    set_global_routing_region_adjustment $area -layer $layer -adjustment $share
                }
                incr areas
            }
            set left [expr {max($left, [lindex $span 1])}]
        }
    }
    puts "routing adjusted over $areas areas of cells"
}

# Adjust at once when the design is already read, as the congestion map reads it before this file
if {[ord::get_db_block] ne "NULL"} {
    adjust_cell_areas
}
