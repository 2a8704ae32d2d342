# Lane floorplan

source flow/trace_lane/setup.tcl

# Read the netlist
read_platform_views
read_platform_timing
read_verilog $results/1_synth.v
link_design $design
read_sdc $constraints
set_platform_rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# Find the three tables by their wrappers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_(stride|history|difference)_sram} [$inst getName] -> role]} {
        set table($role) $inst
    }
}
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]

# Count the cell area as it will be after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Size the core so that the placed cells fill 56% of what the macros leave
set utilization 0.56
set macro_halo 10.0
# Make the east column wide and the lane short, which gives the die about 1.6:1 with the SRAM band between the lanes
set east_column 530.0
set core_x [expr {ceil(10.0 / $site_width) * $site_width}]
set core_y [expr {ceil(10.0 / $row_height) * $row_height}]
set macro_area [expr {3 * $macro_width * $macro_height}]
set core_width [expr {ceil(($macro_width + $macro_halo + $east_column) / $site_width) * $site_width}]

# Allow for the buffers that placement adds for fanout and slew, 7% of the cell area when first measured
set placement_growth 1.07
set core_height [expr {($macro_area + $cell_area * $placement_growth / $utilization) / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
puts [format "lane core: cells %.0f um2 after the scan swap, %.0f um2 placed, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area [expr {$cell_area * $placement_growth}] $macro_area $core_width $core_height]

# Make the die and the rows, with margins on the rows' grid
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
    -site CoreSite
make_platform_tracks
set_routing_layers -signal $signal_layers

# Stack the tables flush west, the difference table on the south edge and the value history table across the channel
set channel 80.0
set stack_gap 4.0
set difference_y $core_y
set history_y [expr {$core_y + ceil(($macro_height + $channel) / $row_height) * $row_height}]
set stride_y [expr {$core_y + ceil(($history_y - $core_y + $macro_height + $stack_gap) / $row_height) * $row_height}]
place_macro -macro_name [$table(difference) getName] -location [list $core_x $difference_y] -orientation MX
place_macro -macro_name [$table(history) getName] -location [list $core_x $history_y] -orientation R0
place_macro -macro_name [$table(stride) getName] -location [list $core_x $stride_y] -orientation MX
foreach role {stride history difference} {
    $table($role) setPlacementStatus FIRM
}

# Keep rows clear of the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
puts [format "lane tables: difference at %.2f, value history at %.2f, stride at %.2f, north band from %.2f" \
    $difference_y $history_y $stride_y [expr {$stride_y + $macro_height + $macro_halo}]]

# Swap the flip-flops for their scan twins
scan_swap scan_en

# Place every signal pin where release 1.3's abstract has it, so that the top around the lanes does not change.
# Release 1.3 placed the trace port on the north edge's east end and the rest on the east edge; the pin placer's own
# choice follows the netlist and moved 219 of the 240 pins with release 1.4's clock gates.
set reference [open flow/handoff/release13_lane_pins.lef]
set pin_name {}
set placed_pins 0
foreach line [split [read $reference] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin_name $name
        set pin_layer {}
        set pin_signal 0
    } elseif {[regexp {^\s*USE\s+SIGNAL} $line]} {
        set pin_signal 1
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set pin_layer $layer
    } elseif {$pin_name ne {} && $pin_signal && $pin_layer ne {} &&
            [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        place_pin -pin_name $pin_name -layer $pin_layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed_pins
        set pin_name {}
    }
}
close $reference
set signal_ports [llength [lsearch -all -inline -not -regexp [lmap port [get_ports *] {get_full_name $port}] {^(VDD|VSS)$}]]
if {$placed_pins != $signal_ports} {
    error "placed $placed_pins pins from release 1.3's abstract, but the lane has $signal_ports signal ports"
}
puts "pins placed from release 1.3's abstract: $placed_pins"

# Build the grid of Metal1 rails and TopMetal1 stripes, with Metal5 straps over the macros to their Metal4 pins
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane_grid -voltage_domains CORE -pins $grid_layer
add_pdn_stripe -grid lane_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane_grid -layer $grid_layer -width 2.2 -pitch 37.8 -offset 10.0
add_pdn_connect -grid lane_grid -layers [list Metal1 $grid_layer]
define_pdn_grid -macro -name sram_grid -cells $sram_master -voltage_domains CORE -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 10.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers [list Metal5 $grid_layer]
pdngen

save_stage $results 2_floorplan
