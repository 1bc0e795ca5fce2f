// PUSCH group against a copy whose layer 1 clears answered in every idle cycle

// PUSCH group, wired as in udine_ulgb, with every output that leaves it
module ulgb_pusch_outputs
  import ulgb_pkg::*;
#(
  parameter bit IDLE_CLEAR = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  sym_cmd_t              sym_cmd,
  input  logic                  sym_cmd_valid,
  input  logic                  pucch_done,
  input  logic                  srs_done,
  input  logic                  drain_idle,
  input  logic                  drain_free,
  input  logic [2:0]            in_valid,
  input  logic [2:0]            in_last,
  input  logic [2:0][4:0]       in_user,
  input  logic [2:0]            in_early,
  input  logic                  slot_begun,
  input  logic [2:0][127:0]     in_data,
  input  logic [1:0]            wr_grant,
  output logic                  sym_issue_ok,
  output logic                  sym_issue_buffer,
  output logic                  drain_start,
  output logic                  drain_buffer,
  output logic [2:0]            in_ready,
  output logic [1:0]            wr_req,
  output logic [1:0][2:0]       wr_bank,
  output logic [1:0][7:0]       wr_row,
  output logic [1:0][127:0]     wr_data,
  output logic [1:0]            map_valid,
  output logic [1:0]            map_value,
  output logic [1:0]            map_buffer,
  output logic [1:0][8:0]       map_prb,
  output logic [2:0]            evt_frame_error
);

  logic         pusch0_done;
  logic         pusch1_done;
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
    .in_ready        (in_ready[0]),
    .in_data         (in_data[0]),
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
    .wr_req          (wr_req[0]),
    .wr_bank         (wr_bank[0]),
    .wr_row          (wr_row[0]),
    .wr_data         (wr_data[0]),
    .wr_grant        (wr_grant[0]),
    .map_valid       (map_valid[0]),
    .map_value       (map_value[0]),
    .map_buffer      (map_buffer[0]),
    .map_prb         (map_prb[0]),
    .frame_error     (pusch0_error),
    .evt_frame_error (evt_frame_error[0])
  );

  // The two branches share a name, so that both copies reach layer 1 by the same path.
  if (IDLE_CLEAR) begin : g_layer1
    ulgb_pusch_mapper_idle_clear #(.LAYER(1)) u_pusch1_mapper (
      .clk             (clk),
      .rst_n           (rst_n),
      .sym_cmd         (sym_cmd),
      .sym_cmd_valid   (sym_cmd_valid),
      .slot_begun      (slot_begun),
      .done            (pusch1_done),
      .in_valid        (in_valid[1]),
      .in_ready        (in_ready[1]),
      .in_data         (in_data[1]),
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
      .wr_req          (wr_req[1]),
      .wr_bank         (wr_bank[1]),
      .wr_row          (wr_row[1]),
      .wr_data         (wr_data[1]),
      .wr_grant        (wr_grant[1]),
      .map_valid       (map_valid[1]),
      .map_value       (map_value[1]),
      .map_buffer      (map_buffer[1]),
      .map_prb         (map_prb[1]),
      .frame_error     (pusch1_error),
      .evt_frame_error (evt_frame_error[1])
    );
  end else begin : g_layer1
    ulgb_pusch_mapper #(.LAYER(1)) u_pusch1_mapper (
      .clk             (clk),
      .rst_n           (rst_n),
      .sym_cmd         (sym_cmd),
      .sym_cmd_valid   (sym_cmd_valid),
      .slot_begun      (slot_begun),
      .done            (pusch1_done),
      .in_valid        (in_valid[1]),
      .in_ready        (in_ready[1]),
      .in_data         (in_data[1]),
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
      .wr_req          (wr_req[1]),
      .wr_bank         (wr_bank[1]),
      .wr_row          (wr_row[1]),
      .wr_data         (wr_data[1]),
      .wr_grant        (wr_grant[1]),
      .map_valid       (map_valid[1]),
      .map_value       (map_value[1]),
      .map_buffer      (map_buffer[1]),
      .map_prb         (map_prb[1]),
      .frame_error     (pusch1_error),
      .evt_frame_error (evt_frame_error[1])
    );
  end

  ulgb_ref_share u_ref_share (
    .clk             (clk),
    .rst_n           (rst_n),
    .sym_cmd         (sym_cmd),
    .sym_cmd_valid   (sym_cmd_valid),
    .slot_begun      (slot_begun),
    .ref_done        (ref_done),
    .in_valid        (in_valid[2]),
    .in_ready        (in_ready[2]),
    .in_data         (in_data[2]),
    .in_last         (in_last[2]),
    .in_user         (in_user[2]),
    .in_early        (in_early[2]),
    .ref_valid       (ref_share_valid),
    .ref_data        (ref_share_data),
    .ref_take        (ref_share_take),
    .pusch_abort     (pusch_abort),
    .error_ahead     (pusch0_error || pusch1_error),
    .frame_error     (ref_error),
    .evt_frame_error (evt_frame_error[2])
  );

