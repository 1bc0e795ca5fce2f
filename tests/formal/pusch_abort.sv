// Properties that keep a PUSCH group abort away from a mapper that is already aborting

module ulgb_command_rule_check (
  input logic clk,
  input logic rst_n,
  input logic sym_issue_ok,
  input logic sym_issue_buffer,
  input logic sym_cmd_valid,
  input logic sym_cmd_buffer,
  input logic assumed
);

  logic reset_done = 1'b0;
  logic issue_ok_before;
  logic issue_buffer_before;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
    issue_ok_before <= rst_n && sym_issue_ok;
    issue_buffer_before <= sym_issue_buffer;
  end

  // A command follows a cycle out of reset in which the symbol control offered the buffer that it names. This
  // is asserted on the descriptor engine and assumed at the inputs of the PUSCH group.
  always_comb begin
    if (!reset_done) begin
      assume (!rst_n);
    end
    if (reset_done && sym_cmd_valid) begin
      if (assumed) begin
        assume (issue_ok_before && sym_cmd_buffer == issue_buffer_before);
      end else begin
        assert (issue_ok_before && sym_cmd_buffer == issue_buffer_before);
      end
    end
  end

endmodule

module ulgb_mapper_check (
  input logic        clk,
  input logic        rst_n,
  input logic        idle,
  input logic        running,
  input logic        aborting,
  input logic        answered,
  input logic        own_finished,
  input logic        keep,
  input logic        dmrs,
  input logic        ptrs,
  input logic        ptrs_k4,
  input logic        two_ports,
  input logic        port2,
  input logic        out_active,
  input logic [1:0]  third,
  input logic [1:0]  group,
  input logic [8:0]  prbs_left,
  input logic [3:0]  fill,
  input logic [10:0] remaining,
  input logic        wr_req,
  input logic        wr_last,
  input logic        skid_valid,
  input logic        skid_last,
  input logic        assumed
);

  logic        reset_done = 1'b0;
  logic        active;
  logic [15:0] period;
  logic [15:0] specials;
  logic [15:0] ptrs_ahead;
  logic [15:0] emitted;
  logic [15:0] needed;
  logic [15:0] supplied;
  logic [10:0] holds;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  assign active = remaining != 11'd0;

  // data REs still owed to the grid, and REs buffered or still to come from the stream
  always_comb begin
    period = ptrs_k4 ? 16'd4 : 16'd2;
    specials = two_ports ? 16'd2 : 16'd1;

    ptrs_ahead = 16'd0;
    if (ptrs) begin
      ptrs_ahead = (16'(prbs_left) + 16'(group) - 16'd1 + (group == 2'd0 ? period : 16'd0)) >> (ptrs_k4 ? 2 : 1);
    end

    emitted = 16'd0;
    if (ptrs && group == 2'd0 && third == 2'd1) begin
      emitted = 16'd1 + 16'(two_ports && !port2);
    end else if (ptrs && group == 2'd0 && third == 2'd2) begin
      emitted = specials;
    end

    needed = 16'd4 * (16'd3 * 16'(prbs_left) - 16'(third)) - (specials * ptrs_ahead - emitted);
    supplied = 16'd4 * 16'(remaining) + 16'(fill);
  end

  // The stream of a kept symbol brings at most three REs more than its grid words take, so the last grid word
  // cannot be stored before the stream's last word is taken. A mapper therefore answers only with its stream
  // framing at rest.
  always_comb begin
    holds[0] = !active || (running && !own_finished && !dmrs);
    holds[1] = !active || !keep || (out_active && needed <= supplied && supplied <= needed + 16'd3);
    holds[2] = idle || running || aborting;
    holds[3] = !running || !answered;
    holds[4] = !idle || answered;
    holds[5] = !answered || (!wr_req && !skid_valid);
    holds[6] = !skid_valid || (wr_req && !wr_last);
    holds[7] = !running || keep || (!out_active && !wr_req && !skid_valid);
    holds[8] = !running || !keep || !own_finished || (!out_active && !wr_req && !skid_valid);
    holds[9] = !running || !keep || !out_active || (!(wr_req && wr_last) && !(skid_valid && skid_last));
    holds[10] = !running || !keep || !out_active || (prbs_left != 9'd0 && third != 2'd3 && (ptrs_k4 || group <= 2'd1));
  end

  // Every register starts anywhere, and the first cycle resets. Asserted on one mapper with its inputs free, and
  // assumed on both mappers in the group.
  always_comb begin
    if (!reset_done) begin
      assume (!rst_n);
    end
    for (int i = 0; i < 11; i++) begin
      if (reset_done && assumed) begin
        assume (holds[i]);
      end else if (reset_done) begin
        assert (holds[i]);
      end
    end
  end

endmodule

module ulgb_share_check (
  input logic clk,
  input logic running,
  input logic keep,
  input logic head_valid,
  input logic head_last,
  input logic active
);

  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  // framing at rest outside a symbol
  always_comb begin
    if (reset_done) begin
      assert (!active || running);
      assert (running || !head_valid);
      assert (!running || keep || !head_valid);
      assert (!(running && head_valid && head_last) || !active);
    end
  end

endmodule

// no abort meets an aborting mapper
module ulgb_abort_check (
  input logic rst_n,
  input logic pusch_abort,
  input logic aborting
);

  always_comb begin
    if (rst_n && pusch_abort) begin
      assert (!aborting);
    end
  end

endmodule

// PUSCH group, wired as in udine_ulgb. The descriptor engine, the other mappers, the drain, the input FIFOs and
// the crossbar grants are free inputs, and the data and write outputs are left open.
module ulgb_pusch_group
  import ulgb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  sym_cmd_t        sym_cmd,
  input  logic            sym_cmd_valid,
  input  logic            pucch_done,
  input  logic            srs_done,
  input  logic            drain_idle,
  input  logic            drain_free,
  input  logic [2:0]      in_valid,
  input  logic [2:0]      in_last,
  input  logic [2:0][4:0] in_user,
  input  logic [2:0]      in_early,
  input  logic            slot_begun,
  input  logic [127:0]    in_data,
  input  logic [1:0]      wr_grant
);

  logic         sym_issue_ok;
  logic         sym_issue_buffer;
  logic         pusch0_done;
  logic         pusch1_done;
  logic         drain_start;
  logic         drain_buffer;
  logic [1:0]   ref_share_valid;
  logic [127:0] ref_share_data;
  logic [1:0]   ref_share_take;
  logic         ref_done;
  logic         pusch0_error;
  logic         pusch1_error;
  logic         ref_error;
  logic         pusch_abort;
  logic         pusch0_unwinding;
  logic         pusch1_unwinding;

  ulgb_command_rule_check u_command_rule (
    .clk              (clk),
    .rst_n            (rst_n),
    .sym_issue_ok     (sym_issue_ok),
    .sym_issue_buffer (sym_issue_buffer),
    .sym_cmd_valid    (sym_cmd_valid),
    .sym_cmd_buffer   (sym_cmd.buffer),
    .assumed          (1'b1)
  );

  ulgb_symbol_ctrl u_symbol_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .sym_cmd_valid    (sym_cmd_valid),
    .sym_cmd_buffer   (sym_cmd.buffer),
    .sym_issue_ok     (sym_issue_ok),
    .sym_issue_buffer (sym_issue_buffer),
    .pusch0_done      (pusch0_done),
    .pusch1_done      (pusch1_done),
    .pucch_done       (pucch_done),
    .srs_done         (srs_done),
    .drain_idle       (drain_idle),
    .drain_start      (drain_start),
    .drain_buffer     (drain_buffer),
    .drain_free       (drain_free)
  );

  assign pusch_abort = pusch0_error || pusch1_error || ref_error;

  ulgb_pusch_mapper #(.LAYER(0)) u_pusch0_mapper (
    .clk             (clk),
    .rst_n           (rst_n),
    .sym_cmd         (sym_cmd),
    .sym_cmd_valid   (sym_cmd_valid),
    .slot_begun      (slot_begun),
    .done            (pusch0_done),
    .in_valid        (in_valid[0]),
    .in_ready        (),
    .in_data         (in_data),
    .in_last         (in_last[0]),
    .in_user         (in_user[0]),
    .in_early        (in_early[0]),
    .ref_valid       (ref_share_valid[0]),
    .ref_data        (ref_share_data),
    .ref_take        (ref_share_take[0]),
    .ref_done        (ref_done),
    .pusch_abort     (pusch_abort),
    .error_ahead     (1'b0),
    .peer_unwinding  (pusch1_unwinding),
    .unwinding       (pusch0_unwinding),
    .wr_req          (),
    .wr_bank         (),
    .wr_row          (),
    .wr_data         (),
    .wr_grant        (wr_grant[0]),
    .map_valid       (),
    .map_value       (),
    .map_buffer      (),
    .map_prb         (),
    .frame_error     (pusch0_error),
    .evt_frame_error ()
  );

  ulgb_pusch_mapper #(.LAYER(1)) u_pusch1_mapper (
    .clk             (clk),
    .rst_n           (rst_n),
    .sym_cmd         (sym_cmd),
    .sym_cmd_valid   (sym_cmd_valid),
    .slot_begun      (slot_begun),
    .done            (pusch1_done),
    .in_valid        (in_valid[1]),
    .in_ready        (),
    .in_data         (in_data),
    .in_last         (in_last[1]),
    .in_user         (in_user[1]),
    .in_early        (in_early[1]),
    .ref_valid       (ref_share_valid[1]),
    .ref_data        (ref_share_data),
    .ref_take        (ref_share_take[1]),
    .ref_done        (ref_done),
    .pusch_abort     (pusch_abort),
    .error_ahead     (pusch0_error),
    .peer_unwinding  (pusch0_unwinding),
    .unwinding       (pusch1_unwinding),
    .wr_req          (),
    .wr_bank         (),
    .wr_row          (),
    .wr_data         (),
    .wr_grant        (wr_grant[1]),
    .map_valid       (),
    .map_value       (),
    .map_buffer      (),
    .map_prb         (),
    .frame_error     (pusch1_error),
    .evt_frame_error ()
  );

  ulgb_ref_share u_ref_share (
    .clk             (clk),
    .rst_n           (rst_n),
    .sym_cmd         (sym_cmd),
    .sym_cmd_valid   (sym_cmd_valid),
    .slot_begun      (slot_begun),
    .ref_done        (ref_done),
    .in_valid        (in_valid[2]),
    .in_ready        (),
    .in_data         (in_data),
    .in_last         (in_last[2]),
    .in_user         (in_user[2]),
    .in_early        (in_early[2]),
    .ref_valid       (ref_share_valid),
    .ref_data        (ref_share_data),
    .ref_take        (ref_share_take),
    .pusch_abort     (pusch_abort),
    .error_ahead     (pusch0_error || pusch1_error),
    .frame_error     (ref_error),
    .evt_frame_error ()
  );

  // group state
  logic reset_done = 1'b0;
  logic filling;
  logic running0;
  logic running1;
  logic aborting0;
  logic aborting1;
  logic answered0;
  logic answered1;
  logic share_running;
  logic stream_active;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  assign filling = |u_symbol_ctrl.filling;
  assign running0 = u_pusch0_mapper.u_mapper_check.running;
  assign running1 = u_pusch1_mapper.u_mapper_check.running;
  assign aborting0 = u_pusch0_mapper.u_mapper_check.aborting;
  assign aborting1 = u_pusch1_mapper.u_mapper_check.aborting;
  assign answered0 = u_pusch0_mapper.answered;
  assign answered1 = u_pusch1_mapper.answered;
  assign share_running = u_ref_share.u_share_check.running;
  assign stream_active = u_pusch0_mapper.u_frame.remaining != 11'd0 || u_pusch1_mapper.u_frame.remaining != 11'd0
                      || u_ref_share.u_frame.remaining != 11'd0;

  always_comb begin
    if (reset_done) begin
      // unanswered symbol keeps buffer filling
      assert (!(running0 || (aborting0 && !answered0)) || (filling && !u_symbol_ctrl.done_seen[0]));
      assert (!(running1 || (aborting1 && !answered1)) || (filling && !u_symbol_ctrl.done_seen[1]));

      // A mapper that has answered leaves its abort no later than its peer, which waits for both unwinds.
      assert (!(aborting0 && answered0) || (aborting1 && !answered1));
      assert (!(aborting1 && answered1) || (aborting0 && !answered0));

      // reference stream ahead of layer 0
      assert (!share_running || ((running0 || aborting0) && !answered0 && !u_pusch0_mapper.g_ref_wait.ref_seen
                                 && !ref_done));

      // streams at rest while aborting
      assert (!stream_active || (!aborting0 && !aborting1));

      // commands meet an idle group
      assert (!sym_cmd_valid || (!filling && !running0 && !running1 && !aborting0 && !aborting1 && !share_running));
    end
  end

endmodule

`ifdef MAPPER
`define MAPPER_LEMMAS_ASSUMED 1'b0
`else
`define MAPPER_LEMMAS_ASSUMED 1'b1
`endif

`ifdef DESC_ENGINE
// table SRAMs with nothing inside, so their read data is free
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

// clock gate cell of the tables, empty like them
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

bind ulgb_desc_engine ulgb_command_rule_check u_command_rule_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .sym_issue_ok     (sym_issue_ok),
  .sym_issue_buffer (sym_issue_buffer),
  .sym_cmd_valid    (sym_cmd_valid),
  .sym_cmd_buffer   (sym_cmd.buffer),
  .assumed          (1'b0)
);
`else
bind ulgb_pusch_mapper ulgb_mapper_check u_mapper_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .idle         (state == MAPPER_IDLE),
  .running      (state == MAPPER_RUN),
  .aborting     (state == MAPPER_ABORT),
  .answered     (answered),
  .own_finished (own_finished),
  .keep         (keep),
  .dmrs         (dmrs),
  .ptrs         (ptrs),
  .ptrs_k4      (ptrs_k4),
  .two_ports    (two_ports),
  .port2        (port2),
  .out_active   (out_active),
  .third        (third),
  .group        (group),
  .prbs_left    (prbs_left),
  .fill         (fill),
  .remaining    (u_frame.remaining),
  .wr_req       (u_write_port.wr_req),
  .wr_last      (u_write_port.wr_last),
  .skid_valid   (u_write_port.skid_valid),
  .skid_last    (u_write_port.skid_last),
  .assumed      (`MAPPER_LEMMAS_ASSUMED)
);

`ifndef MAPPER
bind ulgb_ref_share ulgb_share_check u_share_check (
  .clk        (clk),
  .running    (state == SHARE_RUN),
  .keep       (keep),
  .head_valid (head_valid),
  .head_last  (head_last),
  .active     (u_frame.remaining != 11'd0)
);

bind ulgb_pusch_mapper ulgb_abort_check u_abort_check (
  .rst_n       (rst_n),
  .pusch_abort (pusch_abort),
  .aborting    (state == MAPPER_ABORT)
);
`endif
`endif
