# gatesyn script: sunshiner_srs at the slow corner, flops restricted to those with a scan twin

set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
set out_dir $::env(SYNTH_DIR)
set lanes $::env(LANES)
set top sunshiner_srs

set_thread_count $::env(THREADS)

# Libraries
# LVT comes first and sets the units (ps, fF). RVT is read only for the port driver that the SDC names.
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

# Cell choice
# Every flop must have a scan twin: DFFHQNx1-3 become SDFHx1-3 at the floorplan. DFFHQx4 has none,
# the falling-edge flops are barred so that one swap covers every flop, and the layout puts in the
# scan cells, not synthesis.
# The narrow xp and x1p cells are barred as in the platform, for pin access.
set_dont_use [list *_ASAP7_75t_R DFFHQx4_* DFFLQ* SDF* *x1p*_ASAP7* *xp*_ASAP7*]
# The clock gate wrapper instantiates the RVT ICG, and the reset synchronizer its bypass gates, which
# stay as written.
unset_dont_use [list ICGx1_ASAP7_75t_R INVx1_ASAP7_75t_R OR2x2_ASAP7_75t_R AND2x2_ASAP7_75t_R]

# Registers as written
# Sign-off pairs registers with the RTL by name, so none is merged, dropped as constant or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Threshold voltage
# At the default leakage price SLVT took 36.4% of the cells, over the 35% that the specification
# allows. At 0.10 it takes 21.6%, close to the 22% that the placed design had after repair.
set_layout_estimate -figures {leak_price 0.10}

# Design
read_rtl -top $top -parameter LANES=$lanes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Effort
# A faster grade may ask for more effort (SYNTH_EFFORT); without it the tool's default stands, so that
# earlier releases build as before.
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$effort -stages $out_dir/stages

# Results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
