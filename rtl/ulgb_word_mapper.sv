// Mapper of a channel whose words go to the grid unchanged (PUCCH and SRS, layer 0). Word i of a kept symbol goes
// to grid word 3*start + i, a dropped or rejected symbol is taken and discarded, and done follows the last
// write. On a framing error the marks of the symbol are undone and the channel sits out the rest of the slot.
module ulgb_word_mapper
  import ulgb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // symbol command
  input  logic         sym_cmd_valid,
  input  logic         slot_begun,
  input  chan_cmd_t    cmd_channel,
  input  logic         cmd_buffer,
  input  logic [3:0]   cmd_slot,
  input  logic [3:0]   cmd_symbol,
  output logic         done,

  // stream from the input FIFO
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic [4:0]   in_user,
  input  logic         in_early,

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

  output logic         evt_frame_error
);

  typedef enum logic [1:0] {
    MAPPER_IDLE,
    MAPPER_RUN,
    MAPPER_ABORT
  } mapper_state_t;

  mapper_state_t state;
  logic          keep;
  logic [3:0]    slot;
  logic [9:0]    word;
  logic [8:0]    prb;
  logic [1:0]    third;
  logic          command;
  logic          new_slot;
  logic          owe;
  logic [10:0]   word_count;
  logic [9:0]    first_word;
  logic          stopped;
  logic          space;
  logic          port_space;
  logic          take;
  logic          take_last;
  logic          push;
  logic          last_stored;
  logic          drained;
  logic          unwinding;

  assign command = sym_cmd_valid && state == MAPPER_IDLE;
  assign new_slot = sym_cmd_valid && cmd_symbol == 4'd0;
  assign owe = cmd_channel.alloc && cmd_channel.len != 9'd0 && (!stopped || new_slot);
  assign word_count = {1'b0, cmd_channel.len, 1'b0} + {2'b00, cmd_channel.len};
  assign first_word = {cmd_channel.start, 1'b0} + {1'b0, cmd_channel.start};

  // stream framing
  assign space = !keep || port_space;

  ulgb_stream_frame u_frame (
    .clk         (clk),
    .rst_n       (rst_n),
    .new_slot    (new_slot),
    .start       (command && owe),
    .count       (word_count),
    .slot        (slot),
    .group_abort (1'b0),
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
    .error       (evt_frame_error)
  );

  // placement
  assign push = take && keep;

  always_ff @(posedge clk) begin
    if (command) begin
      slot <= cmd_slot;
      word <= first_word;
      prb <= cmd_channel.start;
      third <= 2'd0;
    end else if (push) begin
      word <= word + 1'b1;
      if (third == 2'd2) begin
        third <= 2'd0;
        prb <= prb + 1'b1;
      end else begin
        third <= third + 1'b1;
      end
    end
  end

  ulgb_write_port u_write_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (push),
    .push_data   (in_data),
    .push_bank   (word[2:0]),
    .push_row    ({map_buffer, word[9:3]}),
    .push_last   (take_last),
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
    .buffer      (cmd_buffer),
    .range_start (cmd_channel.start),
    .mark        (push && third == 2'd0),
    .mark_prb    (prb),
    .unwind      (state == MAPPER_RUN && evt_frame_error),
    .unwinding   (unwinding),
    .map_valid   (map_valid),
    .map_value   (map_value),
    .map_buffer  (map_buffer),
    .map_prb     (map_prb)
  );

  // symbol progress and done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= MAPPER_IDLE;
      keep <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        MAPPER_IDLE: begin
          if (sym_cmd_valid) begin
            keep <= cmd_channel.keep;
            if (owe) begin
              state <= MAPPER_RUN;
            end else begin
              done <= 1'b1;
            end
          end
        end

        MAPPER_RUN: begin
          if (evt_frame_error) begin
            state <= MAPPER_ABORT;
          end else if (keep ? last_stored : take_last) begin
            state <= MAPPER_IDLE;
            done <= 1'b1;
          end
        end

        default: begin
          if (!unwinding && drained) begin
            state <= MAPPER_IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
