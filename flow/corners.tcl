# Slow and fast Liberty, cell bars and wire estimates, read by every stage from the clock tree on, after read_db

set platform_dir $::env(PLATFORM_DIR)
set library_dir $platform_dir/lib/NLDM
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set corner_process [dict create slow SS fast FF]

# Liberty by corner
# The SRAM views are typical only, so both corners read the same file. The constraints derate them
# by 10% instead.
define_corners {*}$corners
foreach corner $corners {
    set process [dict get $corner_process $corner]
    foreach vt {LVT SLVT RVT} {
        foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                           OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                           SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $library_dir/asap7sc7p5t_$group
        }
    }
    read_liberty -corner $corner $library_dir/fakeram7_128x64.lib
    read_liberty -corner $corner $library_dir/fakeram7_256x32.lib
}

# Cell bars, as in placement
set_dont_use [get_lib_cells {*_ASAP7_75t_R DFFHQx4_* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7*}]

# Wire estimates
source $platform_dir/setRC.tcl
