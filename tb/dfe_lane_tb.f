model/dfe_lane_model.sv
tb/dfe_lane_tb.sv
