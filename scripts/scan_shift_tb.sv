module scan_shift_check #(
  parameter string DESIGN = "dfe_lane",
  parameter int PATTERN = 64
) (
  input  logic        clk,
  output logic [15:0] scan_in,
  input  logic [15:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;
  import scan_chains::*;

  // A different 64-bit word for each chain, so that crossed chains are seen too.
  function automatic logic pattern_bit(int chain, int index);
    logic [63:0] word;
    word = 64'h9E37_79B9_7F4A_7C15 ^ {16{4'(chain)}};
    word = {word, word} >> (4 * chain);
    return word[index];
  endfunction

  initial begin
    int longest;
    int errors [CHAINS];
    int failed;
    int shortest;
    scan_in = '0;
    longest = 0;
    shortest = LENGTH[0];
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      shortest = LENGTH[chain] < shortest ? LENGTH[chain] : shortest;
    end

    // Bit n is driven after edge n and taken at edge n + 1, so the last flop of a chain of
    // length L shows it after edge n + L, inverted once for each inverting stage.
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(posedge clk);
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN ? pattern_bit(chain, cycle) : 1'b0;
      end
      #6;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - LENGTH[chain];
        if (index < 0 || index >= PATTERN) continue;
        expected = pattern_bit(chain, index) ^ INVERTS[chain];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0) begin
            $display("%s chain %0d: bit %0d of the pattern reads %b after %0d cycles, expected %b",
                     DESIGN, chain, index, scan_out[chain], LENGTH[chain], expected);
          end
          errors[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      failed += errors[chain] != 0;
    end
    if (failed == 0) begin
      $display("PASS scan_shift: %s, %0d chains of %0d to %0d flops each carried a %0d-bit pattern intact",
               DESIGN, CHAINS, shortest, longest, PATTERN);
    end else begin
      $display("FAIL scan_shift: %s, %0d of %0d chains lost the pattern (limit 0)", DESIGN, failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end
endmodule

module scan_shift_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  always #5 clk = ~clk;

  dfe_lane dut (
    .clk(clk),
    .ffe_valid(1'b0),
    .ffe_data('0),
    .fec_valid(),
    .fec_data(),
    .req_in_valid(1'b0),
    .req_in_write(1'b0),
    .req_in_hop('0),
    .req_in_addr('0),
    .req_in_wdata('0),
    .req_out_valid(),
    .req_out_write(),
    .req_out_hop(),
    .req_out_addr(),
    .req_out_wdata(),
    .frame_in(1'b0),
    .frame_out(),
    .rsp_out_valid(),
    .rsp_out_rdata(),
    .rsp_in_valid(1'b0),
    .rsp_in_rdata('0),
    .rpt_out_valid(),
    .rpt_out_lane(),
    .rpt_out_count(),
    .rpt_in_valid(1'b0),
    .rpt_in_lane('0),
    .rpt_in_count('0),
    .rst_in_n(1'b1),
    .rst_out_n(),
    .scan_en_in(1'b1),
    .scan_en_out(),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(
    .DESIGN("dfe_lane")
  ) check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule

// The tester drives both clock ports with one shift clock, and ties every functional input.
module scan_shift_array_bench #(
  parameter string DESIGN = "dfe_array",
  parameter int LANES = 16
);
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [LANES-1:0] ffe_valid = '0;
  logic [400*LANES-1:0] ffe_data = '0;
  logic [LANES-1:0] fec_valid;
  logic [100*LANES-1:0] fec_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b1;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  always #5 clk = ~clk;

  if (DESIGN == "dfe_array8") begin : g_top
    dfe_array8 dut (.reg_clk(clk), .*);
  end else begin : g_top
    dfe_array dut (.reg_clk(clk), .*);
  end

  scan_shift_check #(
    .DESIGN(DESIGN)
  ) check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule

module scan_shift_array_tb;
  scan_shift_array_bench #(
    .DESIGN("dfe_array"),
    .LANES(16)
  ) bench ();
endmodule

module scan_shift_array8_tb;
  scan_shift_array_bench #(
    .DESIGN("dfe_array8"),
    .LANES(8)
  ) bench ();
endmodule
