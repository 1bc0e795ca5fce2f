// Head of the reference stream, shared by both PUSCH mappers. A word of a kept DMRS or PTRS symbol is held until
// every layer due to take REs from it has taken it, and the words of a dropped or rejected symbol are taken and
// discarded. The stream is checked like the others and stops with the PUSCH group.
module ulgb_ref_share
  import ulgb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // symbol command
  input  sym_cmd_t     sym_cmd,
  input  logic         sym_cmd_valid,
  input  logic         slot_begun,
  output logic         ref_done,

  // stream from the input FIFO
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic [4:0]   in_user,
  input  logic         in_early,

  // reference word, bit 0 for layer 0
  output logic [1:0]   ref_valid,
  output logic [127:0] ref_data,
  input  logic [1:0]   ref_take,

  // group abort
  input  logic         pusch_abort,
  input  logic         error_ahead,

  output logic         frame_error,
  output logic         evt_frame_error
);

  typedef enum logic [1:0] {
    SHARE_IDLE,
    SHARE_RUN
  } share_state_t;

  share_state_t state;
  logic         command;
  logic         new_slot;
  logic         keep;
  logic [3:0]   slot;
  logic [1:0]   due;
  logic [1:0]   taken;
  logic         head_valid;
  logic         head_last;
  logic         release_head;
  logic [10:0]  triple_length;
  logic [8:0]   ptrs_prbs;
  logic [9:0]   ptrs_re_count;
  logic [10:0]  word_count;
  logic         ptrs;
  logic         run;
  logic         stopped;
  logic         space;
  logic         take;
  logic         take_last;

  assign command = sym_cmd_valid && state == SHARE_IDLE;
  assign new_slot = sym_cmd_valid && sym_cmd.symbol == 4'd0;

  always_ff @(posedge clk) begin
    if (command) begin
      slot <= sym_cmd.slot;
    end
  end

  // reference words owed, taken from the command register
  assign ptrs = sym_cmd.pusch_ptrs && !sym_cmd.pusch_dmrs;
  assign triple_length = {1'b0, sym_cmd.pusch.len, 1'b0} + {2'b00, sym_cmd.pusch.len};
  assign ptrs_prbs = sym_cmd.ptrs_k4 ? 9'((10'(sym_cmd.pusch.len) + 10'd3) >> 2)
                                     : 9'((10'(sym_cmd.pusch.len) + 10'd1) >> 1);
  assign ptrs_re_count = sym_cmd.ptrs_two_ports ? {ptrs_prbs, 1'b0} : {1'b0, ptrs_prbs};
  assign word_count = sym_cmd.pusch_dmrs ? (triple_length + 11'd1) >> 1 : 11'((ptrs_re_count + 10'd3) >> 2);
  assign run = sym_cmd.pusch.alloc && sym_cmd.pusch.len != 9'd0 && (sym_cmd.pusch_dmrs || ptrs)
            && (!stopped || new_slot);

  // head word
  assign release_head = head_valid && !pusch_abort && &(taken | ref_take | ~due);
  assign ref_valid = {2{head_valid}} & due & ~taken;
  assign space = !keep || !head_valid || release_head;

  always_ff @(posedge clk) begin
    if (take && keep) begin
      ref_data <= in_data;
      head_last <= take_last;
    end
  end

  // stream framing, one error counted per stop of the group
  assign evt_frame_error = frame_error && !error_ahead;

  ulgb_stream_frame u_frame (
    .clk         (clk),
    .rst_n       (rst_n),
    .new_slot    (new_slot),
    .start       (command && run),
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

  // symbol progress and done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SHARE_IDLE;
      keep <= 1'b0;
      due <= 2'b00;
      taken <= 2'b00;
      head_valid <= 1'b0;
      ref_done <= 1'b0;
    end else begin
      ref_done <= 1'b0;

      if (take && keep) begin
        head_valid <= 1'b1;
        taken <= 2'b00;
      end else if (release_head || pusch_abort) begin
        head_valid <= 1'b0;
        taken <= 2'b00;
      end else begin
        taken <= taken | (ref_take & due);
      end

      if (pusch_abort && state != SHARE_IDLE) begin
        state <= SHARE_IDLE;
        ref_done <= 1'b1;
      end else begin
        case (state)
          SHARE_IDLE: begin
            if (sym_cmd_valid) begin
              keep <= sym_cmd.pusch.keep;
              due <= {sym_cmd.pusch_dmrs ? sym_cmd.pusch_two_layers : sym_cmd.ptrs_two_ports, 1'b1};
              if (run) begin
                state <= SHARE_RUN;
              end else begin
                ref_done <= 1'b1;
              end
            end
          end

          default: begin
            if (keep ? release_head && head_last : take_last) begin
              state <= SHARE_IDLE;
              ref_done <= 1'b1;
            end
          end
        endcase
      end
    end
  end

endmodule
