module dfe_array8 (
  input  logic           clk,
  input  logic           reg_clk,
  input  logic           core_rst_n,
  input  logic           reg_rst_n,
  input  logic [7:0]     ffe_valid,
  input  logic [3199:0]  ffe_data,
  output logic [7:0]     fec_valid,
  output logic [799:0]   fec_data,
  input  logic           reg_req,
  input  logic           reg_write,
  input  logic [15:0]    reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic           reg_ack,
  output logic [31:0]    reg_rdata,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  dfe_array #(
    .LANES(8)
  ) u_array (
    .clk(clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .ffe_valid(ffe_valid),
    .ffe_data(ffe_data),
    .fec_valid(fec_valid),
    .fec_data(fec_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
