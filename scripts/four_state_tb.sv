module four_state_lane_check #(
  parameter int LANE = -1
) (
  input logic        clk,
  input logic        rst_in_n,
  input logic        fec_valid,
  input logic [99:0] fec_data,
  input logic        req_out_valid,
  input logic        req_out_write,
  input logic [3:0]  req_out_hop,
  input logic [7:0]  req_out_addr,
  input logic [31:0] req_out_wdata,
  input logic        frame_out,
  input logic        rsp_out_valid,
  input logic [31:0] rsp_out_rdata,
  input logic        rpt_out_valid,
  input logic [3:0]  rpt_out_lane,
  input logic [9:0]  rpt_out_count,
  input logic        rst_out_n,
  input logic        scan_en_out,
  input logic [15:0] scan_out
);
  int edges = 0;
  int reset_edge = -1;
  int checked = 0;
  int unknowns = 0;

  task automatic expect_known(string signal, logic [127:0] value, int cycle);
    if (^value === 1'bx) begin
      if (unknowns == 0 && LANE < 0) begin
        $display("dfe_lane: %s is unknown in cycle r + %0d", signal, cycle);
      end else if (unknowns == 0) begin
        $display("g_lane[%0d]: %s is unknown in cycle r + %0d", LANE, signal, cycle);
      end
      unknowns++;
    end
  endtask

  // With r the first cycle in which rst_in_n is low, every control and chain output must be
  // known from cycle r + 3, and fec_data from cycle r + 10, since the benches keep ffe_data
  // known throughout. A value is read at the edge that ends its cycle.
  always @(posedge clk) begin
    int cycle;
    edges++;
    if (reset_edge < 0 && rst_in_n === 1'b0) begin
      reset_edge = edges;
    end
    cycle = edges - reset_edge;
    if (reset_edge >= 0 && cycle >= 3) begin
      checked++;
      expect_known("fec_valid", 128'(fec_valid), cycle);
      expect_known("req_out_valid", 128'(req_out_valid), cycle);
      expect_known("req_out fields", 128'({req_out_write, req_out_hop, req_out_addr, req_out_wdata}), cycle);
      expect_known("frame_out", 128'(frame_out), cycle);
      expect_known("rsp_out_valid", 128'(rsp_out_valid), cycle);
      expect_known("rsp_out_rdata", 128'(rsp_out_rdata), cycle);
      expect_known("rpt_out_valid", 128'(rpt_out_valid), cycle);
      expect_known("rpt_out fields", 128'({rpt_out_lane, rpt_out_count}), cycle);
      expect_known("rst_out_n", 128'(rst_out_n), cycle);
      expect_known("scan_en_out", 128'(scan_en_out), cycle);
      expect_known("scan_out", 128'(scan_out), cycle);
    end
    if (reset_edge >= 0 && cycle >= 10) begin
      expect_known("fec_data", 128'(fec_data), cycle);
    end
  end
endmodule

// the array's RTL with all its tiles, from an unknown start
module four_state_array_bench #(
  parameter string DESIGN = "dfe_array",
  parameter int LANES = 16,
  parameter string TITLE = "array RTL"
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CYCLES = 240;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [LANES-1:0] ffe_valid = '0;
  logic [400*LANES-1:0] ffe_data;
  logic [LANES-1:0] fec_valid;
  logic [100*LANES-1:0] fec_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #470 clk = ~clk;
  always #2000 reg_clk = ~reg_clk;

  // The 16-lane array is placed where the 8-lane part holds its array, at dut.u_array, so that
  // one set of references serves both.
  if (DESIGN == "dfe_array8") begin : g_top
    dfe_array8 dut (.*);
  end else begin : g_top
    if (1) begin : dut
      dfe_array #(
        .LANES(LANES)
      ) u_array (.*);
    end
  end

  int lane_unknowns [LANES];
  int lane_checked [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    four_state_lane_check #(
      .LANE(lane)
    ) check (
      .clk(clk),
      .rst_in_n(g_top.dut.u_array.g_lane[lane].u_lane.rst_in_n),
      .fec_valid(fec_valid[lane]),
      .fec_data(fec_data[100*lane +: 100]),
      .req_out_valid(g_top.dut.u_array.g_lane[lane].u_lane.req_out_valid),
      .req_out_write(g_top.dut.u_array.g_lane[lane].u_lane.req_out_write),
      .req_out_hop(g_top.dut.u_array.g_lane[lane].u_lane.req_out_hop),
      .req_out_addr(g_top.dut.u_array.g_lane[lane].u_lane.req_out_addr),
      .req_out_wdata(g_top.dut.u_array.g_lane[lane].u_lane.req_out_wdata),
      .frame_out(g_top.dut.u_array.g_lane[lane].u_lane.frame_out),
      .rsp_out_valid(g_top.dut.u_array.g_lane[lane].u_lane.rsp_out_valid),
      .rsp_out_rdata(g_top.dut.u_array.g_lane[lane].u_lane.rsp_out_rdata),
      .rpt_out_valid(g_top.dut.u_array.g_lane[lane].u_lane.rpt_out_valid),
      .rpt_out_lane(g_top.dut.u_array.g_lane[lane].u_lane.rpt_out_lane),
      .rpt_out_count(g_top.dut.u_array.g_lane[lane].u_lane.rpt_out_count),
      .rst_out_n(g_top.dut.u_array.g_lane[lane].u_lane.rst_out_n),
      .scan_en_out(g_top.dut.u_array.g_lane[lane].u_lane.scan_en_out),
      .scan_out(g_top.dut.u_array.g_lane[lane].u_lane.scan_out)
    );
    assign lane_unknowns[lane] = check.unknowns;
    assign lane_checked[lane] = check.checked;
  end

  // known samples from the start, so that only the reset can leave an output unknown
  always @(negedge clk) begin
    for (int word = 0; word < 100 * LANES; word++) begin
      ffe_data[32*word +: 32] <= $urandom;
    end
  end

  // minimum lengths: core_rst_n for 8 clk edges, reg_rst_n for 4 reg_clk edges
  initial begin
    repeat (8) @(posedge clk);
    #200 core_rst_n = 1'b1;
  end

  initial begin
    repeat (4) @(posedge reg_clk);
    #500 reg_rst_n = 1'b1;
  end

  // reg_ack and reg_rdata are known from the fourth reg_clk cycle of the reset on
  int reg_edges = 0;
  int port_unknowns = 0;
  always @(posedge reg_clk) begin
    reg_edges++;
    if (reg_edges >= 4 && ^{reg_ack, reg_rdata} === 1'bx) begin
      if (port_unknowns == 0) begin
        $display("register port: reg_ack or reg_rdata unknown at reg_clk edge %0d", reg_edges);
      end
      port_unknowns++;
    end
  end

  int top_unknowns = 0;
  always @(posedge clk) begin
    if (core_rst_n && ^{g_top.dut.u_array.chain_ready, g_top.dut.u_array.req_valid[0],
                        g_top.dut.u_array.rsp_valid[0], g_top.dut.u_array.rpt_valid[0],
                        g_top.dut.u_array.frame[0], g_top.dut.u_array.lane_reset_n[0]} === 1'bx) begin
      if (top_unknowns == 0) begin
        $display("chain master: a chain control signal at tile 0 is unknown after core_rst_n rose");
      end
      top_unknowns++;
    end
  end

  task automatic host_read(input logic [15:0] address, output logic [31:0] data, output bit answered);
    answered = 1'b0;
    @(negedge reg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        answered = 1'b1;
        break;
      end
    end
    data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    @(posedge reg_clk);
    @(posedge reg_clk);
  endtask

  initial begin
    logic [31:0] id;
    logic [31:0] limit;
    bit id_answered;
    bit limit_answered;
    int unknowns;
    int lanes_checked;

    @(posedge reg_rst_n);
    host_read(16'h0000, id, id_answered);
    host_read(16'h8000 + 16'h0100 * (LANES - 1) + 16'h0001, limit, limit_answered);
    while (g_check[0].check.edges < CYCLES) @(posedge clk);

    unknowns = port_unknowns + top_unknowns;
    lanes_checked = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      unknowns += lane_unknowns[lane];
      lanes_checked += lane_checked[lane] > 0;
    end
    $display("ID read %h, lane %0d ERR_LIMIT read %h", id, LANES - 1, limit);
    if (unknowns == 0 && lanes_checked == LANES && id_answered && limit_answered && ^{id, limit} !== 1'bx) begin
      $display("PASS four_state: %s, 0 unknown samples of outputs and chain controls after reset (limit 0), %0d clk cycles",
               TITLE, CYCLES);
    end else begin
      $display("FAIL four_state: %s, %0d unknown samples (limit 0), %0d of %0d tiles reset, answers %0d of 2",
               TITLE, unknowns, lanes_checked, LANES, id_answered + limit_answered);
      $error("four-state run failed");
    end
    $finish;
  end
endmodule

module four_state_array_tb;
  four_state_array_bench #(
    .DESIGN("dfe_array"),
    .LANES(16)
  ) bench ();
endmodule

module four_state_array8_tb;
  four_state_array_bench #(
    .DESIGN("dfe_array8"),
    .LANES(8),
    .TITLE("array RTL of dfe_array8")
  ) bench ();
endmodule

// the tile's synthesized netlist, from an unknown start
module four_state_lane_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CYCLES = 120;

  logic clk = 1'b0;
  logic rst_in_n = 1'b0;
  logic [399:0] ffe_data;
  logic frame_in = 1'b0;
  logic req_in_valid = 1'b0;
  logic [7:0] req_in_addr = '0;
  logic fec_valid;
  logic [99:0] fec_data;
  logic req_out_valid;
  logic req_out_write;
  logic [3:0] req_out_hop;
  logic [7:0] req_out_addr;
  logic [31:0] req_out_wdata;
  logic frame_out;
  logic rsp_out_valid;
  logic [31:0] rsp_out_rdata;
  logic rpt_out_valid;
  logic [3:0] rpt_out_lane;
  logic [9:0] rpt_out_count;
  logic rst_out_n;
  logic scan_en_out;
  logic [15:0] scan_out;

  always #470 clk = ~clk;

  dfe_lane dut (
    .clk(clk),
    .ffe_valid(1'b1),
    .ffe_data(ffe_data),
    .fec_valid(fec_valid),
    .fec_data(fec_data),
    .req_in_valid(req_in_valid),
    .req_in_write(1'b0),
    .req_in_hop(4'd0),
    .req_in_addr(req_in_addr),
    .req_in_wdata('0),
    .req_out_valid(req_out_valid),
    .req_out_write(req_out_write),
    .req_out_hop(req_out_hop),
    .req_out_addr(req_out_addr),
    .req_out_wdata(req_out_wdata),
    .frame_in(frame_in),
    .frame_out(frame_out),
    .rsp_out_valid(rsp_out_valid),
    .rsp_out_rdata(rsp_out_rdata),
    .rsp_in_valid(1'b0),
    .rsp_in_rdata('0),
    .rpt_out_valid(rpt_out_valid),
    .rpt_out_lane(rpt_out_lane),
    .rpt_out_count(rpt_out_count),
    .rpt_in_valid(1'b0),
    .rpt_in_lane('0),
    .rpt_in_count('0),
    .rst_in_n(rst_in_n),
    .rst_out_n(rst_out_n),
    .scan_en_in(1'b0),
    .scan_en_out(scan_en_out),
    .scan_in('0),
    .scan_out(scan_out)
  );

  four_state_lane_check check (.*);

  int edges = 0;
  always @(negedge clk) begin
    edges++;
    for (int word = 0; word < 100; word++) begin
      ffe_data[32*word +: 32] <= $urandom;
    end
    frame_in <= edges % 32 == 20;
    rst_in_n <= edges >= 4;
    req_in_valid <= edges == 12;
    req_in_addr <= edges == 12 ? 8'h01 : 8'h00;
  end

  initial begin
    bit answered;
    logic [31:0] limit;
    answered = 1'b0;
    while (check.edges < CYCLES) begin
      @(posedge clk);
      if (rsp_out_valid === 1'b1 && !answered) begin
        answered = 1'b1;
        limit = rsp_out_rdata;
      end
    end
    $display("ERR_LIMIT read %h", limit);
    if (check.unknowns == 0 && check.checked > 0 && answered && ^limit !== 1'bx) begin
      $display("PASS four_state: tile netlist, 0 unknown samples of outputs after reset (limit 0), %0d cycles",
               check.checked);
    end else begin
      $display("FAIL four_state: tile netlist, %0d unknown samples (limit 0), response %0s", check.unknowns,
               answered ? "seen" : "missing");
      $error("four-state run failed");
    end
    $finish;
  end
endmodule
