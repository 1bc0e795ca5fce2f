// Symbol buffer control. Each of the two grid buffers is free, filling, full or draining. A buffer fills from the
// command that names it until every mapper has answered done, and full buffers go to the drain in the order they
// were filled.
module ulgb_symbol_ctrl (
  input  logic clk,
  input  logic rst_n,

  // symbol commands
  input  logic sym_cmd_valid,
  input  logic sym_cmd_buffer,
  input  logic sym_cmd_first,
  output logic sym_issue_ok,
  output logic sym_issue_buffer,

  // mappers
  input  logic pusch0_done,
  input  logic pusch1_done,
  input  logic pucch_done,
  input  logic srs_done,

  // drain
  input  logic drain_idle,
  output logic drain_start,
  output logic drain_buffer,
  output logic drain_first,
  input  logic drain_free
);

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FILLING,
    BUFFER_FULL,
    BUFFER_DRAINING
  } buffer_state_t;

  buffer_state_t buffer_state [2];
  logic [3:0]    done_seen;
  logic [3:0]    done_now;
  logic          all_done;
  logic          drain_next;
  logic [1:0]    free;
  logic [1:0]    filling;
  logic [1:0]    full;
  logic [1:0]    turns_full;
  logic [1:0]    first_symbol;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      free[b] = buffer_state[b] == BUFFER_FREE;
      filling[b] = buffer_state[b] == BUFFER_FILLING;
      full[b] = buffer_state[b] == BUFFER_FULL;
    end
  end

  // issue
  assign sym_issue_ok = !(|filling) && |free && !sym_cmd_valid;
  assign sym_issue_buffer = !free[0];

  // done pulses
  assign done_now = done_seen | {srs_done, pucch_done, pusch1_done, pusch0_done};
  assign all_done = &done_now;
  assign turns_full = filling & {2{all_done}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 4'b0000;
    end else if (sym_cmd_valid || all_done) begin
      done_seen <= 4'b0000;
    end else begin
      done_seen <= done_now;
    end
  end

  // drain
  assign drain_start = full[drain_next] && drain_idle;
  assign drain_buffer = drain_next;
  assign drain_first = first_symbol[drain_next];

  // symbol 0 of a slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_symbol <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (sym_cmd_valid && sym_cmd_buffer == 1'(b)) begin
          first_symbol[b] <= sym_cmd_first;
        end
      end
    end
  end

  // The buffer that turns full drains next unless the other one is full and still waiting, and that one goes
  // next once the drain takes the other.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_next <= 1'b0;
    end else if (turns_full[0] && !(full[1] && !drain_start)) begin
      drain_next <= 1'b0;
    end else if (turns_full[1] && !(full[0] && !drain_start)) begin
      drain_next <= 1'b1;
    end else if (drain_start) begin
      drain_next <= !drain_next;
    end
  end

  // buffer states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
    end else begin
      for (int b = 0; b < 2; b++) begin
        case (buffer_state[b])
          BUFFER_FREE: begin
            if (sym_cmd_valid && sym_cmd_buffer == 1'(b)) begin
              buffer_state[b] <= BUFFER_FILLING;
            end
          end
          BUFFER_FILLING: begin
            if (all_done) begin
              buffer_state[b] <= BUFFER_FULL;
            end
          end
          BUFFER_FULL: begin
            if (drain_start && drain_buffer == 1'(b)) begin
              buffer_state[b] <= BUFFER_DRAINING;
            end
          end
          BUFFER_DRAINING: begin
            if (drain_free) begin
              buffer_state[b] <= BUFFER_FREE;
            end
          end
        endcase
      end
    end
  end

endmodule
