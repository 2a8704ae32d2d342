# Reset distribution

# Swap every buffer and inverter that the reset port reaches through buffers for one of at least the given drive.
# Repair sizes the reset's fanout tree for slew and load alone, since it does not time recovery checks, and left
# single-drive buffers on the path to the table valid bits.
proc strengthen_reset_tree {port_name buffer_master inverter_master} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set strong(buf) [$db findMaster $buffer_master]
    set strong(inv) [$db findMaster $inverter_master]
    set drive_order {1 2 4 8 16}
    set nets [list [[$block findBTerm $port_name] getNet]]
    set swapped 0
    set seen 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind drive]} continue
            incr seen
            set wanted [string map {sg13g2_buf_ "" sg13g2_inv_ ""} [$strong($kind) getName]]
            if {[lsearch $drive_order $drive] < [lsearch $drive_order $wanted]} {
                $inst swapMaster $strong($kind)
                incr swapped
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    puts "reset tree of $port_name: $seen buffers and inverters, $swapped strengthened"
}
