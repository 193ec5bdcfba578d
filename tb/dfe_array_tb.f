tb/cells/icg_model.sv
rtl/dfe_pkg.sv
rtl/clock_gate.sv
rtl/sync_cell.sv
rtl/lane_chain.sv
rtl/lane_error.sv
rtl/lane_regs.sv
rtl/lane_resolve.sv
rtl/lane_slicer.sv
rtl/lane_table.sv
rtl/lane_tree.sv
rtl/dfe_lane.sv
rtl/top_chain_master.sv
rtl/top_crossing.sv
rtl/top_error_counter.sv
rtl/top_register_port.sv
rtl/top_sequencer.sv
rtl/dfe_array.sv
model/dfe_lane_model.sv
model/dfe_array_model.sv
tb/dfe_array_tb.sv
