model/dfe_lane_model.sv
tb/lane_slicing_pkg.sv
tb/dfe_lane_tb.sv
