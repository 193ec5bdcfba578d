module top_chain_master
  import dfe_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_enable,
  output logic                   chain_ready,
  output logic                   lane_reset_n,
  output logic                   frame,

  input  logic                   host_request,
  input  logic                   host_write,
  input  logic [15:0]            host_addr,
  input  logic [31:0]            host_wdata,
  output logic                   host_complete,
  output logic [31:0]            host_rdata,

  input  logic [LANES-1:0][1:0]  sequencer_state,
  input  logic [LANES-1:0]       sequencer_request,
  output logic [LANES-1:0]       sequencer_grant,
  output logic [LANES-1:0]       sequencer_write,
  output logic [15:0]            acquire_length,

  input  logic [LANES-1:0][31:0] error_count,
  output logic [LANES-1:0]       error_clear,

  output logic                   req_valid,
  output logic                   req_write,
  output logic [3:0]             req_hop,
  output logic [7:0]             req_addr,
  output logic [31:0]            req_wdata,
  input  logic                   rsp_valid,
  input  logic [31:0]            rsp_rdata
);

  localparam int REQUESTERS = LANES + 1;
  localparam logic [4:0] READY_COUNT = 5'(LANES + 4);
  localparam logic [31:0] ID = {16'b0, 8'(ERR_SLICERS), 8'(LANES)};

  logic [4:0] ready_count;
  logic [4:0] frame_count;

  logic top_space;
  logic lane_space;
  logic id_hit;
  logic config_hit;
  logic [LANES-1:0] lane_select;
  logic [LANES-1:0] control_hit;
  logic [LANES-1:0] count_hit;
  logic [LANES-1:0] sequencer_on;
  logic lane_present;
  logic adapt_dropped;
  logic host_on_chain;

  logic host_in_flight;
  logic sequencer_in_flight;
  logic [REQUESTERS-1:0] requests;
  logic [REQUESTERS-1:1] priority_mask;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] candidates;
  logic [REQUESTERS-1:0] grant;
  logic host_grant;
  logic chain_grant;

  logic [2:0] coarse_step;
  logic [2:0] fine_step;
  logic config_enable;
  logic config_clk;

  logic [1:0] adapt_state;
  logic [3:0] sequencer_hop;
  logic [2:0] adapt_step;
  logic [31:0] adapt_ctrl;
  logic lane_access;
  logic request_enable;
  logic request_clk;
  logic [31:0] config_value;
  logic [31:0] read_value;

  // reset to tile 0, readiness and frame pulse
  assign chain_ready = ready_count == READY_COUNT;

  always_ff @(posedge clk) begin
    lane_reset_n <= reset_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_count <= '0;
      frame_count <= '0;
      frame <= 1'b0;
    end else begin
      if (!chain_ready)
        ready_count <= ready_count + 1'b1;
      frame_count <= frame_count + 1'b1;
      frame <= &frame_count;
    end
  end

  // address decode
  assign top_space = host_addr[15:13] == 3'b000;
  assign lane_space = host_addr[15:13] == 3'b100;
  assign id_hit = top_space && host_addr[12:0] == 13'h0000;
  assign config_hit = top_space && host_addr[12:0] == 13'h0001;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_decode
    assign lane_select[lane] = lane_space && host_addr[12:8] == 5'(lane);
    assign control_hit[lane] = top_space && host_addr[12:0] == 13'(16 + lane);
    assign count_hit[lane] = top_space && host_addr[12:0] == 13'(32 + lane);
    assign sequencer_on[lane] = |sequencer_state[lane];
  end

  assign lane_present = |lane_select;
  assign adapt_dropped = host_write && host_addr[7:0] == 8'h00 && |(lane_select & sequencer_on);
  assign host_on_chain = (lane_present && !adapt_dropped) || (host_write && |control_hit);

  // round robin, host first after reset
  // grants are not held back until the chain is ready, because nothing can request earlier.
  // the host side starts only when ready, and a sequencer only after a host write.
  assign requests = {sequencer_request, host_request};
  assign masked = requests & {priority_mask, 1'b0};
  assign candidates = |masked ? masked : requests;
  assign grant = (host_in_flight || sequencer_in_flight) ? '0 : candidates & (~candidates + 1'b1);
  assign host_grant = grant[0];
  assign sequencer_grant = grant[REQUESTERS-1:1];
  assign chain_grant = (host_grant && host_on_chain) || |sequencer_grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_mask <= '0;
      host_in_flight <= 1'b0;
      sequencer_in_flight <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      // requesters after the one granted, none after the last
      if (|grant)
        priority_mask <= ~(grant[REQUESTERS-2:0] - 1'b1);
      host_in_flight <= (host_in_flight && !rsp_valid) || (host_grant && host_on_chain);
      sequencer_in_flight <= (sequencer_in_flight && !rsp_valid) || |sequencer_grant;
      req_valid <= chain_grant;
    end
  end

  // writes to top registers
  assign sequencer_write = {LANES{host_grant && host_write}} & control_hit;
  assign error_clear = {LANES{host_grant && host_write}} & count_hit;
  assign config_enable = !reset_n || (host_grant && host_write && config_hit);

  clock_gate u_config_gate (
    .clk(clk),
    .enable(config_enable),
    .test_enable(test_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      coarse_step <= 3'd6;
      fine_step <= 3'd2;
      acquire_length <= 16'h0800;
    end else begin
      coarse_step <= host_wdata[2:0];
      fine_step <= host_wdata[6:4];
      acquire_length <= host_wdata[31:16];
    end
  end

  // ADAPT_CTRL of the state being sent
  always_comb begin
    adapt_state = host_grant ? host_wdata[1:0] : 2'd0;
    sequencer_hop = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      adapt_state = adapt_state | ({2{sequencer_grant[lane]}} & sequencer_state[lane]);
      sequencer_hop = sequencer_hop | ({4{sequencer_grant[lane]}} & 4'(lane));
    end
  end

  always_comb begin
    case (adapt_state)
      2'd0: adapt_step = 3'd0;
      2'd1: adapt_step = coarse_step;
      default: adapt_step = fine_step;
    endcase
  end

  assign adapt_ctrl = {25'b0, adapt_step, 3'b0, adapt_state[0] ^ adapt_state[1]};

  // request register
  assign lane_access = host_grant && lane_space;
  assign request_enable = !reset_n || chain_grant;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(request_enable),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (lane_access) begin
      req_write <= host_write;
      req_hop <= host_addr[11:8];
      req_addr <= host_addr[7:0];
      req_wdata <= host_wdata;
    end else begin
      req_write <= 1'b1;
      req_hop <= host_grant ? host_addr[3:0] : sequencer_hop;
      req_addr <= 8'h00;
      req_wdata <= adapt_ctrl;
    end
  end

  // completion and read data
  assign config_value = {acquire_length, 9'b0, fine_step, 1'b0, coarse_step};

  always_comb begin
    read_value = ({32{id_hit}} & ID) | ({32{config_hit}} & config_value);
    for (int lane = 0; lane < LANES; lane++) begin
      read_value = read_value | ({32{control_hit[lane]}} & {30'b0, sequencer_state[lane]});
      read_value = read_value | ({32{count_hit[lane]}} & error_count[lane]);
    end
  end

  assign host_complete = (host_grant && !host_on_chain) || (host_in_flight && rsp_valid);
  assign host_rdata = host_in_flight ? rsp_rdata : read_value & {32{!host_write}};

endmodule
