module dfe_array #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 reg_clk,
  input  logic                 core_rst_n,
  input  logic                 reg_rst_n,
  input  logic [LANES-1:0]     ffe_valid,
  input  logic [400*LANES-1:0] ffe_data,
  output logic [LANES-1:0]     fec_valid,
  output logic [100*LANES-1:0] fec_data,
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  logic core_reset_n;
  logic reg_reset_n;

  logic xreq;
  logic hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic xdone;
  logic core_idle;
  logic [31:0] core_rdata;

  logic chain_ready;
  logic host_request;
  logic host_write;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic host_complete;
  logic [31:0] host_rdata;

  logic [LANES-1:0][1:0] sequencer_state;
  logic [LANES-1:0] sequencer_request;
  logic [LANES-1:0] sequencer_grant;
  logic [LANES-1:0] sequencer_write;
  logic [15:0] acquire_length;
  logic [LANES-1:0][31:0] error_count;
  logic [LANES-1:0] error_clear;

  // chain, index k at the south edge of lane k
  logic [LANES:0] req_valid;
  logic [LANES:0] req_write;
  logic [LANES:0][3:0] req_hop;
  logic [LANES:0][7:0] req_addr;
  logic [LANES:0][31:0] req_wdata;
  logic [LANES:0] frame;
  logic [LANES:0] rsp_valid;
  logic [LANES:0][31:0] rsp_rdata;
  logic [LANES:0] rpt_valid;
  logic [LANES:0][3:0] rpt_lane;
  logic [LANES:0][9:0] rpt_count;
  logic [LANES:0] lane_reset_n;
  logic [LANES:0] lane_scan_en;
  logic [LANES:0][15:0] scan_chain;

  // reset synchronizers
  sync_cell u_core_reset_sync (
    .clk(clk),
    .data_in(core_rst_n),
    .data_out(core_reset_n)
  );

  sync_cell u_reg_reset_sync (
    .clk(reg_clk),
    .data_in(reg_rst_n),
    .data_out(reg_reset_n)
  );

  // register port
  top_register_port u_register_port (
    .reg_clk(reg_clk),
    .reset_n(reg_reset_n),
    .test_enable(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .xreq(xreq),
    .hold_write(hold_write),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .xdone(xdone),
    .core_idle(core_idle),
    .core_rdata(core_rdata)
  );

  top_crossing u_crossing (
    .clk(clk),
    .reset_n(core_reset_n),
    .xreq(xreq),
    .hold_write(hold_write),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .xdone(xdone),
    .core_idle(core_idle),
    .core_rdata(core_rdata),
    .chain_ready(chain_ready),
    .pending(host_request),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_complete(host_complete),
    .host_rdata(host_rdata)
  );

  // chain master and top registers
  top_chain_master #(
    .LANES(LANES)
  ) u_chain_master (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .chain_ready(chain_ready),
    .lane_reset_n(lane_reset_n[0]),
    .frame(frame[0]),
    .host_request(host_request),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_complete(host_complete),
    .host_rdata(host_rdata),
    .sequencer_state(sequencer_state),
    .sequencer_request(sequencer_request),
    .sequencer_grant(sequencer_grant),
    .sequencer_write(sequencer_write),
    .acquire_length(acquire_length),
    .error_count(error_count),
    .error_clear(error_clear),
    .req_valid(req_valid[0]),
    .req_write(req_write[0]),
    .req_hop(req_hop[0]),
    .req_addr(req_addr[0]),
    .req_wdata(req_wdata[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_rdata(rsp_rdata[0])
  );

  // sequencers and error counters
  for (genvar lane = 0; lane < LANES; lane++) begin : g_sequencer
    top_sequencer u_sequencer (
      .clk(clk),
      .reset_n(core_reset_n),
      .test_enable(scan_en),
      .length(acquire_length),
      .host_write(sequencer_write[lane]),
      .host_state(host_wdata[1:0]),
      .grant(sequencer_grant[lane]),
      .state(sequencer_state[lane]),
      .request(sequencer_request[lane])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_error_counter
    top_error_counter #(
      .LANE(lane)
    ) u_error_counter (
      .clk(clk),
      .reset_n(core_reset_n),
      .test_enable(scan_en),
      .rpt_valid(rpt_valid[0]),
      .rpt_lane(rpt_lane[0]),
      .rpt_count(rpt_count[0]),
      .clear(error_clear[lane]),
      .count(error_count[lane])
    );
  end

  // lane column, lane 0 at the south
  assign lane_scan_en[0] = scan_en;
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[LANES];
  assign rsp_valid[LANES] = 1'b0;
  assign rsp_rdata[LANES] = '0;
  assign rpt_valid[LANES] = 1'b0;
  assign rpt_lane[LANES] = '0;
  assign rpt_count[LANES] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dfe_lane u_lane (
      .clk(clk),
      .ffe_valid(ffe_valid[lane]),
      .ffe_data(ffe_data[400*lane +: 400]),
      .fec_valid(fec_valid[lane]),
      .fec_data(fec_data[100*lane +: 100]),
      .req_in_valid(req_valid[lane]),
      .req_in_write(req_write[lane]),
      .req_in_hop(req_hop[lane]),
      .req_in_addr(req_addr[lane]),
      .req_in_wdata(req_wdata[lane]),
      .req_out_valid(req_valid[lane+1]),
      .req_out_write(req_write[lane+1]),
      .req_out_hop(req_hop[lane+1]),
      .req_out_addr(req_addr[lane+1]),
      .req_out_wdata(req_wdata[lane+1]),
      .frame_in(frame[lane]),
      .frame_out(frame[lane+1]),
      .rsp_out_valid(rsp_valid[lane]),
      .rsp_out_rdata(rsp_rdata[lane]),
      .rsp_in_valid(rsp_valid[lane+1]),
      .rsp_in_rdata(rsp_rdata[lane+1]),
      .rpt_out_valid(rpt_valid[lane]),
      .rpt_out_lane(rpt_lane[lane]),
      .rpt_out_count(rpt_count[lane]),
      .rpt_in_valid(rpt_valid[lane+1]),
      .rpt_in_lane(rpt_lane[lane+1]),
      .rpt_in_count(rpt_count[lane+1]),
      .rst_in_n(lane_reset_n[lane]),
      .rst_out_n(lane_reset_n[lane+1]),
      .scan_en_in(lane_scan_en[lane]),
      .scan_en_out(lane_scan_en[lane+1]),
      .scan_in(scan_chain[lane]),
      .scan_out(scan_chain[lane+1])
    );
  end

endmodule
