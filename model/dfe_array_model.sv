module dfe_array_model
  import dfe_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                                 clk,
  input  logic                                 reg_clk,
  input  logic                                 core_rst_n,
  input  logic                                 reg_rst_n,

  input  logic [LANES-1:0]                     ffe_valid,
  input  logic [LANES*SAMPLES*SAMPLE_BITS-1:0] ffe_data,
  output logic [LANES-1:0]                     fec_valid,
  output logic [LANES*2*SAMPLES-1:0]           fec_data,

  input  logic                                 reg_req,
  input  logic                                 reg_write,
  input  logic [15:0]                          reg_addr,
  input  logic [31:0]                          reg_wdata,
  output logic                                 reg_ack,
  output logic [31:0]                          reg_rdata,

  // model only, one bit for each lane's fec_data
  output logic [LANES-1:0]                     known
);

  localparam int LANE_DATA_BITS = SAMPLES * SAMPLE_BITS;
  localparam int LANE_DECISION_BITS = 2 * SAMPLES;
  localparam int REQUESTERS = LANES + 1;
  localparam int READY_DELAY = LANES + 4;
  localparam int FRAME_PERIOD = 32;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SEQ_CFG = 16'h0001;
  localparam logic [15:0] ADDR_SEQ_CTRL = 16'h0010;
  localparam logic [15:0] ADDR_ERR_COUNT = 16'h0020;
  localparam logic [2:0] REGION_TOP = 3'b000;
  localparam logic [2:0] REGION_LANE = 3'b100;
  localparam logic [31:0] SEQ_CFG_RESET = 32'h0800_0026;

  typedef enum logic [1:0] {SEQ_OFF, SEQ_ACQUIRE, SEQ_TRACK, SEQ_FREEZE} sequencer_t;
  typedef enum logic [1:0] {REG_IDLE, REG_BUSY, REG_DONE} reg_port_t;
  typedef enum logic [1:0] {CORE_IDLE, CORE_PENDING, CORE_DONE} core_port_t;
  typedef enum logic {MASTER_IDLE, MASTER_WAIT} master_t;

  // chain between the tiles, index k is tile k's south side
  logic                   chain_req_valid [LANES+1];
  logic                   chain_req_write [LANES+1];
  logic [3:0]             chain_req_hop [LANES+1];
  logic [7:0]             chain_req_addr [LANES+1];
  logic [31:0]            chain_req_wdata [LANES+1];
  logic                   chain_frame [LANES+1];
  logic                   chain_rsp_valid [LANES+1];
  logic [31:0]            chain_rsp_rdata [LANES+1];
  logic                   chain_rpt_valid [LANES+1];
  logic [3:0]             chain_rpt_lane [LANES+1];
  logic [9:0]             chain_rpt_count [LANES+1];
  logic                   chain_rst_n [LANES+1];

  assign chain_rsp_valid[LANES] = 1'b0;
  assign chain_rsp_rdata[LANES] = '0;
  assign chain_rpt_valid[LANES] = 1'b0;
  assign chain_rpt_lane[LANES] = '0;
  assign chain_rpt_count[LANES] = '0;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    dfe_lane_model u_lane (
      .clk           (clk),
      .ffe_valid     (ffe_valid[k]),
      .ffe_data      (ffe_data[LANE_DATA_BITS*k +: LANE_DATA_BITS]),
      .fec_valid     (fec_valid[k]),
      .fec_data      (fec_data[LANE_DECISION_BITS*k +: LANE_DECISION_BITS]),
      .req_in_valid  (chain_req_valid[k]),
      .req_in_write  (chain_req_write[k]),
      .req_in_hop    (chain_req_hop[k]),
      .req_in_addr   (chain_req_addr[k]),
      .req_in_wdata  (chain_req_wdata[k]),
      .req_out_valid (chain_req_valid[k+1]),
      .req_out_write (chain_req_write[k+1]),
      .req_out_hop   (chain_req_hop[k+1]),
      .req_out_addr  (chain_req_addr[k+1]),
      .req_out_wdata (chain_req_wdata[k+1]),
      .frame_in      (chain_frame[k]),
      .frame_out     (chain_frame[k+1]),
      .rsp_out_valid (chain_rsp_valid[k]),
      .rsp_out_rdata (chain_rsp_rdata[k]),
      .rsp_in_valid  (chain_rsp_valid[k+1]),
      .rsp_in_rdata  (chain_rsp_rdata[k+1]),
      .rpt_out_valid (chain_rpt_valid[k]),
      .rpt_out_lane  (chain_rpt_lane[k]),
      .rpt_out_count (chain_rpt_count[k]),
      .rpt_in_valid  (chain_rpt_valid[k+1]),
      .rpt_in_lane   (chain_rpt_lane[k+1]),
      .rpt_in_count  (chain_rpt_count[k+1]),
      .rst_in_n      (chain_rst_n[k]),
      .rst_out_n     (chain_rst_n[k+1]),
      .known         (known[k])
    );
  end

  // reset synchronizers
  logic core_rst_first;
  logic top_rst_n;
  logic reg_rst_first;
  logic port_rst_n;

  always_ff @(posedge clk) begin
    core_rst_first <= core_rst_n;
    top_rst_n <= core_rst_first;
  end

  always_ff @(posedge reg_clk) begin
    reg_rst_first <= reg_rst_n;
    port_rst_n <= reg_rst_first;
  end

  // crossings
  logic xreq;
  logic xreq_first;
  logic xreq_s;
  logic idle_flag;
  logic idle_first;
  logic idle_s;
  logic xdone;
  logic xdone_first;
  logic xdone_s;

  always_ff @(posedge clk) begin
    xreq_first <= xreq;
    xreq_s <= xreq_first;
  end

  always_ff @(posedge reg_clk) begin
    idle_first <= idle_flag;
    idle_s <= idle_first;
    xdone_first <= xdone;
    xdone_s <= xdone_first;
  end

  // register port, reg_clk side
  reg_port_t reg_state;
  logic hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] core_rdata;

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      reg_state <= REG_IDLE;
      xreq <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (reg_state)
        REG_IDLE:
          if (reg_req && idle_s) begin
            hold_write <= reg_write;
            hold_addr <= reg_addr;
            hold_wdata <= reg_wdata;
            xreq <= 1'b1;
            reg_state <= REG_BUSY;
          end
        REG_BUSY:
          if (xdone_s) begin
            reg_rdata <= core_rdata;
            reg_ack <= 1'b1;
            xreq <= 1'b0;
            reg_state <= REG_DONE;
          end
        REG_DONE:
          if (!reg_req) begin
            reg_ack <= 1'b0;
            reg_state <= REG_IDLE;
          end
        default:
          reg_state <= REG_IDLE;
      endcase
    end
  end

  // readiness and frame pulse
  logic [5:0] ready_count;
  logic chain_ready;
  logic [4:0] frame_count;
  logic frame_pulse;
  logic lane_rst_n;

  assign chain_ready = ready_count == 6'(READY_DELAY);

  always_ff @(posedge clk) begin
    lane_rst_n <= top_rst_n;
    if (!top_rst_n) begin
      ready_count <= '0;
      frame_count <= '0;
      frame_pulse <= 1'b0;
    end else begin
      if (!chain_ready)
        ready_count <= ready_count + 6'd1;
      frame_count <= frame_count + 5'd1;
      frame_pulse <= frame_count == 5'(FRAME_PERIOD - 1);
    end
  end

  assign chain_rst_n[0] = lane_rst_n;
  assign chain_frame[0] = frame_pulse;

  // core side, chain master, sequencers and error counters
  core_port_t core_state;
  logic core_write;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  master_t master_state;
  logic serving_host;
  int pointer;
  logic request_valid;
  logic request_write;
  logic [3:0] request_hop;
  logic [7:0] request_addr;
  logic [31:0] request_wdata;
  logic [2:0] coarse_step;
  logic [2:0] fine_step;
  logic [15:0] acquire_length;
  sequencer_t sequencer_state [LANES];
  logic [15:0] acquire_count [LANES];
  logic sequencer_pending [LANES];
  logic [31:0] err_count [LANES];

  assign chain_req_valid[0] = request_valid;
  assign chain_req_write[0] = request_write;
  assign chain_req_hop[0] = request_hop;
  assign chain_req_addr[0] = request_addr;
  assign chain_req_wdata[0] = request_wdata;
  assign xdone = core_state == CORE_DONE;

  function automatic logic [31:0] adapt_ctrl(sequencer_t mode, logic [2:0] coarse, logic [2:0] fine);
    case (mode)
      SEQ_ACQUIRE: return {25'd0, coarse, 3'd0, 1'b1};
      SEQ_TRACK:   return {25'd0, fine, 3'd0, 1'b1};
      SEQ_FREEZE:  return {25'd0, fine, 3'd0, 1'b0};
      default:     return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] saturating_add(logic [31:0] count, logic [9:0] events);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(events);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  logic [31:0] top_rdata;
  int top_lane;

  assign top_lane = int'(core_addr[3:0]);

  always_comb begin
    top_rdata = '0;
    if (core_addr == ADDR_ID)
      top_rdata = {16'd0, 8'(ERR_SLICERS), 8'(LANES)};
    else if (core_addr == ADDR_SEQ_CFG)
      top_rdata = {acquire_length, 9'd0, fine_step, 1'b0, coarse_step};
    else if (core_addr[15:4] == ADDR_SEQ_CTRL[15:4] && top_lane < LANES)
      top_rdata = {30'd0, sequencer_state[top_lane]};
    else if (core_addr[15:4] == ADDR_ERR_COUNT[15:4] && top_lane < LANES)
      top_rdata = err_count[top_lane];
  end

  always_ff @(posedge clk) begin
    int granted;
    int candidate;
    int lane;
    logic send;
    logic complete;
    logic [31:0] complete_data;
    logic seq_write;
    int seq_lane;
    logic err_clear;
    int clear_lane;
    logic [7:0] lane_addr;
    logic [LANES-1:0] seq_granted;
    logic next_pending;

    // grant, requester 0 is the host and 1 + L is lane L's sequencer
    granted = -1;
    if (master_state == MASTER_IDLE && chain_ready)
      for (int offset = 0; offset < REQUESTERS; offset++) begin
        candidate = (pointer + offset) % REQUESTERS;
        if (granted < 0) begin
          if (candidate == 0 && core_state == CORE_PENDING)
            granted = candidate;
          else if (candidate > 0 && sequencer_pending[candidate - 1])
            granted = candidate;
        end
      end

    send = 1'b0;
    complete = 1'b0;
    complete_data = '0;
    seq_write = 1'b0;
    seq_lane = 0;
    err_clear = 1'b0;
    clear_lane = 0;
    seq_granted = '0;
    lane = int'(core_addr[12:8]);
    lane_addr = core_addr[7:0];

    // host access
    if (granted == 0) begin
      if (core_addr[15:13] == REGION_LANE && lane < LANES
          && !(core_write && lane_addr == 8'h00 && sequencer_state[lane] != SEQ_OFF)) begin
        send = 1'b1;
        request_write <= core_write;
        request_hop <= 4'(lane);
        request_addr <= lane_addr;
        request_wdata <= core_wdata;
      end else if (core_write && core_addr[15:4] == ADDR_SEQ_CTRL[15:4] && top_lane < LANES) begin
        seq_write = 1'b1;
        seq_lane = top_lane;
        send = 1'b1;
        request_write <= 1'b1;
        request_hop <= core_addr[3:0];
        request_addr <= 8'h00;
        request_wdata <= adapt_ctrl(sequencer_t'(core_wdata[1:0]), coarse_step, fine_step);
      end else begin
        complete = 1'b1;
        if (core_addr[15:13] == REGION_TOP) begin
          if (!core_write)
            complete_data = top_rdata;
          else if (core_addr[15:4] == ADDR_ERR_COUNT[15:4] && top_lane < LANES) begin
            err_clear = 1'b1;
            clear_lane = top_lane;
          end
        end
      end
    end

    // sequencer write
    if (granted > 0) begin
      send = 1'b1;
      seq_granted[granted - 1] = 1'b1;
      request_write <= 1'b1;
      request_hop <= 4'(granted - 1);
      request_addr <= 8'h00;
      request_wdata <= adapt_ctrl(sequencer_state[granted - 1], coarse_step, fine_step);
    end

    // response from the chain, in cycle q + 3 + 2L
    if (master_state == MASTER_WAIT && chain_rsp_valid[0] && serving_host) begin
      complete = 1'b1;
      complete_data = chain_rsp_rdata[0];
    end

    if (!top_rst_n) begin
      core_state <= CORE_IDLE;
      master_state <= MASTER_IDLE;
      serving_host <= 1'b0;
      pointer <= 0;
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_hop <= '0;
      request_addr <= '0;
      request_wdata <= '0;
      coarse_step <= SEQ_CFG_RESET[2:0];
      fine_step <= SEQ_CFG_RESET[6:4];
      acquire_length <= SEQ_CFG_RESET[31:16];
      idle_flag <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        sequencer_state[l] <= SEQ_OFF;
        acquire_count[l] <= '0;
        sequencer_pending[l] <= 1'b0;
        err_count[l] <= '0;
      end
    end else begin
      request_valid <= send;
      if (granted >= 0)
        pointer <= (granted + 1) % REQUESTERS;
      if (send) begin
        master_state <= MASTER_WAIT;
        serving_host <= granted == 0;
      end else if (master_state == MASTER_WAIT && chain_rsp_valid[0]) begin
        master_state <= MASTER_IDLE;
        serving_host <= 1'b0;
      end

      case (core_state)
        CORE_IDLE:
          if (xreq_s && chain_ready) begin
            core_write <= hold_write;
            core_addr <= hold_addr;
            core_wdata <= hold_wdata;
            core_state <= CORE_PENDING;
          end
        CORE_PENDING:
          if (complete) begin
            if (xreq_s) begin
              core_rdata <= complete_data;
              core_state <= CORE_DONE;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        CORE_DONE:
          if (!xreq_s)
            core_state <= CORE_IDLE;
        default:
          core_state <= CORE_IDLE;
      endcase
      idle_flag <= core_state == CORE_IDLE && chain_ready && !xreq_s;

      // top register writes
      if (granted == 0 && complete && core_write && core_addr == ADDR_SEQ_CFG) begin
        coarse_step <= core_wdata[2:0];
        fine_step <= core_wdata[6:4];
        acquire_length <= core_wdata[31:16];
      end

      // sequencers
      for (int l = 0; l < LANES; l++) begin
        if (seq_write && seq_lane == l) begin
          sequencer_state[l] <= sequencer_t'(core_wdata[1:0]);
          acquire_count[l] <= '0;
          sequencer_pending[l] <= 1'b0;
        end else begin
          next_pending = sequencer_pending[l] && !seq_granted[l];
          if (sequencer_state[l] == SEQ_ACQUIRE) begin
            if (acquire_count[l] == acquire_length) begin
              sequencer_state[l] <= SEQ_TRACK;
              next_pending = 1'b1;
            end else begin
              acquire_count[l] <= acquire_count[l] + 16'd1;
            end
          end
          sequencer_pending[l] <= next_pending;
        end
      end

      // error counters
      for (int l = 0; l < LANES; l++) begin
        if (err_clear && clear_lane == l)
          err_count[l] <= chain_rpt_valid[0] && int'(chain_rpt_lane[0]) == l ? 32'(chain_rpt_count[0]) : 32'd0;
        else if (chain_rpt_valid[0] && int'(chain_rpt_lane[0]) == l)
          err_count[l] <= saturating_add(err_count[l], chain_rpt_count[0]);
      end
    end
  end

endmodule
