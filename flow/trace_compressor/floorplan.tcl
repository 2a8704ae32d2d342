# Top floorplan

source flow/trace_compressor/setup.tcl

# Read the netlist with the lane's views
read_platform_views [list $lane_lef]
read_platform_timing [list $lane_lib]
read_verilog $results/1_synth.v
link_design $design
read_sdc $constraints
set_platform_rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# Find the lanes and the buffer SRAMs by their masters
set lanes {}
set buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "trace_lane"} {
        lappend lanes [$inst getName]
    } elseif {$master eq $sram_master} {
        lappend buffers [$inst getName]
    }
}
set lanes [lsort $lanes]
set buffers [lsort $buffers]
set lane_master [[ord::get_db] findMaster trace_lane]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]

# Size the die from the lanes, a narrow spine of logic and a band between the north and south lanes that holds the
# buffer SRAMs. A full-width SRAM in the spine would leave only the two channels beside it for the nets that pass it,
# about 330 tracks against 500 to 900 nets, so each pair of SRAMs stands at a die edge in the band instead, with its
# pin channel open towards the spine. The spine carries the trace buses of cores 1 and 2 down to the band, and seven
# rows above the north lanes hold the trace ports' buffers of cores 0 and 3. Channels between lanes and the spine stay
# 2 um under their limit of 40 um. The strips between a lane and the band are three rows, since only the trace pins
# of the south lanes and the band's edge cells use them.
set channel 38.0
set band_channel [expr {3 * $row_height}]
set spine 159.84
set pin_channel 100.0
set port_band [expr {7 * $row_height}]
set spine [expr {ceil($spine / $site_width) * $site_width}]
set band [expr {ceil((2 * $band_channel + 2 * $macro_height + $pin_channel) / $row_height) * $row_height}]
# The west and east die edges have no ports, so their margins are narrower than the north and south ones
set core_x [expr {ceil(5.0 / $site_width) * $site_width}]
set core_y [expr {ceil(10.0 / $row_height) * $row_height}]
set core_width [expr {ceil((2 * $lane_width + 2 * $channel + $spine) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $lane_height + $band + $port_band) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
puts [format "top die: %.2f x %.2f um = %.0f um2, lanes %.2f x %.2f um, spine %.2f um, band %.2f um" \
    $die_width $die_height [expr {$die_width * $die_height}] $lane_width $lane_height $spine $band]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
    -site CoreSite
make_platform_tracks
set_routing_layers -signal $signal_layers

# Place the lanes two by two either side of the spine, each east edge facing it, with the band between north and south
set west_x $core_x
set east_x [expr {$core_x + $core_width - $lane_width}]
set south_y $core_y
set band_y [expr {$south_y + $lane_height}]
set north_y [expr {$band_y + $band}]
set top_y [expr {$core_y + $core_height}]
set spine_x [expr {$west_x + $lane_width + $channel}]
set spine_end [expr {$spine_x + $spine}]
set lane0_end [expr {$west_x + $lane_width}]
set lane3_end [expr {$east_x + $lane_width}]
foreach lane $lanes {
    regexp {.*(\d)} $lane -> core
    switch $core {
        0 { place_macro -macro_name $lane -location [list $west_x $north_y] -orientation R0 }
        1 { place_macro -macro_name $lane -location [list $west_x $south_y] -orientation R0 }
        2 { place_macro -macro_name $lane -location [list $east_x $south_y] -orientation MY }
        3 { place_macro -macro_name $lane -location [list $east_x $north_y] -orientation MY }
    }
    [$block findInst $lane] setPlacementStatus FIRM
}

# Put one pair of buffer SRAMs flush with each side of the core in the band, the upper R0 and the lower MX, so that
# their pins face a pin channel that opens towards the spine
set lower_y [expr {$band_y + $band_channel}]
set upper_y [expr {$north_y - $band_channel - $macro_height}]
set east_buffer_x [expr {$core_x + $core_width - $macro_width}]
set places [list [list $west_x $upper_y R0] [list $west_x $lower_y MX] \
    [list $east_buffer_x $upper_y R0] [list $east_buffer_x $lower_y MX]]
foreach buffer $buffers place $places {
    lassign $place x y orientation
    place_macro -macro_name $buffer -location [list $x $y] -orientation $orientation
    [$block findInst $buffer] setPlacementStatus FIRM
}

# Keep rows clear of the macros
set macro_halo 10.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep logic out of the channels beside the lanes and out of the rows above the north lanes. These areas carry the
# lanes' buses and the trace buses, and routing gives them more of Metal2 than it gives the rows of logic. The
# blockages are soft, so that the buffers of long wires and ports may still stand there.
set wire_areas [list \
    $lane0_end $south_y $spine_x $band_y \
    $lane0_end $north_y $spine_x [expr {$north_y + $lane_height}] \
    $spine_end $south_y $east_x $band_y \
    $spine_end $north_y $east_x [expr {$north_y + $lane_height}] \
    $west_x $band_y $spine_x [expr {$band_y + $band_channel}] \
    $west_x [expr {$north_y - $band_channel}] $spine_x $north_y \
    $spine_end $band_y $lane3_end [expr {$band_y + $band_channel}] \
    $spine_end [expr {$north_y - $band_channel}] $lane3_end $north_y \
    $west_x [expr {$north_y + $lane_height}] $lane0_end $top_y \
    $east_x [expr {$north_y + $lane_height}] $lane3_end $top_y]

# Carry the channels beside the spine ten rows into the band, where the nets of the north and south spine meet the
# band's rows and would otherwise find only the half of Metal2 that routing leaves over cells
set mouth [expr {10 * $row_height}]
lappend wire_areas \
    $lane0_end [expr {$band_y + $band_channel}] $spine_x [expr {$band_y + $band_channel + $mouth}] \
    $lane0_end [expr {$north_y - $band_channel - $mouth}] $spine_x [expr {$north_y - $band_channel}] \
    $spine_end [expr {$band_y + $band_channel}] $east_x [expr {$band_y + $band_channel + $mouth}] \
    $spine_end [expr {$north_y - $band_channel - $mouth}] $east_x [expr {$north_y - $band_channel}]

# Keep logic out of the middle of the buffer SRAMs' pin channels, between the two rows of output registers at each
# SRAM. Every net into a channel crosses its mouth by the spine, and the packer's ring slots placed inside brought
# their input nets with them: 706 nets for 466 tracks across the east mouth.
set channel_bottom [expr {$lower_y + $macro_height + $macro_halo + 2 * $row_height}]
set channel_top [expr {$upper_y - $macro_halo - 2 * $row_height}]
lappend wire_areas \
    $west_x $channel_bottom [expr {$west_x + $macro_width}] $channel_top \
    $east_buffer_x $channel_bottom [expr {$core_x + $core_width}] $channel_top

foreach {left bottom right top} $wire_areas {
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
}

# Swap the flip-flops for their scan twins
scan_swap scan_en

# Place every signal pin where release 1.2's abstract has it, so that the chip's floorplan does not change. Release
# 1.2 placed the trace ports of cores 1 and 2 on the north edge over the spine, those of cores 0 and 3 over their
# lanes, and the rest on the south edge under the spine; the pin placer's own choice follows the netlist and moved 365
# of them in release 1.3's first layout.
set reference [open flow/handoff/release12_pins.lef]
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
    error "placed $placed_pins pins from release 1.2's abstract, but the top has $signal_ports signal ports"
}
puts "pins placed from release 1.2's abstract: $placed_pins"

# Build the grid of Metal1 rails and TopMetal1 stripes in the spine and channels, and TopMetal2 over the whole die
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top_grid -voltage_domains CORE -pins $grid_layer
add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 10.0
add_pdn_stripe -grid top_grid -layer $grid_layer -width 2.2 -pitch 37.8 -offset 10.0
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid top_grid -layers [list TopMetal1 $grid_layer]

# Join the lanes' TopMetal1 supply pins from TopMetal2, and the buffer SRAMs through Metal5 straps
# A 3 um halo over the lanes' north edge starts the TopMetal1 stripes above the north lanes 1.1 um clear of the VSS
# strap at y 1797.94, which they otherwise overlapped by 0.26 um, too little for a TopVia2 (1.9 um). They connect to
# the next VSS strap up.
# PDN-0110 warns 28 times where the first VSS strap overlaps 14 VSS pins of each south lane by 0.39 um. The strap is a
# supply pin of the abstract, and each of those pins has vias to 18 other VSS straps.
define_pdn_grid -macro -name lane_grid -cells trace_lane -voltage_domains CORE -halo {0 0 0 3.0}
add_pdn_connect -grid lane_grid -layers [list TopMetal1 $grid_layer]
define_pdn_grid -macro -name sram_grid -cells $sram_master -voltage_domains CORE -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 10.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
pdngen

save_stage $results 2_floorplan
