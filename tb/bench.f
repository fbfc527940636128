+incdir+model
model/srs_model_pkg.sv
tb/srs_tb_pkg.sv
tb/sunshiner_srs_tb.sv
