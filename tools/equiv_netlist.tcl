# Netlist of a layout database for the equivalence check, without the cells that have no signal pins
# (taps, fillers), which have no logic and no Liberty view

read_db $::env(LAYOUT_DB)

set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_masters [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_masters $::env(NETLIST)
puts "equiv: wrote $::env(NETLIST) without [llength $physical_masters] physical masters"
