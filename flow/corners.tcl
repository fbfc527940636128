# Slow and fast Liberty, cell bars and wire estimates, read by every stage from the clock tree on, after read_db

set platform_dir $::env(PLATFORM_DIR)
set library_dir $platform_dir/lib/NLDM
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set corner_process [dict create slow SS fast FF]

# Liberty by corner
# The SRAM views are typical only, so both corners read the same file. The constraints derate them
# by 10% instead.
define_corners {*}$corners
set corner_libraries [dict create]
foreach corner $corners {
    set process [dict get $corner_process $corner]
    set files {}
    foreach vt {LVT SLVT RVT} {
        foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                           OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                           SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
            lappend files $library_dir/asap7sc7p5t_$group
        }
    }
    foreach macro {fakeram7_128x64 fakeram7_256x32} {
        if {[file exists $library_dir/$macro.lib]} {
            lappend files $library_dir/$macro.lib
        }
    }
    foreach file $files {
        read_liberty -corner $corner $file
    }
    dict set corner_libraries $corner $files
}

# Cell bars, as in placement
set_dont_use [get_lib_cells {*_ASAP7_75t_R DFFHQx4_* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7*}]

# Wire estimates
source $platform_dir/setRC.tcl

# Constraints of both modes
# From the clock tree on, func and shift are timed together, so that hold repair also pads the paths
# that only shift mode checks: functional inputs of scan flops across the two clocks, and the ring
# reset port, which is a clocked test input there. Commands then default to func.
proc read_modes {} {
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    if {[info exists ::shift_scenes]} {
        set_mode func
        return
    }
    foreach corner $::corners {
        define_scene shift_$corner -mode shift -liberty [dict get $::corner_libraries $corner]
    }
    set ::shift_scenes 1
    set_mode func
}