endmodule

// registers of one mapper, with and without the answer
`define MAPPER_ANSWER(m) {m.state, m.answered, m.done}
`define MAPPER_REST(m) {m.own_finished, m.keep, m.dmrs, m.ptrs, m.ptrs_k4, m.two_ports, m.port2, m.slot, m.third, \
  m.group, m.prbs_left, m.prb, m.word, m.odd_word, m.ref_index, m.read_index, m.half_low, m.half_high, m.out_active, \
  m.write_high, m.fill, m.u_frame.remaining, m.u_frame.slot_known, m.u_frame.align, m.u_frame.stopped, m.u_frame.error, m.u_frame.beat_seen, \
  m.u_write_port.wr_req, m.u_write_port.skid_valid, m.u_write_port.wr_data, m.u_write_port.wr_bank, \
  m.u_write_port.wr_row, m.u_write_port.wr_last, m.u_write_port.skid_data, m.u_write_port.skid_bank, \
  m.u_write_port.skid_row, m.u_write_port.skid_last, m.u_map_port.marked, m.u_map_port.unwinding, \
  m.u_map_port.map_valid, m.u_map_port.map_value, m.u_map_port.map_buffer, m.u_map_port.first_prb, \
  m.u_map_port.map_prb}
`define SHARE_REGISTERS(s) {s.slot, s.ref_data, s.head_last, s.state, s.keep, s.due, s.taken, s.head_valid, \
  s.ref_done, s.u_frame.remaining, s.u_frame.slot_known, s.u_frame.align, s.u_frame.stopped, s.u_frame.error, s.u_frame.beat_seen}
`define CONTROL_REGISTERS(c) {c.buffer_state[0], c.buffer_state[1], c.done_seen, c.drain_next}

