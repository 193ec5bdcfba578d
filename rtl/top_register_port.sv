module top_register_port (
  input  logic        reg_clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        xreq,
  output logic        hold_write,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        xdone,
  input  logic        core_idle,
  input  logic [31:0] core_rdata
);

  logic xdone_sync;
  logic core_idle_sync;
  logic accept;
  logic complete;
  logic rdata_enable;
  logic rdata_clk;

  sync_cell u_xdone_sync (
    .clk(reg_clk),
    .data_in(xdone),
    .data_out(xdone_sync)
  );

  sync_cell u_idle_sync (
    .clk(reg_clk),
    .data_in(core_idle),
    .data_out(core_idle_sync)
  );

  // idle while xreq and reg_ack are both low, busy with xreq, done with reg_ack
  assign accept = reg_req && core_idle_sync && !xreq && !reg_ack;
  assign complete = xreq && xdone_sync;

  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      xreq <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      xreq <= accept || (xreq && !xdone_sync);
      reg_ack <= complete || (reg_ack && reg_req);
    end
  end

  // the hold registers are left out of the reset and of clock gating. loading them during a
  // reset could change them while the core side still sees xreq high and is copying them.
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // read data
  assign rdata_enable = !reset_n || complete;

  clock_gate u_rdata_gate (
    .clk(reg_clk),
    .enable(rdata_enable),
    .test_enable(test_enable),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!reset_n)
      reg_rdata <= '0;
    else
      reg_rdata <= core_rdata;
  end

endmodule
