module lane_chain
  import dfe_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(ERR_SLICERS + 1)
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n,
  output logic datapath_reset_n,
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
  output logic request_local,
  input  logic [31:0] response_rdata,
  input  logic update_valid,
  input  logic [COUNT_BITS-1:0] margin_events,
  output logic [9:0] frame_margin_count
);

  localparam logic [9:0] COUNT_LIMIT = 10'd1023;

  logic chain_reset_n;
  logic [COUNT_BITS-1:0] cycle_events;
  logic [10:0] count_sum;

  // resets
  // The chain registers reset from the first stage, the rest of the tile from the second.
  always_ff @(posedge clk) begin
    chain_reset_n <= rst_in_n;
    datapath_reset_n <= chain_reset_n;
  end

  assign rst_out_n = chain_reset_n;

  // request register
  // One register serves both ways: a request for this tile raises request_local,
  // any other goes north with the hop count already decremented.
  always_ff @(posedge clk) begin
    if (!chain_reset_n) begin
      request_local <= 1'b0;
      req_out_valid <= 1'b0;
      req_out_write <= 1'b0;
      req_out_hop <= 4'd0;
      req_out_addr <= 8'd0;
      req_out_wdata <= 32'd0;
    end else begin
      request_local <= req_in_valid & (req_in_hop == 4'd0);
      req_out_valid <= req_in_valid & (req_in_hop != 4'd0);
      req_out_write <= req_in_write;
      req_out_hop <= req_in_hop - 4'd1;
      req_out_addr <= req_in_addr;
      req_out_wdata <= req_in_wdata;
    end
  end

  // frame pulse
  always_ff @(posedge clk) begin
    if (!chain_reset_n)
      frame_out <= 1'b0;
    else
      frame_out <= frame_in;
  end

  // response register
  always_ff @(posedge clk) begin
    if (!chain_reset_n) begin
      rsp_out_valid <= 1'b0;
      rsp_out_rdata <= 32'd0;
    end else if (request_local) begin
      rsp_out_valid <= 1'b1;
      rsp_out_rdata <= response_rdata;
    end else begin
      rsp_out_valid <= rsp_in_valid;
      rsp_out_rdata <= rsp_in_rdata;
    end
  end

  // report register
  // The own report is sent in the cycle after the frame pulse and takes the slot.
  always_ff @(posedge clk) begin
    if (!chain_reset_n) begin
      rpt_out_valid <= 1'b0;
      rpt_out_lane <= 4'd0;
      rpt_out_count <= 10'd0;
    end else if (frame_out) begin
      rpt_out_valid <= 1'b1;
      rpt_out_lane <= 4'd0;
      rpt_out_count <= frame_margin_count;
    end else begin
      rpt_out_valid <= rpt_in_valid;
      rpt_out_lane <= rpt_in_lane + 4'd1;
      rpt_out_count <= rpt_in_count;
    end
  end

  // margin count of the frame
  // Events of the cycle that sends the report start the next frame.
  assign cycle_events = update_valid ? margin_events : '0;
  assign count_sum = 11'(frame_margin_count) + 11'(cycle_events);

  always_ff @(posedge clk) begin
    if (!datapath_reset_n)
      frame_margin_count <= 10'd0;
    else if (frame_out)
      frame_margin_count <= 10'(cycle_events);
    else if (count_sum > 11'(COUNT_LIMIT))
      frame_margin_count <= COUNT_LIMIT;
    else
      frame_margin_count <= count_sum[9:0];
  end

endmodule