// Both groups share every input. The first cycle resets, and both start from the same register values.
module ulgb_pusch_answered
  import ulgb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  sym_cmd_t              sym_cmd,
  input  logic                  sym_cmd_valid,
  input  logic                  pucch_done,
  input  logic                  srs_done,
  input  logic                  drain_idle,
  input  logic                  drain_free,
  input  logic [2:0]            in_valid,
  input  logic [2:0]            in_last,
  input  logic [2:0][4:0]       in_user,
  input  logic [2:0]            in_early,
  input  logic                  slot_begun,
  input  logic [2:0][127:0]     in_data,
  input  logic [1:0]            wr_grant
);

  localparam int OUTPUT_BITS = 4 + 3 + 2 + 6 + 16 + 256 + 2 + 2 + 2 + 18 + 3;

  logic [OUTPUT_BITS-1:0] original_out;
  logic [OUTPUT_BITS-1:0] changed_out;

  ulgb_pusch_outputs #(.IDLE_CLEAR(1'b0)) u_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .sym_cmd          (sym_cmd),
    .sym_cmd_valid    (sym_cmd_valid),
    .pucch_done       (pucch_done),
    .srs_done         (srs_done),
    .drain_idle       (drain_idle),
    .drain_free       (drain_free),
    .in_valid         (in_valid),
    .in_last          (in_last),
    .in_user          (in_user),
    .in_early         (in_early),
    .slot_begun       (slot_begun),
    .in_data          (in_data),
    .wr_grant         (wr_grant),
    .sym_issue_ok     (original_out[0]),
    .sym_issue_buffer (original_out[1]),
    .drain_start      (original_out[2]),
    .drain_buffer     (original_out[3]),
    .in_ready         (original_out[6:4]),
    .wr_req           (original_out[8:7]),
    .wr_bank          (original_out[14:9]),
    .wr_row           (original_out[30:15]),
    .wr_data          (original_out[286:31]),
    .map_valid        (original_out[288:287]),
    .map_value        (original_out[290:289]),
    .map_buffer       (original_out[292:291]),
    .map_prb          (original_out[310:293]),
    .evt_frame_error  (original_out[313:311])
  );

  ulgb_pusch_outputs #(.IDLE_CLEAR(1'b1)) u_changed (
    .clk              (clk),
    .rst_n            (rst_n),
    .sym_cmd          (sym_cmd),
    .sym_cmd_valid    (sym_cmd_valid),
    .pucch_done       (pucch_done),
    .srs_done         (srs_done),
    .drain_idle       (drain_idle),
    .drain_free       (drain_free),
    .in_valid         (in_valid),
    .in_last          (in_last),
    .in_user          (in_user),
    .in_early         (in_early),
    .slot_begun       (slot_begun),
    .in_data          (in_data),
    .wr_grant         (wr_grant),
    .sym_issue_ok     (changed_out[0]),
    .sym_issue_buffer (changed_out[1]),
    .drain_start      (changed_out[2]),
    .drain_buffer     (changed_out[3]),
    .in_ready         (changed_out[6:4]),
    .wr_req           (changed_out[8:7]),
    .wr_bank          (changed_out[14:9]),
    .wr_row           (changed_out[30:15]),
    .wr_data          (changed_out[286:31]),
    .map_valid        (changed_out[288:287]),
    .map_value        (changed_out[290:289]),
    .map_buffer       (changed_out[292:291]),
    .map_prb          (changed_out[310:293]),
    .evt_frame_error  (changed_out[313:311])
  );

  // The descriptor engine sees equal outputs as long as the proof holds, so its command rule is taken from the
  // original copy.
  ulgb_command_rule_check u_command_rule (
    .clk              (clk),
    .rst_n            (rst_n),
    .sym_issue_ok     (u_original.sym_issue_ok),
    .sym_issue_buffer (u_original.sym_issue_buffer),
    .sym_cmd_valid    (sym_cmd_valid),
    .sym_cmd_buffer   (sym_cmd.buffer),
    .assumed          (1'b1)
  );

  // original group state
  logic reset_done = 1'b0;
  logic filling;
  logic running0;
  logic running1;
  logic aborting0;
  logic aborting1;
  logic idle1;
  logic answered0;
  logic answered1;
  logic share_running;
  logic stream_active;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  assign filling = |u_original.u_symbol_ctrl.filling;
  assign running0 = u_original.u_pusch0_mapper.u_mapper_check.running;
  assign running1 = u_original.g_layer1.u_pusch1_mapper.u_mapper_check.running;
  assign aborting0 = u_original.u_pusch0_mapper.u_mapper_check.aborting;
  assign aborting1 = u_original.g_layer1.u_pusch1_mapper.u_mapper_check.aborting;
  assign idle1 = u_original.g_layer1.u_pusch1_mapper.u_mapper_check.idle;
  assign answered0 = u_original.u_pusch0_mapper.answered;
  assign answered1 = u_original.g_layer1.u_pusch1_mapper.answered;
  assign share_running = u_original.u_ref_share.u_share_check.running;
  assign stream_active = u_original.u_pusch0_mapper.u_frame.remaining != 11'd0
                      || u_original.g_layer1.u_pusch1_mapper.u_frame.remaining != 11'd0
                      || u_original.u_ref_share.u_frame.remaining != 11'd0;

  // invariants of the original group, as in the abort proof
  always_comb begin
    if (reset_done) begin
      assert (!(running0 || (aborting0 && !answered0)) || (filling && !u_original.u_symbol_ctrl.done_seen[0]));
      assert (!(running1 || (aborting1 && !answered1)) || (filling && !u_original.u_symbol_ctrl.done_seen[1]));
      assert (!(aborting0 && answered0) || (aborting1 && !answered1));
      assert (!(aborting1 && answered1) || (aborting0 && !answered0));
      assert (!share_running || ((running0 || aborting0) && !answered0
                                 && !u_original.u_pusch0_mapper.g_ref_wait.ref_seen && !u_original.u_ref_share.ref_done));
      assert (!stream_active || (!aborting0 && !aborting1));
      assert (!sym_cmd_valid || (!filling && !running0 && !running1 && !aborting0 && !aborting1 && !share_running));
    end
  end

  // layer 1 of both copies
  logic [1:0] original_state;
  logic [1:0] changed_state;
  logic       original_answered;
  logic       changed_answered;
  logic       original_done;
  logic       changed_done;
  logic       differs;
  logic       port_empty;
  logic       done_held;
  logic       layer0_owes;

  assign original_state = u_original.g_layer1.u_pusch1_mapper.state;
  assign changed_state = u_changed.g_layer1.u_pusch1_mapper.state;
  assign original_answered = u_original.g_layer1.u_pusch1_mapper.answered;
  assign changed_answered = u_changed.g_layer1.u_pusch1_mapper.answered;
  assign original_done = u_original.g_layer1.u_pusch1_mapper.done;
  assign changed_done = u_changed.g_layer1.u_pusch1_mapper.done;
  assign differs = `MAPPER_ANSWER(u_original.g_layer1.u_pusch1_mapper) != `MAPPER_ANSWER(u_changed.g_layer1.u_pusch1_mapper);
  assign port_empty = !u_original.g_layer1.u_pusch1_mapper.u_write_port.wr_req
                   && !u_original.g_layer1.u_pusch1_mapper.u_write_port.skid_valid;
  assign done_held = u_original.u_symbol_ctrl.done_seen[1];
  assign layer0_owes = aborting0 && !answered0;

  // registers equal between the copies
  logic [5:0] same;

  always_comb begin
    same[0] = `CONTROL_REGISTERS(u_original.u_symbol_ctrl) == `CONTROL_REGISTERS(u_changed.u_symbol_ctrl);
    same[1] = `SHARE_REGISTERS(u_original.u_ref_share) == `SHARE_REGISTERS(u_changed.u_ref_share);
    same[2] = `MAPPER_ANSWER(u_original.u_pusch0_mapper) == `MAPPER_ANSWER(u_changed.u_pusch0_mapper);
    same[3] = `MAPPER_REST(u_original.u_pusch0_mapper) == `MAPPER_REST(u_changed.u_pusch0_mapper)
           && u_original.u_pusch0_mapper.g_ref_wait.ref_seen == u_changed.u_pusch0_mapper.g_ref_wait.ref_seen;
    same[4] = `MAPPER_REST(u_original.g_layer1.u_pusch1_mapper) == `MAPPER_REST(u_changed.g_layer1.u_pusch1_mapper);
    same[5] = !differs;
  end

  // The changed layer 1 may lag behind the original one only in its answer. It clears answered while idle,
  // stays in its abort until the original layer 0 leaves its own, and then answers done for a symbol whose done
  // set already holds layer 1.
  always_comb begin
    if (!reset_done) begin
      assume (&same);
    end else begin
      assert (&same[4:0]);
      assert (!changed_answered || original_answered);
      assert (original_state == changed_state || (original_state == 2'd0 && changed_state == 2'd2));
      assert (original_done == changed_done || (changed_done && original_state == 2'd0 && changed_state == 2'd0));
      assert (!differs || port_empty);
      assert (!(differs && changed_state == 2'd2) || (layer0_owes && done_held));
      assert (!(changed_done && !original_done) || done_held);

      // layer 1 held in the done set while layer 0 owes its answer
      assert (!(answered1 && (running0 || layer0_owes)) || done_held || original_done);
    end
  end

  // outputs equal in every cycle
  always_comb begin
    assert (original_out == changed_out);
  end

endmodule
