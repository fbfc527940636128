# Release 1.1 logic change in spare cells: RANK_LIMIT, CONFIG[10:9]
# Read by eco/eco.tcl. A net is either 'at INST/PIN', the net on that pin in the 1.0 layout, or 'new NAME',
# the net eco_NAME that a patch cell drives. The logic is derived in the Release 1.1 section of the
# integration notes, from the cones that synthesis gives for the patched RTL. The names are those of the
# 1.0 layout built from these sources; make eco-anchors ECO_ANCHORS_FROM=<1.0 netlist they name> carries them
# to a new 1.0 netlist by function (scripts/eco_anchors.py).

# Patch cells: name, spare kind, clock of a flop (ring or core, else -), pins
set eco_cells {
    config_limit_0        SDFH  ring  {D {new config_limit_0_d} QN {new config_limit_0_n}}
    config_limit_0_q      INV   -     {A {new config_limit_0_n} Y {new config_limit_0}}
    config_limit_0_mux    AOI22 -     {A1 {at _138118_/Y} A2 {at input9398/Y} B1 {at _138119_/Y} B2 {new config_limit_0} Y {new config_limit_0_m}}
    config_limit_0_reset  NAND2 -     {A {at u_ring_rst.u_sync_out/Y} B {new config_limit_0_m} Y {new config_limit_0_d}}
    config_limit_1        SDFH  ring  {D {new config_limit_1_d} QN {new config_limit_1_n}}
    config_limit_1_q      INV   -     {A {new config_limit_1_n} Y {new config_limit_1}}
    config_limit_1_mux    AOI22 -     {A1 {at _138118_/Y} A2 {at input9352/Y} B1 {at _138119_/Y} B2 {new config_limit_1} Y {new config_limit_1_m}}
    config_limit_1_reset  NAND2 -     {A {at u_ring_rst.u_sync_out/Y} B {new config_limit_1_m} Y {new config_limit_1_d}}

    offer_9               SDFH  ring  {D {new offer_9_d} QN {new offer_9_n}}
    offer_9_q             INV   -     {A {new offer_9_n} Y {new offer_9}}
    offer_9_mux           AO22  -     {A1 {at _123842_/Y} A2 {new config_limit_0} B1 {at _123841_/Y} B2 {new offer_9} Y {new offer_9_d}}
    offer_10              SDFH  ring  {D {new offer_10_d} QN {new offer_10_n}}
    offer_10_q            INV   -     {A {new offer_10_n} Y {new offer_10}}
    offer_10_mux          AO22  -     {A1 {at _123842_/Y} A2 {new config_limit_1} B1 {at _123841_/Y} B2 {new offer_10} Y {new offer_10_d}}

    read_9_select         AO22  -     {A1 {at _138389_/Y} A2 {at _138389_/Y} B1 {new config_limit_0_n} B2 {new config_limit_0_n} Y {new read_9_n}}
    read_9                NAND2 -     {A {at _138702_/Y} B {new read_9_n} Y {new read_9}}
    read_10_select        AO22  -     {A1 {at _138389_/Y} A2 {at _138389_/Y} B1 {new config_limit_1_n} B2 {new config_limit_1_n} Y {new read_10_n}}
    read_10               NAND2 -     {A {at _138706_/Y} B {new read_10_n} Y {new read_10}}

    limit_0               SDFH  core  {D {new limit_0_d} QN {new limit_0_n}}
    limit_0_q             INV   -     {A {new limit_0_n} Y {new limit_0}}
    limit_0_mux           AOI22 -     {A1 {at _137633_/Y} A2 {new offer_9} B1 {at _137632_/Y} B2 {new limit_0} Y {new limit_0_m}}
    limit_0_reset         NAND2 -     {A {at rebuffer4843/Y} B {new limit_0_m} Y {new limit_0_d}}
    limit_1               SDFH  core  {D {new limit_1_d} QN {new limit_1_n}}
    limit_1_q             INV   -     {A {new limit_1_n} Y {new limit_1}}
    limit_1_mux           AOI22 -     {A1 {at _137633_/Y} A2 {new offer_10} B1 {at _137632_/Y} B2 {new limit_1} Y {new limit_1_m}}
    limit_1_reset         NAND2 -     {A {at rebuffer4843/Y} B {new limit_1_m} Y {new limit_1_d}}

    rank_cap_1            NOR2  -     {A {at u_sched.head[7]$_DFFE_PP_/QN} B {new limit_1_n} Y {new rank_cap_1}}
    rank_cap_above        NOR2  -     {A {at u_sched.head[7]$_DFFE_PP_/QN} B {new limit_1} Y {new rank_cap_above}}
    rank_cap_below        NOR2  -     {A {at _107178_/Y} B {new limit_1_n} Y {new rank_cap_below}}
    rank_cap_request      NOR2  -     {A {at _107177_/Y} B {new rank_cap_above} Y {new rank_cap_request_n}}
    rank_cap_limit        NOR2  -     {A {new limit_0} B {new rank_cap_below} Y {new rank_cap_limit_n}}
    rank_cap_0            NOR2  -     {A {new rank_cap_request_n} B {new rank_cap_limit_n} Y {new rank_cap_0}}

    over_limit            SDFH  core  {D {new over_limit_d} QN {new over_limit_n}}
    over_limit_q          INV   -     {A {new over_limit_n} Y {new over_limit}}
    over_rank_1           INV   -     {A {at u_sched.head[1]$_DFFE_PP_/QN} Y {new over_rank_1}}
    over_low              NOR2  -     {A {at u_sched.head[0]$_DFFE_PP_/QN} B {new limit_0} Y {new over_low}}
    over_high             NAND2 -     {A {at u_sched.head[1]$_DFFE_PP_/QN} B {new limit_1} Y {new over_high}}
    over_compare          AO22  -     {A1 {new over_rank_1} A2 {new limit_1_n} B1 {new over_low} B2 {new over_high} Y {new over_compare}}
    over_limit_mux        AO22  -     {A1 {at _126168_/Y} A2 {new over_compare} B1 {at _126167_/Y} B2 {new over_limit} Y {new over_limit_d}}
    over_word             NOR2  -     {A {at u_cap_store.rd_data[31]$_DFFE_PP_/QN} B {new over_limit} Y {new scan_word_valid}}
}

# Hold delay on the crossing into the core's copy: from each offer bit to its limit register, built from
# spare buffers by eco/eco.tcl until shift-mode hold at FF is met
set eco_delays {
    offer_9   limit_0_mux/A2
    offer_10  limit_1_mux/A2
}

# Pins of 1.0 cells that move to a patch net
set eco_rewires {
    u_ring.ring_out_data[9]$_DFF_P_/D   read_9
    u_ring.ring_out_data[10]$_DFF_P_/D  read_10
    _139575_/A2                          scan_word_valid
}

# Nets whose every 1.0 load moves to a patch net: the request's max rank, now capped by the limit
set eco_load_moves {
    _107178_/Y  rank_cap_1
    _107177_/Y  rank_cap_0
}

# 1.0 gates left without a load, whose inputs go to a tie net
set eco_dead {
    _138703_
    _138707_
}
