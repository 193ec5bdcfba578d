module top_crossing (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        xreq,
  input  logic        hold_write,
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        xdone,
  output logic        core_idle,
  output logic [31:0] core_rdata,
  input  logic        chain_ready,
  output logic        pending,
  output logic        host_write,
  output logic [15:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_complete,
  input  logic [31:0] host_rdata
);

  logic xreq_sync;
  logic idle;
  logic start;

  sync_cell u_xreq_sync (
    .clk(clk),
    .data_in(xreq),
    .data_out(xreq_sync)
  );

  // idle while pending and xdone are both low
  assign idle = !pending && !xdone;
  assign start = idle && xreq_sync && chain_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      xdone <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      pending <= start || (pending && !host_complete);
      xdone <= xreq_sync && (host_complete || xdone);
      core_idle <= idle && chain_ready && !xreq_sync;
    end
  end

  // request copy
  always_ff @(posedge clk) begin
    if (start) begin
      host_write <= hold_write;
      host_addr <= hold_addr;
      host_wdata <= hold_wdata;
    end
  end

  // read data has no reset and no clock gate, so that a completion already seen on the
  // reg_clk side still returns the data that was read when a core reset follows.
  always_ff @(posedge clk) begin
    if (host_complete && xreq_sync)
      core_rdata <= host_rdata;
  end

endmodule
