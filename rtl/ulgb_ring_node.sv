// Configuration ring node on ring_clk. Each beat is passed on in one cycle, executed when its hop count is zero and
// answered with a response beat. A COMMIT write copies the working registers into the committed set, and each
// transfer to the core loads the shadow from it one cycle before cfg_req rises and holds it until cfg_ack is seen.
// Status snapshots from the core are captured when their synchronized request rises.
module ulgb_ring_node
  import ulgb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ring
  input  logic        ring_in_valid,
  input  logic [45:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [45:0] ring_out_data,

  // configuration to the core
  output cfg_t        cfg_shadow,
  output logic        cfg_req,
  input  logic        cfg_ack,
  input  logic        cfg_want,

  // status from the core
  input  status_t     status,
  input  logic        stat_req,
  input  logic        stat_flush,
  output logic        stat_ack
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_RESPONSE = 2'd2;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_PRIORITY = 8'h01;
  localparam logic [7:0] ADDR_PUSCH_CFG = 8'h02;
  localparam logic [7:0] ADDR_COMMIT = 8'h03;
  localparam logic [7:0] ADDR_SYMBOLS = 8'h04;
  localparam logic [7:0] ADDR_DROPS = 8'h05;
  localparam logic [7:0] ADDR_REJECTS = 8'h06;
  localparam logic [7:0] ADDR_ERRORS = 8'h07;
  localparam logic [7:0] ADDR_FLAGS = 8'h08;

  localparam logic [31:0] ID_VALUE = 32'h554C4742;

  // PRIORITY 0x09 and PUSCH_CFG 0
  localparam cfg_t CFG_RESET = '{
    prio_pusch: 2'd1,
    prio_pucch: 2'd2,
    prio_srs: 2'd0,
    l1_port2: 1'b0,
    ptrs_k4: 1'b0,
    ptrs_time: 2'd0,
    ptrs_two_ports: 1'b0
  };

  // beat fields
  logic [1:0]  op;
  logic [3:0]  hop;
  logic [7:0]  addr;
  logic [5:0]  data;
  logic        execute;
  logic        write;

  assign op = ring_in_data[45:44];
  assign hop = ring_in_data[43:40];
  assign addr = ring_in_data[39:32];
  assign data = ring_in_data[5:0];

  assign execute = ring_in_valid && !op[1] && hop == 4'd0;
  assign write = execute && op == OP_WRITE;

  // working registers
  cfg_t working;
  cfg_t working_next;

  always_comb begin
    working_next = working;
    if (write && addr == ADDR_PRIORITY) begin
      working_next.prio_pusch = data[1:0];
      working_next.prio_pucch = data[3:2];
      working_next.prio_srs = data[5:4];
    end
    if (write && addr == ADDR_PUSCH_CFG) begin
      working_next.l1_port2 = data[0];
      working_next.ptrs_k4 = data[1];
      working_next.ptrs_time = data[3:2];
      working_next.ptrs_two_ports = data[4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working <= CFG_RESET;
    end else begin
      working <= working_next;
    end
  end

  // commit and transfer
  cfg_t committed;
  logic commit_write;
  logic commit_queued;
  logic cfg_setup;
  logic cfg_start;
  logic cfg_ack_sync;
  logic cfg_want_sync;
  logic busy;

  ulgb_sync u_cfg_ack_sync (
    .clk      (clk),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_sync)
  );

  ulgb_sync u_cfg_want_sync (
    .clk      (clk),
    .async_in (cfg_want),
    .sync_out (cfg_want_sync)
  );

  assign commit_write = write && addr == ADDR_COMMIT;

  // A transfer starts only once the previous acknowledge has gone. Its setup cycle lets the shadow settle for a
  // ring cycle before cfg_req rises, and lets an acknowledge that the core gave a withdrawn request as it left
  // reset die out before the new request watches cfg_ack.
  assign cfg_start = !cfg_setup && !cfg_req && !cfg_ack_sync && (commit_queued || cfg_want_sync);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= CFG_RESET;
      commit_queued <= 1'b0;
      cfg_setup <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      if (commit_write) begin
        committed <= working;
      end

      commit_queued <= commit_write || (commit_queued && !cfg_start);
      cfg_setup <= cfg_start;

      if (cfg_setup) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // The shadow crosses to the core under cfg_req, and a ring reset that falls as cfg_req rises can reach the
  // shadow's flops and not the request's. So the shadow has no reset, and cfg_start loads it before every request.
  always_ff @(posedge clk) begin
    if (cfg_start) begin
      cfg_shadow <= committed;
    end
  end

  assign busy = commit_queued || cfg_setup || cfg_req;

  // status capture
  status_t captured;
  logic    stat_req_sync;
  logic    stat_flush_sync;
  logic    stat_req_seen;

  ulgb_sync u_stat_req_sync (
    .clk      (clk),
    .async_in (stat_req),
    .sync_out (stat_req_sync)
  );

  ulgb_sync u_stat_flush_sync (
    .clk      (clk),
    .async_in (stat_flush),
    .sync_out (stat_flush_sync)
  );

  // A request already up when the ring leaves reset is acknowledged without a capture, as the core may be
  // changing the snapshot after its own reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= '0;
      stat_req_seen <= 1'b1;
      stat_ack <= 1'b0;
    end else begin
      if (stat_req_sync && !stat_req_seen) begin
        captured <= status;
      end
      stat_req_seen <= stat_req_sync;
      stat_ack <= stat_req_sync || stat_flush_sync;
    end
  end

  // register value after the access
  logic [31:0] register_value;

  always_comb begin
    register_value = 32'd0;
    case (addr)
      ADDR_ID: register_value = ID_VALUE;
      ADDR_PRIORITY: register_value = {26'd0, working_next.prio_srs, working_next.prio_pucch,
                                       working_next.prio_pusch};
      ADDR_PUSCH_CFG: register_value = {27'd0, working_next.ptrs_two_ports, working_next.ptrs_time,
                                        working_next.ptrs_k4, working_next.l1_port2};
      ADDR_COMMIT: register_value = {31'd0, busy || commit_write};
      ADDR_SYMBOLS: register_value = {16'd0, captured.symbols};
      ADDR_DROPS: register_value = {16'd0, captured.drops};
      ADDR_REJECTS: register_value = {16'd0, captured.rejects};
      ADDR_ERRORS: register_value = {captured.frame_errors, captured.table_errors, captured.late_tables};
      ADDR_FLAGS: register_value = {26'd0, captured.waiting, captured.frame_error_seen};
      default: register_value = 32'd0;
    endcase
  end

  // outgoing beat
  logic [45:0] beat;

  always_comb begin
    beat = ring_in_data;
    if (execute) begin
      beat = {OP_RESPONSE, 4'd0, addr, register_value};
    end else if (!op[1]) begin
      beat[43:40] = hop - 4'd1;
    end
  end

  logic beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ring_in_valid;
    end
  end

  // ring_out_valid falls when the reset is asserted, not at the next edge
  assign ring_out_valid = beat_valid && rst_n;

  always_ff @(posedge clk) begin
    ring_out_data <= beat;
  end

  // shadow held from the setup cycle until the acknowledge is seen, and cfg_req raised only after a setup cycle
  shadow_held: assert property (
    @(posedge clk) (rst_n && (cfg_setup || cfg_req)) |=> $stable(cfg_shadow)
  );
  request_after_setup: assert property (
    @(posedge clk) (rst_n && !cfg_setup && !cfg_req) |=> !cfg_req
  );

endmodule
