// Copy of ulgb_pusch_mapper with mutant 97 in: answered is cleared in every idle cycle. With UNCHANGED
// defined it must equal the RTL, which pusch_answered_copy.ys proves.
module ulgb_pusch_mapper_idle_clear
  import ulgb_pkg::*;
#(
  parameter int LAYER = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // symbol command
  input  sym_cmd_t     sym_cmd,
  input  logic         sym_cmd_valid,
  input  logic         slot_begun,
  output logic         done,

  // stream from the input FIFO
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic [4:0]   in_user,
  input  logic         in_early,

  // reference word
  input  logic         ref_valid,
  input  logic [127:0] ref_data,
  output logic         ref_take,
  input  logic         ref_done,

  // group abort
  input  logic         pusch_abort,
  input  logic         error_ahead,
  input  logic         peer_unwinding,
  output logic         unwinding,

  // grid write
  output logic         wr_req,
  output logic [2:0]   wr_bank,
  output logic [7:0]   wr_row,
  output logic [127:0] wr_data,
  input  logic         wr_grant,

  // PRB map
  output logic         map_valid,
  output logic         map_value,
  output logic         map_buffer,
  output logic [8:0]   map_prb,

  output logic         frame_error,
  output logic         evt_frame_error
);

  typedef enum logic [1:0] {
    MAPPER_IDLE,
    MAPPER_RUN,
    MAPPER_ABORT
  } mapper_state_t;

  mapper_state_t state;
  logic          answered;
  logic          own_finished;
  logic          command;
  logic          new_slot;

  // command fields
  logic          keep;
  logic          dmrs;
  logic          ptrs;
  logic          ptrs_k4;
  logic          two_ports;
  logic          port2;
  logic [3:0]    slot;

  // counts of the new symbol
  logic          layer_alloc;
  logic [10:0]   triple_length;
  logic [9:0]    triple_start;
  logic [8:0]    ptrs_prbs;
  logic [9:0]    ptrs_re_count;
  logic [10:0]   word_count;
  logic          run;

  // output position
  logic          out_active;
  logic [1:0]    third;
  logic [1:0]    group;
  logic [8:0]    prbs_left;
  logic [8:0]    prb;
  logic [9:0]    word;
  logic          odd_word;
  logic [1:0]    ref_index;

  // RE buffer
  logic [127:0]  half_low;
  logic [127:0]  half_high;
  logic [2:0]    read_index;
  logic          write_high;
  logic [3:0]    fill;

  // word building
  logic          ptrs_prb;
  logic          port0_here;
  logic          port1_here;
  logic          own_here;
  logic [2:0]    data_count;
  logic [2:0]    special_count;
  logic          need_ref;
  logic          last_out;
  logic          last_ptrs_prb;
  logic          ref_last_use;
  logic          fire;
  logic          port_space;
  logic [3:0]    fill_after;
  logic [31:0]   buffered [8];
  logic [2:0]    index [4];
  logic [31:0]   ref_re;
  logic [31:0]   first_re;
  logic [31:0]   second_re;
  logic [127:0]  data_word;
  logic [127:0]  dmrs_word;

  // framing
  logic          stopped;
  logic          space;
  logic          take;
  logic          take_last;
  logic          last_stored;
  logic          drained;
  logic          own_event;
  logic          ref_finished;

  assign command = sym_cmd_valid && state == MAPPER_IDLE;
  assign new_slot = sym_cmd_valid && sym_cmd.symbol == 4'd0;

  // command
  always_ff @(posedge clk) begin
    if (command) begin
      dmrs <= sym_cmd.pusch_dmrs;
      ptrs <= sym_cmd.pusch_ptrs && !sym_cmd.pusch_dmrs;
      ptrs_k4 <= sym_cmd.ptrs_k4;
      two_ports <= sym_cmd.ptrs_two_ports;
      port2 <= sym_cmd.l1_port2;
      slot <= sym_cmd.slot;
    end
  end

  // word counts of the new symbol, taken from the command register
  assign layer_alloc = sym_cmd.pusch.alloc && (LAYER == 0 || sym_cmd.pusch_two_layers);
  assign triple_length = {1'b0, sym_cmd.pusch.len, 1'b0} + {2'b00, sym_cmd.pusch.len};
  assign triple_start = {sym_cmd.pusch.start, 1'b0} + {1'b0, sym_cmd.pusch.start};
  assign ptrs_prbs = sym_cmd.ptrs_k4 ? 9'((10'(sym_cmd.pusch.len) + 10'd3) >> 2)
                                     : 9'((10'(sym_cmd.pusch.len) + 10'd1) >> 1);
  assign ptrs_re_count = sym_cmd.ptrs_two_ports ? {ptrs_prbs, 1'b0} : {1'b0, ptrs_prbs};
  assign word_count = (sym_cmd.pusch_ptrs && !sym_cmd.pusch_dmrs) ? triple_length - 11'(ptrs_re_count >> 2)
                                                                 : triple_length;
  assign run = layer_alloc && sym_cmd.pusch.len != 9'd0 && (!stopped || new_slot);

  // special subcarriers of the current grid word
  assign ptrs_prb = ptrs && group == 2'd0;
  assign port0_here = ptrs_prb && third == 2'd0;
  assign port1_here = ptrs_prb && two_ports && (port2 ? third == 2'd1 : third == 2'd0);
  assign own_here = (LAYER == 0) ? port0_here : port1_here;
  assign special_count = 3'(port0_here) + 3'(port1_here);
  assign data_count = dmrs ? 3'd0 : 3'd4 - special_count;
  assign need_ref = dmrs || own_here;
  assign last_out = prbs_left == 9'd1 && third == 2'd2;
  assign last_ptrs_prb = ptrs_k4 ? prbs_left <= 9'd4 : prbs_left <= 9'd2;
  assign ref_last_use = two_ports ? ref_index[1] : ref_index == 2'd3;

  assign fire = state == MAPPER_RUN && out_active && !pusch_abort && port_space
             && 4'(data_count) <= fill && (!need_ref || ref_valid);
  assign ref_take = fire && need_ref && (dmrs ? odd_word || last_out : ref_last_use || last_ptrs_prb);

  // RE buffer space for the next stream word
  assign fill_after = fire ? fill - 4'(data_count) : fill;
  assign space = !keep || fill_after <= 4'd4;

  // data word with PTRS subcarriers
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      buffered[e] = half_low[32*e +: 32];
      buffered[e + 4] = half_high[32*e +: 32];
    end

    index[0] = read_index;
    index[1] = read_index + (port0_here ? 3'd0 : 3'd1);
    index[2] = read_index + (port0_here ? 3'd1 : 3'd2);
    index[3] = read_index + 3'd3 - special_count;
    ref_re = ref_data[32*ref_index +: 32];

    data_word[31:0] = buffered[index[0]];
    if (port0_here) begin
      data_word[31:0] = (LAYER == 0) ? ref_re : 32'd0;
    end
    data_word[63:32] = buffered[index[1]];
    data_word[95:64] = buffered[index[2]];
    if (port1_here) begin
      data_word[95:64] = (LAYER == 1) ? ref_re : 32'd0;
    end
    data_word[127:96] = buffered[index[3]];
  end

  // DMRS word, CDM group 1 for DMRS port 2 and the cover code for port 1
  assign first_re = odd_word ? ref_data[95:64] : ref_data[31:0];
  assign second_re = odd_word ? ref_data[127:96] : ref_data[63:32];

  always_comb begin
    if (LAYER == 0) begin
      dmrs_word = {32'd0, second_re, 32'd0, first_re};
    end else if (port2) begin
      dmrs_word = {second_re, 32'd0, first_re, 32'd0};
    end else begin
      dmrs_word = {32'd0, saturated_negate(second_re[31:16]), saturated_negate(second_re[15:0]), 32'd0, first_re};
    end
  end

  function automatic logic [15:0] saturated_negate(input logic [15:0] value);
    return (value == 16'h8000) ? 16'h7fff : 16'(-value);
  endfunction

  // output position
  always_ff @(posedge clk) begin
    if (command) begin
      third <= 2'd0;
      group <= 2'd0;
      prbs_left <= sym_cmd.pusch.len;
      prb <= sym_cmd.pusch.start;
      word <= triple_start;
      odd_word <= 1'b0;
      ref_index <= 2'(LAYER);
      read_index <= 3'd0;
    end else if (fire) begin
      word <= word + 1'b1;
      odd_word <= !odd_word;
      read_index <= read_index + data_count;
      if (own_here) begin
        ref_index <= ref_index + (two_ports ? 2'd2 : 2'd1);
      end
      if (third == 2'd2) begin
        third <= 2'd0;
        prb <= prb + 1'b1;
        prbs_left <= prbs_left - 1'b1;
        if (ptrs_k4 ? group == 2'd3 : group == 2'd1) begin
          group <= 2'd0;
        end else begin
          group <= group + 1'b1;
        end
      end else begin
        third <= third + 1'b1;
      end
    end
  end

  // RE buffer
  always_ff @(posedge clk) begin
    if (take && keep && !write_high) begin
      half_low <= in_data;
    end

    if (take && keep && write_high) begin
      half_high <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      write_high <= 1'b0;
      fill <= '0;
    end else if (command) begin
      out_active <= run && sym_cmd.pusch.keep;
      write_high <= 1'b0;
      fill <= '0;
    end else begin
      if (fire && last_out) begin
        out_active <= 1'b0;
      end

      if (take && keep) begin
        write_high <= !write_high;
        fill <= fill_after + 4'd4;
      end else begin
        fill <= fill_after;
      end
    end
  end

  // stream framing, one error counted per stop of the group
  assign evt_frame_error = frame_error && !error_ahead;

  ulgb_stream_frame u_frame (
    .clk         (clk),
    .rst_n       (rst_n),
    .new_slot    (new_slot),
    .start       (command && run && !sym_cmd.pusch_dmrs),
    .count       (word_count),
    .slot        (slot),
    .group_abort (pusch_abort),
    .space       (space),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_last     (in_last),
    .in_user     (in_user),
    .in_early    (in_early),
    .slot_begun  (slot_begun),
    .take        (take),
    .take_last   (take_last),
    .stopped     (stopped),
    .error       (frame_error)
  );

  ulgb_write_port u_write_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (fire),
    .push_data   (dmrs ? dmrs_word : data_word),
    .push_bank   (word[2:0]),
    .push_row    ({map_buffer, word[9:3]}),
    .push_last   (last_out),
    .space       (port_space),
    .last_stored (last_stored),
    .drained     (drained),
    .wr_req      (wr_req),
    .wr_bank     (wr_bank),
    .wr_row      (wr_row),
    .wr_data     (wr_data),
    .wr_grant    (wr_grant)
  );

  ulgb_map_port u_map_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (command),
    .buffer      (sym_cmd.buffer),
    .range_start (sym_cmd.pusch.start),
    .mark        (fire && third == 2'd0),
    .mark_prb    (prb),
    .unwind      (pusch_abort && state != MAPPER_ABORT),
    .unwinding   (unwinding),
    .map_valid   (map_valid),
    .map_value   (map_value),
    .map_buffer  (map_buffer),
    .map_prb     (map_prb)
  );

  // symbol progress and done
  assign own_event = keep ? last_stored : take_last;

  // Layer 0 answers only once the reference stream is through with the symbol. Layer 1 need not wait, because
  // it owes words only when layer 0 does.
  if (LAYER == 0) begin : g_ref_wait
    logic ref_seen;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ref_seen <= 1'b0;
      end else if (command) begin
        ref_seen <= 1'b0;
      end else if (ref_done) begin
        ref_seen <= 1'b1;
      end
    end

    assign ref_finished = ref_seen || ref_done;
  end else begin : g_no_ref_wait
    assign ref_finished = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= MAPPER_IDLE;
      answered <= 1'b1;
      own_finished <= 1'b0;
      keep <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;

      if (pusch_abort && state != MAPPER_ABORT) begin
        state <= MAPPER_ABORT;
      end else begin
        case (state)
          MAPPER_IDLE: begin
`ifndef UNCHANGED
            answered <= 1'b0;
`endif
            if (sym_cmd_valid) begin
              state <= MAPPER_RUN;
              answered <= 1'b0;
              keep <= sym_cmd.pusch.keep;
              own_finished <= !(run && (sym_cmd.pusch.keep || !sym_cmd.pusch_dmrs));
            end
          end

          MAPPER_RUN: begin
            if ((own_finished || own_event) && ref_finished) begin
              state <= MAPPER_IDLE;
              answered <= 1'b1;
              done <= 1'b1;
            end else if (own_event) begin
              own_finished <= 1'b1;
            end
          end

          default: begin
            if (answered && !unwinding) begin
              state <= MAPPER_IDLE;
            end else if (!unwinding && !peer_unwinding && drained && ref_finished) begin
              state <= MAPPER_IDLE;
              answered <= 1'b1;
              done <= 1'b1;
            end
          end
        endcase
      end
    end
  end

endmodule
