+incdir+model
model/srs_model_pkg.sv
rtl/lf_mul.sv
rtl/lf_add.sv
rtl/lf_recip.sv
rtl/lf_log2.sv
rtl/lf_convert.sv
rtl/lane_project.sv
rtl/lane_solve.sv
rtl/cand_lane.sv
rtl/clock_gate.sv
tests/unit/cand_lane_tb.sv
