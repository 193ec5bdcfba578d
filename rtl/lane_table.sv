module lane_table
  import dfe_pkg::*;
#(
  localparam int SUM_BITS = $clog2(ERR_SLICERS + 1) + 1,
  localparam int ACC_BITS = 16
) (
  input  logic clk,
  input  logic scan_en,
  input  logic datapath_reset_n,
  input  logic update_valid,
  input  logic [ENTRIES-1:0][SUM_BITS-1:0] entry_sums,
  input  logic adapt_enable,
  input  logic [2:0] adapt_step,
  input  logic [ENTRIES-1:0] write_enable,
  input  logic [ACC_BITS-1:0] write_data,
  output logic [ENTRIES-1:0][ACC_BITS-1:0] accumulators,
  output logic [ENTRIES-1:0][SAMPLE_BITS-1:0] references,
  output logic table_written
);

  localparam int STEP_BITS = SUM_BITS + 7;

  logic update;

  // nominal level of current level c in the upper byte
  function automatic logic [ACC_BITS-1:0] nominal(input int entry);
    case (entry % LEVELS)
      0: nominal = 16'hA000;
      1: nominal = 16'hE000;
      2: nominal = 16'h2000;
      default: nominal = 16'h6000;
    endcase
  endfunction

  assign update = update_valid & adapt_enable;

  assign table_written = update | (|write_enable);

  // accumulators
  // Each entry has its own gate, so a write holds the other entries without a
  // hold path. A write wins over an update of the same entry in the same cycle.
  for (genvar j = 0; j < ENTRIES; j++) begin : gen_entry
    logic signed [STEP_BITS-1:0] step_sum;
    logic signed [ACC_BITS:0] wide_sum;
    logic [ACC_BITS-1:0] saturated_sum;
    logic [ACC_BITS-1:0] accumulator;
    logic accumulator_clk;

    assign step_sum = STEP_BITS'(signed'(entry_sums[j])) <<< adapt_step;
    assign wide_sum = (ACC_BITS+1)'(signed'(accumulator)) + (ACC_BITS+1)'(step_sum);

    always_comb begin
      if (wide_sum[ACC_BITS] != wide_sum[ACC_BITS-1])
        saturated_sum = {wide_sum[ACC_BITS], {(ACC_BITS-1){~wide_sum[ACC_BITS]}}};
      else
        saturated_sum = wide_sum[ACC_BITS-1:0];
    end

    clock_gate u_accumulator_gate (
      .clk(clk),
      .enable(update | write_enable[j] | ~datapath_reset_n),
      .test_enable(scan_en),
      .gated_clk(accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      if (!datapath_reset_n)
        accumulator <= nominal(j);
      else if (write_enable[j])
        accumulator <= write_data;
      else
        accumulator <= saturated_sum;
    end

    assign accumulators[j] = accumulator;
    assign references[j] = accumulator[ACC_BITS-1 -: SAMPLE_BITS];
  end

endmodule
