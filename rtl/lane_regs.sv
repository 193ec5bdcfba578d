module lane_regs
  import dfe_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic datapath_reset_n,
  input  logic request_local,
  input  logic request_write,
  input  logic [7:0] request_addr,
  input  logic [15:0] request_wdata,
  input  logic [ENTRIES-1:0][15:0] accumulators,
  input  logic [1:0] state,
  input  logic [9:0] frame_margin_count,
  output logic adapt_enable,
  output logic [2:0] adapt_step,
  output logic [7:0] error_limit,
  output logic [ENTRIES-1:0] accumulator_write,
  output logic [15:0] accumulator_wdata,
  output logic [31:0] response_rdata
);

  localparam logic [7:0] ADAPT_CTRL_ADDR = 8'h00;
  localparam logic [7:0] ERR_LIMIT_ADDR = 8'h01;
  localparam logic [7:0] STATUS_ADDR = 8'h02;
  localparam logic [3:0] ACC_PAGE = 4'h1;
  localparam logic [7:0] ERR_LIMIT_RESET = 8'd40;

  logic local_write;
  logic adapt_write;
  logic limit_write;
  logic adapt_clk;
  logic limit_clk;
  logic [31:0] read_value;

  // write decode
  assign local_write = request_local & request_write;
  assign adapt_write = local_write & (request_addr == ADAPT_CTRL_ADDR);
  assign limit_write = local_write & (request_addr == ERR_LIMIT_ADDR);

  for (genvar j = 0; j < ENTRIES; j++) begin : gen_accumulator_write
    assign accumulator_write[j] = local_write & (request_addr == {ACC_PAGE, 4'(j)});
  end

  assign accumulator_wdata = request_wdata[15:0];

  // ADAPT_CTRL
  clock_gate u_adapt_gate (
    .clk(clk),
    .enable(adapt_write | ~datapath_reset_n),
    .test_enable(scan_en),
    .gated_clk(adapt_clk)
  );

  always_ff @(posedge adapt_clk) begin
    if (!datapath_reset_n) begin
      adapt_enable <= 1'b0;
      adapt_step <= 3'd0;
    end else begin
      adapt_enable <= request_wdata[0];
      adapt_step <= request_wdata[6:4];
    end
  end

  // ERR_LIMIT
  clock_gate u_limit_gate (
    .clk(clk),
    .enable(limit_write | ~datapath_reset_n),
    .test_enable(scan_en),
    .gated_clk(limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (!datapath_reset_n)
      error_limit <= ERR_LIMIT_RESET;
    else
      error_limit <= request_wdata[7:0];
  end

  // read
  always_comb begin
    read_value = '0;
    if (request_addr == ADAPT_CTRL_ADDR) begin
      read_value[0] = adapt_enable;
      read_value[6:4] = adapt_step;
    end else if (request_addr == ERR_LIMIT_ADDR) begin
      read_value[7:0] = error_limit;
    end else if (request_addr == STATUS_ADDR) begin
      read_value[1:0] = state;
      read_value[25:16] = frame_margin_count;
    end else if (request_addr[7:4] == ACC_PAGE) begin
      read_value[15:0] = accumulators[request_addr[3:0]];
    end
  end

  assign response_rdata = request_write ? 32'd0 : read_value;

endmodule
