# Slow-corner libraries, cell bars and wire estimates, read by every stage

set platform_dir $::env(PLATFORM_DIR)
set library_dir $platform_dir/lib/NLDM

# Liberty
# RVT is read only for BUFx4_ASAP7_75t_R, the port driver that the constraints name.
foreach vt {LVT SLVT RVT} {
    foreach group {AO_VT_SS_nldm_211120.lib.gz INVBUF_VT_SS_nldm_220122.lib.gz OA_VT_SS_nldm_211120.lib.gz
                   SEQ_VT_SS_nldm_220123.lib SIMPLE_VT_SS_nldm_211120.lib.gz} {
        read_liberty $library_dir/asap7sc7p5t_[string map [list VT $vt] $group]
    }
}
# SRAM views that the platform copy holds: a release may withdraw a shape
foreach macro {fakeram7_128x64 fakeram7_256x32} {
    if {[file exists $library_dir/$macro.lib]} {
        read_liberty $library_dir/$macro.lib
    }
}

# Cell bars, as in synthesis
# Repair may add LVT and SLVT cells only. Flops without a scan twin, and the narrow xp and x1p cells,
# stay out of the design.
set_dont_use [get_lib_cells {*_ASAP7_75t_R DFFHQx4_* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7*}]

# Wire estimates
source $platform_dir/setRC.tcl
