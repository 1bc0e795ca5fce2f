// Core side of the configuration and status crossings. The ring's shadow is copied into a pending set when the
// synchronized request rises and is applied at the next slot start, or at once for the copy that a reset waits for.
// Event pulses are counted here, and a snapshot of the counters goes to the ring node in a four-phase exchange
// whose word is held until the ring has acknowledged it.
module ulgb_cfg_link
  import ulgb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // configuration from the ring node
  input  logic       cfg_req,
  input  cfg_t       cfg_shadow,
  output logic       cfg_ack,
  output logic       cfg_want,

  // working configuration
  input  logic       slot_start,
  output cfg_t       cfg,
  output logic       cfg_ready,

  // events
  input  logic       evt_symbol,
  input  logic       evt_drop,
  input  logic       evt_reject,
  input  logic       evt_late,
  input  logic       evt_table_error,
  input  logic [4:0] evt_frame_error,
  input  logic       waiting,

  // status to the ring node
  output status_t    status,
  output logic       stat_req,
  output logic       stat_flush,
  input  logic       stat_ack
);

  // PRIORITY 0x09 and PUSCH_CFG 0, as in the ring node
  localparam cfg_t CFG_RESET = '{
    prio_pusch: 2'd1,
    prio_pucch: 2'd2,
    prio_srs: 2'd0,
    l1_port2: 1'b0,
    ptrs_k4: 1'b0,
    ptrs_time: 2'd0,
    ptrs_two_ports: 1'b0
  };

  // configuration request
  logic cfg_req_sync;
  logic cfg_req_seen;
  logic cfg_copy;
  logic cfg_apply;
  cfg_t pending;
  logic pending_valid;

  ulgb_sync u_cfg_req_sync (
    .clk      (clk),
    .async_in (cfg_req),
    .sync_out (cfg_req_sync)
  );

  // A request already up when the core leaves reset is acknowledged without a copy, because the ring may be
  // dropping it under its own reset while the shadow changes. cfg_want then brings a clean copy.
  assign cfg_copy = cfg_req_sync && !cfg_req_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_seen <= 1'b1;
      cfg_ack <= 1'b0;
    end else begin
      cfg_req_seen <= cfg_req_sync;
      cfg_ack <= cfg_req_sync;
    end
  end

  // pending set
  always_ff @(posedge clk) begin
    if (cfg_copy) begin
      pending <= cfg_shadow;
    end
  end

  assign cfg_apply = pending_valid && (slot_start || cfg_want);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (cfg_copy) begin
      pending_valid <= 1'b1;
    end else if (cfg_apply) begin
      pending_valid <= 1'b0;
    end
  end

  // working configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg <= CFG_RESET;
      cfg_want <= 1'b1;
    end else if (cfg_apply) begin
      cfg <= pending;
      cfg_want <= 1'b0;
    end
  end

  assign cfg_ready = !cfg_want;

  // The drain sits at the east edge, so its pulse is registered before it reaches a counter.
  logic symbol_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_event <= 1'b0;
    end else begin
      symbol_event <= evt_symbol;
    end
  end

  // framing errors in one cycle
  logic [2:0] frame_error_count;

  always_comb begin
    frame_error_count = 3'd0;
    for (int i = 0; i < 5; i++) begin
      frame_error_count = frame_error_count + 3'(evt_frame_error[i]);
    end
  end

  // counters
  logic [15:0] symbols;
  logic [15:0] drops;
  logic [15:0] rejects;
  logic [7:0]  late_tables;
  logic [7:0]  table_errors;
  logic [15:0] frame_errors;
  logic [4:0]  frame_error_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbols <= 16'd0;
      drops <= 16'd0;
      rejects <= 16'd0;
      late_tables <= 8'd0;
      table_errors <= 8'd0;
      frame_errors <= 16'd0;
      frame_error_seen <= 5'd0;
    end else begin
      symbols <= symbols + 16'(symbol_event);
      drops <= drops + 16'(evt_drop);
      rejects <= rejects + 16'(evt_reject);
      late_tables <= late_tables + 8'(evt_late);
      table_errors <= table_errors + 8'(evt_table_error);
      frame_errors <= frame_errors + 16'(frame_error_count);
      frame_error_seen <= frame_error_seen | evt_frame_error;
    end
  end

  // status exchange
  logic stat_ack_sync;
  logic stat_load;

  ulgb_sync u_stat_ack_sync (
    .clk      (clk),
    .async_in (stat_ack),
    .sync_out (stat_ack_sync)
  );

  // After a reset the snapshot keeps its word through one exchange without data (stat_flush), because the ring
  // may still capture a request that the reset cut short, up to three ring cycles later. Any acknowledge seen
  // after the reset comes at or after that capture.
  assign stat_load = rst_n && !stat_flush && !stat_req && !stat_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_flush <= 1'b1;
      stat_req <= 1'b0;
    end else begin
      if (stat_ack_sync) begin
        stat_flush <= 1'b0;
      end

      if (stat_load) begin
        stat_req <= 1'b1;
      end else if (stat_ack_sync) begin
        stat_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stat_load) begin
      status.symbols <= symbols;
      status.drops <= drops;
      status.rejects <= rejects;
      status.late_tables <= late_tables;
      status.table_errors <= table_errors;
      status.frame_errors <= frame_errors;
      status.frame_error_seen <= frame_error_seen;
      status.waiting <= waiting;
    end
  end

  // the snapshot holds through a reset and while a request or flush is out
  status_held: assert property (
    @(posedge clk) (!rst_n || stat_req || stat_flush) |=> $stable(status)
  );

endmodule
