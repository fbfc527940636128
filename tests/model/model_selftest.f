-f model/srs_model.f
tests/model/model_selftest.sv
