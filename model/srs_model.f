+incdir+model
model/srs_model_pkg.sv
