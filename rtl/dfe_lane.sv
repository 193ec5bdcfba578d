module dfe_lane
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic ffe_valid,
  input  logic [399:0] ffe_data,
  output logic fec_valid,
  output logic [99:0] fec_data,
  input  logic req_in_valid,
  input  logic req_in_write,
  input  logic [3:0] req_in_hop,
  input  logic [7:0] req_in_addr,
  input  logic [31:0] req_in_wdata,
  output logic req_out_valid,
  output logic req_out_write,
  output logic [3:0] req_out_hop,
  output logic [7:0] req_out_addr,
  output logic [31:0] req_out_wdata,
  input  logic frame_in,
  output logic frame_out,
  output logic rsp_out_valid,
  output logic [31:0] rsp_out_rdata,
  input  logic rsp_in_valid,
  input  logic [31:0] rsp_in_rdata,
  output logic rpt_out_valid,
  output logic [3:0] rpt_out_lane,
  output logic [9:0] rpt_out_count,
  input  logic rpt_in_valid,
  input  logic [3:0] rpt_in_lane,
  input  logic [9:0] rpt_in_count,
  input  logic rst_in_n,
  output logic rst_out_n,
  input  logic scan_en_in,
  output logic scan_en_out,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int COUNT_BITS = $clog2(ERR_SLICERS + 1);
  localparam int SUM_BITS = COUNT_BITS + 1;

  logic datapath_reset_n;
  logic sample_valid;
  logic [ERR_SLICERS-1:0][SAMPLE_BITS-1:0] error_samples;
  logic map_valid;
  logic [SAMPLES-1:0][2*LEVELS-1:0] maps;
  logic partial_valid;
  logic prefix_valid;
  logic [SAMPLES-1:0][2*LEVELS-1:0] prefixes;
  logic [1:0] state;
  logic decision_valid;
  logic [ERR_SLICERS:0][1:0] error_decisions;
  logic update_valid;
  logic [ENTRIES-1:0][SUM_BITS-1:0] entry_sums;
  logic [COUNT_BITS-1:0] margin_events;
  logic [ENTRIES-1:0][15:0] accumulators;
  logic [ENTRIES-1:0][SAMPLE_BITS-1:0] references;
  logic table_written;
  logic adapt_enable;
  logic [2:0] adapt_step;
  logic [7:0] error_limit;
  logic [ENTRIES-1:0] accumulator_write;
  logic [15:0] accumulator_wdata;
  logic request_local;
  logic [31:0] response_rdata;
  logic [9:0] frame_margin_count;

  // scan is stitched in the layout
  assign scan_out = '0;
  assign scan_en_out = scan_en_in;

  lane_slicer u_slicer (
    .clk(clk),
    .scan_en(scan_en_in),
    .datapath_reset_n(datapath_reset_n),
    .ffe_valid(ffe_valid),
    .ffe_data(ffe_data),
    .table_written(table_written),
    .references(references),
    .sample_valid(sample_valid),
    .error_samples(error_samples),
    .map_valid(map_valid),
    .maps(maps)
  );

  lane_tree u_tree (
    .clk(clk),
    .datapath_reset_n(datapath_reset_n),
    .map_valid(map_valid),
    .maps(maps),
    .partial_valid(partial_valid),
    .prefix_valid(prefix_valid),
    .prefixes(prefixes)
  );

  lane_resolve u_resolve (
    .clk(clk),
    .datapath_reset_n(datapath_reset_n),
    .prefix_valid(prefix_valid),
    .prefixes(prefixes),
    .state(state),
    .decision_valid(decision_valid),
    .error_decisions(error_decisions),
    .fec_valid(fec_valid),
    .fec_data(fec_data)
  );

  lane_error u_error (
    .clk(clk),
    .scan_en(scan_en_in),
    .datapath_reset_n(datapath_reset_n),
    .samples(error_samples),
    .delay_valid({prefix_valid, partial_valid, map_valid, sample_valid}),
    .decision_valid(decision_valid),
    .decisions(error_decisions),
    .error_valid(fec_valid),
    .references(references),
    .error_limit(error_limit),
    .update_valid(update_valid),
    .entry_sums(entry_sums),
    .margin_events(margin_events)
  );

  lane_table u_table (
    .clk(clk),
    .scan_en(scan_en_in),
    .datapath_reset_n(datapath_reset_n),
    .update_valid(update_valid),
    .entry_sums(entry_sums),
    .adapt_enable(adapt_enable),
    .adapt_step(adapt_step),
    .write_enable(accumulator_write),
    .write_data(accumulator_wdata),
    .accumulators(accumulators),
    .references(references),
    .table_written(table_written)
  );

  lane_regs u_regs (
    .clk(clk),
    .scan_en(scan_en_in),
    .datapath_reset_n(datapath_reset_n),
    .request_local(request_local),
    .request_write(req_out_write),
    .request_addr(req_out_addr),
    .request_wdata(req_out_wdata[15:0]),
    .accumulators(accumulators),
    .state(state),
    .frame_margin_count(frame_margin_count),
    .adapt_enable(adapt_enable),
    .adapt_step(adapt_step),
    .error_limit(error_limit),
    .accumulator_write(accumulator_write),
    .accumulator_wdata(accumulator_wdata),
    .response_rdata(response_rdata)
  );

  lane_chain u_chain (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .rst_out_n(rst_out_n),
    .datapath_reset_n(datapath_reset_n),
    .req_in_valid(req_in_valid),
    .req_in_write(req_in_write),
    .req_in_hop(req_in_hop),
    .req_in_addr(req_in_addr),
    .req_in_wdata(req_in_wdata),
    .req_out_valid(req_out_valid),
    .req_out_write(req_out_write),
    .req_out_hop(req_out_hop),
    .req_out_addr(req_out_addr),
    .req_out_wdata(req_out_wdata),
    .frame_in(frame_in),
    .frame_out(frame_out),
    .rsp_out_valid(rsp_out_valid),
    .rsp_out_rdata(rsp_out_rdata),
    .rsp_in_valid(rsp_in_valid),
    .rsp_in_rdata(rsp_in_rdata),
    .rpt_out_valid(rpt_out_valid),
    .rpt_out_lane(rpt_out_lane),
    .rpt_out_count(rpt_out_count),
    .rpt_in_valid(rpt_in_valid),
    .rpt_in_lane(rpt_in_lane),
    .rpt_in_count(rpt_in_count),
    .request_local(request_local),
    .response_rdata(response_rdata),
    .update_valid(update_valid),
    .margin_events(margin_events),
    .frame_margin_count(frame_margin_count)
  );

endmodule
