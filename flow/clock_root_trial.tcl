# Trial of root and first-level buffer sizes on an extracted layout: each clock's mean register arrival, one corner a session

set flow_dir [file dirname [file normalize [info script]]]
set final_dir $::env(FINAL_DIR)
set top sunshiner_srs

set_thread_count $::env(THREADS)
read_db $final_dir/$top.odb
source $flow_dir/corners.tcl
source $flow_dir/reports.tcl
if {[llength $corners] != 1} {
    error "clock_root_trial: load exactly one corner, not $corners"
}
set corner [lindex $corners 0]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $final_dir/${top}_$corner.spef

# Each pair of masters in turn
# A swap moves no wire, so the wires keep their extracted parasitics and only the cells' own delays and
# input loads change. The first level is every tree buffer on the root's output net.
set block [ord::get_db_block]
set root_masters {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L}
set level_masters {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_L}
foreach clock {core_clk ring_clk} {
    set loads [[[$block findBTerm $clock] getNet] getITerms]
    if {[llength $loads] != 1} {
        error "clock_root_trial: $clock drives [llength $loads] pins from its port, not one root buffer"
    }
    set root [[lindex $loads 0] getInst]
    set level {}
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match clkbuf* [[$iterm getInst] getName]]} {
            lappend level [$iterm getInst]
        }
    }
    set built [list [[$root getMaster] getName] [lsort -unique [lmap inst $level {[$inst getMaster] getName}]]]
    set pins [register_pins $clock]
    foreach root_master $root_masters {
        $root swapMaster [[ord::get_db] findMaster $root_master]
        foreach level_master $level_masters {
            foreach inst $level {
                $inst swapMaster [[ord::get_db] findMaster $level_master]
            }
            set arrivals [lmap pin $pins {rise_arrival $pin $clock $corner}]
            puts [format "root_trial %s %s root %s first level %s (%d) mean %.1f min %.1f max %.1f%s" $clock $corner \
                $root_master $level_master [llength $level] [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] \
                [tcl::mathfunc::max {*}$arrivals] [expr {[list $root_master $level_master] eq $built ? " built" : ""}]]
        }
    }
}
