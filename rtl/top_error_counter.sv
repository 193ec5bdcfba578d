module top_error_counter #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        rpt_valid,
  input  logic [3:0]  rpt_lane,
  input  logic [9:0]  rpt_count,
  input  logic        clear,
  output logic [31:0] count
);

  logic report;
  logic [32:0] sum;
  logic [31:0] total;
  logic [31:0] fresh;
  logic count_enable;
  logic count_clk;

  assign report = rpt_valid && rpt_lane == 4'(LANE);

  // saturating sum
  assign sum = {1'b0, count} + {23'b0, rpt_count};
  assign total = sum[32] ? '1 : sum[31:0];

  // a clear in the cycle of a report keeps the report's count
  assign fresh = report ? {22'b0, rpt_count} : '0;

  assign count_enable = !reset_n || report || clear;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(count_enable),
    .test_enable(test_enable),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!reset_n)
      count <= '0;
    else if (clear)
      count <= fresh;
    else
      count <= total;
  end

endmodule
