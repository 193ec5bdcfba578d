`ifndef REGISTER_MAP_TOP
`define REGISTER_MAP_TOP dfe_array8
`endif
`ifndef REGISTER_MAP_LANES
`define REGISTER_MAP_LANES 8
`endif
`define REGISTER_MAP_NAME(top) `"top`"

module register_map_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANES = `REGISTER_MAP_LANES;
  localparam string DESIGN = `REGISTER_MAP_NAME(`REGISTER_MAP_TOP);
  localparam int MAP_LANES = 32;
  localparam int MOST_LANES = 16;
  localparam int ERR_SLICERS = 22;

  localparam int CLK_PERIOD = 941;
  localparam int REG_PERIOD = 4000;
  localparam int CORE_RESET_CYCLES = 12;
  localparam int REG_RESET_CYCLES = 6;

  // The slowest access that the port completes is one to the farthest tile, L = LANES - 1: up to
  // 3 clk cycles for the xreq synchronizer, 1 to copy the hold registers, and 4 + 2L from the
  // grant to the completion. Around that come the cycle of acceptance, the two xdone
  // stages and reg_ack's register, in reg_clk cycles (10 at 8 lanes, 13 at 16).
  localparam int CORE_CYCLES = 8 + 2 * (LANES - 1);
  localparam int ACK_LIMIT = 1 + (CORE_CYCLES * CLK_PERIOD + REG_PERIOD - 1) / REG_PERIOD + 3;

  // the core side's wait of LANES + 6 cycles at the most lanes, then the idle flag's synchronizer
  localparam int READY_CYCLES = ((MOST_LANES + 6) * CLK_PERIOD + REG_PERIOD - 1) / REG_PERIOD + 3;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] SEQ_CFG = 16'h0001;
  localparam logic [15:0] SEQ_CTRL = 16'h0010;
  localparam logic [15:0] ERR_COUNT = 16'h0020;
  localparam logic [7:0] ADAPT_CTRL = 8'h00;
  localparam logic [7:0] ERR_LIMIT = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] ACC = 8'h10;

  localparam logic [31:0] ID_VALUE = {16'h0000, 8'(ERR_SLICERS), 8'(LANES)};
  localparam logic [31:0] SEQ_CFG_RESET = 32'h0800_0026;
  localparam logic [31:0] ERR_LIMIT_RESET = 32'd40;
  localparam logic [31:0] ACC_15_RESET = 32'h0000_6000;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  // reg_clk starts out of phase with clk, as the two clocks are asynchronous
  initial begin
    #1300;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // No valid block reaches a lane, so no margin event is counted and every ERR_COUNT stays 0.
  `REGISTER_MAP_TOP dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .ffe_valid('0),
    .ffe_data('0),
    .fec_valid(),
    .fec_data(),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // results
  int accesses = 0;
  int failures = 0;
  int swept = 0;
  int slowest_absent = 0;
  int slowest_present = 0;
  bit stopped = 1'b0;
  string first_failure = "";

  task automatic fail(string message);
    if (failures == 0)
      first_failure = message;
    if (failures < 10)
      $display("register_map: %s", message);
    failures++;
  endtask

  task automatic give_up(string message);
    fail(message);
    if (failures > 10)
      $display("register_map: %s", message);
    stopped = 1'b1;
  endtask

  function automatic logic [15:0] lane_address(int lane, logic [7:0] register);
    return 16'h8000 + 16'(lane * 256) + 16'(register);
  endfunction

  function automatic string register_name(logic [15:0] address);
    if (address == ID)
      return "ID";
    if (address == SEQ_CFG)
      return "SEQ_CFG";
    if (address[15:4] == 12'h001)
      return $sformatf("SEQ_CTRL[%0d]", address[3:0]);
    if (address[15:4] == 12'h002)
      return $sformatf("ERR_COUNT[%0d]", address[3:0]);
    if (address[15:13] == 3'b000)
      return "top address";
    case (address[7:0])
      ADAPT_CTRL: return $sformatf("lane %0d ADAPT_CTRL", address[12:8]);
      ERR_LIMIT: return $sformatf("lane %0d ERR_LIMIT", address[12:8]);
      STATUS: return $sformatf("lane %0d STATUS", address[12:8]);
      default: return $sformatf("lane %0d ACC[%0d]", address[12:8], address[3:0]);
    endcase
  endfunction

  function automatic bit has_tile(logic [15:0] address);
    return address[15:13] == 3'b100 && int'(address[12:8]) < LANES;
  endfunction

  function automatic bit has_register(logic [15:0] address);
    return address inside {ID, SEQ_CFG, [SEQ_CTRL : SEQ_CTRL + 16'(LANES - 1)],
                           [ERR_COUNT : ERR_COUNT + 16'(LANES - 1)]};
  endfunction

  // host side of the four-phase handshake
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int cycles;
    string kind;
    kind = write ? "write" : "read";
    rdata = 'x;
    if (stopped)
      return;

    @(negedge reg_clk);
    if (reg_ack !== 1'b0) begin
      give_up($sformatf("reg_ack is %b before the %s of %s (0x%04h), expected 0", reg_ack, kind,
                        register_name(address), address));
      return;
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    cycles = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      #1;
      cycles++;
      if ($isunknown(reg_ack)) begin
        give_up($sformatf("reg_ack is %b during the %s of %s (0x%04h), expected 0 or 1", reg_ack, kind,
                          register_name(address), address));
        return;
      end
      if (reg_ack !== 1'b1 && cycles >= ACK_LIMIT) begin
        give_up($sformatf("no reg_ack for the %s of %s (0x%04h) within %0d reg_clk cycles, expected one", kind,
                          register_name(address), address, ACK_LIMIT));
        return;
      end
    end
    rdata = reg_rdata;
    accesses++;
    if (has_tile(address) && address[12:8] == 5'(LANES - 1))
      slowest_present = cycles > slowest_present ? cycles : slowest_present;
    else if (!has_tile(address) && !has_register(address))
      slowest_absent = cycles > slowest_absent ? cycles : slowest_absent;

    @(negedge reg_clk);
    reg_req = 1'b0;
    @(posedge reg_clk);
    #1;
    if (reg_ack !== 1'b0) begin
      give_up($sformatf("reg_ack is %b in the cycle after reg_req fell for %s (0x%04h), expected 0", reg_ack,
                        register_name(address), address));
      return;
    end
    @(posedge reg_clk);

    if (write && rdata !== 32'd0)
      fail($sformatf("%s (0x%04h) returned 0x%08h for a write, expected 0x00000000",
                     register_name(address), address, rdata));
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected);
    logic [31:0] rdata;
    access(1'b0, address, '0, rdata);
    if (!stopped && rdata !== expected)
      fail($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h", register_name(address), address, rdata,
                     expected));
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    access(1'b1, address, data, rdata);
  endtask

  // Low byte 0x5B: a non-zero sequencer state, an ERR_LIMIT other than 40 and ADAPT_CTRL enabled,
  // so that a write that lands anywhere shows.
  function automatic logic [31:0] pattern(logic [15:0] address);
    return {8'hA5, 3'b000, address[12:8], address[7:0], 8'h5B};
  endfunction

  // The top has 16 slots each for SEQ_CTRL and ERR_COUNT, so 0x0010 + L of a lane at 16 or above
  // is ERR_COUNT[L - 16]. Where that lane has a tile the address is left out, because a write
  // clears the counter. The last part of the run reads it.
  function automatic void lane_addresses(int lane, ref logic [15:0] addresses[$]);
    addresses.delete();
    addresses.push_back(lane_address(lane, ADAPT_CTRL));
    addresses.push_back(lane_address(lane, ERR_LIMIT));
    addresses.push_back(lane_address(lane, STATUS));
    for (int entry = 0; entry < 16; entry++)
      addresses.push_back(lane_address(lane, ACC + 8'(entry)));
    if (!has_register(SEQ_CTRL + 16'(lane)))
      addresses.push_back(SEQ_CTRL + 16'(lane));
    addresses.push_back(ERR_COUNT + 16'(lane));
  endfunction

  task automatic sweep();
    logic [15:0] addresses[$];
    for (int lane = LANES; lane < MAP_LANES; lane++) begin
      lane_addresses(lane, addresses);
      foreach (addresses[i])
        write_register(addresses[i], pattern(addresses[i]));
      foreach (addresses[i])
        expect_read(addresses[i], 32'd0);
      swept += addresses.size();
    end
  endtask

  task automatic check_lanes_with_tiles();
    for (int lane = 0; lane < LANES; lane++) begin
      expect_read(lane_address(lane, ADAPT_CTRL), 32'd0);
      expect_read(lane_address(lane, ERR_LIMIT), ERR_LIMIT_RESET);
      expect_read(lane_address(lane, ACC + 8'd15), ACC_15_RESET);
      expect_read(SEQ_CTRL + 16'(lane), 32'd0);
      expect_read(ERR_COUNT + 16'(lane), 32'd0);
    end
    expect_read(SEQ_CFG, SEQ_CFG_RESET);
    expect_read(ID, ID_VALUE);
  endtask

  // both resets at their minimum lengths or longer, with both clocks running
  task automatic reset();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #200 core_rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #700 reg_rst_n = 1'b1;
      end
    join
    repeat (READY_CYCLES) @(posedge reg_clk);
  endtask

  task automatic verdict();
    if (failures == 0 && !stopped && swept > 0) begin
      $display("register_map: addresses without a target answered within %0d reg_clk cycles, lane %0d within %0d (limit %0d)",
               slowest_absent, LANES - 1, slowest_present, ACK_LIMIT);
      $display("PASS register_map: %s, %0d addresses of lanes %0d to %0d read 0 after a write, lanes 0 to %0d at reset values, ID 0x%08h, %0d accesses acknowledged within %0d reg_clk cycles",
               DESIGN, swept, LANES, MAP_LANES - 1, LANES - 1, ID_VALUE, accesses, ACK_LIMIT);
    end else begin
      if (failures == 0)
        fail("the sweep did not finish");
      $display("FAIL register_map: %s, %s (failures %0d, accesses %0d)", DESIGN, first_failure, failures,
               accesses);
      $error("register map check failed");
    end
  endtask

  // Each access is bounded by ACK_LIMIT, so the time-out only catches a bench that stops waiting
  // on a clock or an event.
  localparam longint TIMEOUT = 64'd2_000_000_000;

  initial begin
    fork
      begin
        reset();
        sweep();
        check_lanes_with_tiles();
      end
      begin
        #(TIMEOUT);
        give_up($sformatf("time-out after %0d ns", TIMEOUT / 1000));
      end
    join_any
    disable fork;
    verdict();
    $finish;
  end
endmodule
