# Patch for the anchor self-test: the NAND's output has only its complement in new.v, the register's QN matches
set eco_cells {
    t0  INV  -  {A {at _100_/Y} Y {new t0}}
    t1  INV  -  {A {at u_r.q$_DFF_P_/QN} Y {new t1}}
}
set eco_load_moves {
}
set eco_rewires {
    _101_/A  t1
}
set eco_dead {
}
