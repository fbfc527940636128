# Release 2.1: the 1.15 GHz grade of 2.0 on 2.0's outline, pins and grid

# Floorplan and power grid
# 2.0's numbers, so that the outline, macros, regions and straps come out as in 2.0. Every pin takes the
# layer and box that 2.0's committed abstract gives it, so that the SoC keeps its floorplan.
source [file join [file dirname [info script]] settings_2_0.tcl]
set settings(pins_from_lef) views/release_2.0/sunshiner_srs.lef

# Placement, clock tree and routing
# The grade must end at +10 ps or more on the extracted layout, which read about 5 ps above the global
# routes in 2.0, so repair aims at 20 ps from the clock tree on. At placement it aims at 10 ps: at 20 ps
# it left 36.3% of the cells SLVT, over the specification's 35%, once the grid changed (run g21-5).
set settings(setup_margin_place) 10
# Every port gets a BUFx6f. With 2.0's BUFx2 the scheduler inputs were the worst paths of g21-6 (+8.7 ps at SS):
# the port buffer drove 15 fF of wire to its pin register with a 96 ps slew, which cost 44 ps in the buffer
# and 35 ps of setup time at the register.
set settings(port_buffer_cell) BUFx6f_ASAP7_75t_L
# The flops behind the scheduler pins stay in a strip along the east core edge, as in 3.0: on the mended
# sources sign-off read +0.2 ps from sch_req_subset[1] to u_sched.pin_request[3] at SS (g21-11).
set settings(pin_register_strip_east) 6.0
set settings(setup_margin_cts) 20
set settings(setup_margin_route) 20
set settings(hold_margin) 20

# Clock insertion
# The SoC's tree is balanced to 2.0's mean arrival at the registers (speed/clock_arrivals_2_0.rpt, 2.0's final
# layout). On the mended sources the tree builder may put a lone repeater between a root and its first level,
# which 2.0's trees lack (g21-9), so the tree stage takes such a repeater out. The root sizes come from the trial
# on the extracted layout with the west landing straps (make root-trial-2.1 on g21-14, whose core_clk root drives
# four first-level buffers): BUFx16f over BUFx24 for core_clk and BUFx16f over BUFx12 for ring_clk, 233.5 and
# 140.2 ps, 89.2 and 51.4 ps at SS and FF, against 2.0's 232.0, 140.5, 87.9 and 50.5 ps.
set settings(clock_root_drives_first_level) 1
set settings(clock_root_core_clk) BUFx16f_ASAP7_75t_L
set settings(clock_first_level_core_clk) BUFx24_ASAP7_75t_L
set settings(clock_root_ring_clk) BUFx16f_ASAP7_75t_L
set settings(clock_first_level_ring_clk) BUFx12_ASAP7_75t_L

# Power grid
# M7 landing straps in every slot from the channel store to the covariance column (Power grid document,
# section Release 2.1)
set settings(landing_straps_to_covariance) 1
# and in every slot from the west core edge to the channel store (same section)
set settings(landing_straps_from_west_edge) 1
