eco-2: the 1.1 ECO on pd-7, whose result the equivalence checker refused
=========================================================================

The first carry of the ECO's anchors (commit d874d7f) matched each of the 26 pins that ``eco/rank_limit.tcl``
names in the 1.0 netlist of 81519a3 with a pin of pd-7's final netlist, by 256 random words of simulation. The ECO
stage then routed with 0 rule violations, and ``make recover-final`` built the 1.2 swap on it. ``make
recover-equiv`` failed::

    equiv: the designs differ at ring_out_data[9] in frame 3; suspect cell u_chan_store.bank_ce[0]$_SDFF_PP0_ (SDFHx2_ASAP7_75t_R)
    equiv: FAIL: build/recover/final/sunshiner_srs.v is not proved equal to the RTL (eqcheck exit 1)

A comparison of every register's D input in the old and the new 1.1 netlists (spare flops by their patch cells)
found ring_out_data[9] and [10] different, beside the intended ALIGN registers. Their patch reads 1.0's "not a CONFIG
read" (_142781_), which is 1 for nearly every random word; the carry had taken another net of the same near-constant
value. CONFIG's write enable (0 for all 256 words) and the override's two load enables were as rare. Commit
dabe466 matches such anchors among the nets of the same value by their sources and a proof by z3 that the cones are
equal, and refuses to match a value with fewer than 64 ones or zeros in 4,096 bits any other way. eco-3, on pd-8,
uses that carry.
