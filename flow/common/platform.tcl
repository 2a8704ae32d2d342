# Platform of the IHP SG13G2 kit

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist

# Read the technology and the cells, with the abstracts of any blocks
proc read_platform_views {{block_lefs {}}} {
    global platform_dir sram_master
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $platform_dir/lef/$sram_master.lef
    foreach lef $block_lefs {
        read_lef $lef
    }
}

# Read one corner's timing, slow unless named, with the views of any blocks
proc read_platform_timing {{block_libs {}} {corner slow}} {
    global platform_dir sram_master
    set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    read_liberty $platform_dir/lib/sg13g2_stdcell_$cells.lib
    read_liberty $platform_dir/lib/${sram_master}_$macros.lib
    foreach lib $block_libs {
        read_liberty $lib
    }
}

# Read the slow and the fast corner in one run, for repairs that must hold at both, with the views of any blocks
# given by their stems (NAME for NAME_slow.lib and NAME_fast.lib)
proc read_platform_corners {{block_views {}}} {
    global platform_dir sram_master
    define_corners slow fast
    foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
        read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cells.lib
        read_liberty -corner $corner $platform_dir/lib/${sram_master}_$macros.lib
        foreach view $block_views {
            read_liberty -corner $corner ${view}_$corner.lib
        }
    }
}

# Set the wire values and the cells that layout may not add
proc set_platform_rules {} {
    global platform_dir level_dont_use level_max_slew
    source $platform_dir/setRC.tcl
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
    if {[info exists level_dont_use]} {
        set_dont_use $level_dont_use
    }
    if {[info exists level_max_slew]} {
        set_max_transition $level_max_slew [current_design]
    }
}

# Make routing tracks on the cells' grid
proc make_platform_tracks {} {
    make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Join every supply pin to its net, the SRAMs' array supply to VDD
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
    global_connect
}

# Fill the rows with decap cells where they fit and plain fill cells in the gaps left, and count the decap. Call it
# before detailed routing, so that the router keeps its wires clear of the Metal1 inside the decap cells.
proc fill_rows {} {
    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set decaps {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_decap_* $master]} {
            dict incr decaps $master
        }
    }
    dict for {master count} $decaps {
        puts "decap cells: $count $master"
    }
}

# Save a stage as database and DEF
proc save_stage {results name} {
    write_db $results/$name.odb
    write_def $results/$name.def
}
