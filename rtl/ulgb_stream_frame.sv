// Framing of one input stream for the symbol being filled. From the start of each slot until the stream takes a
// word, it discards words that are not a start of slot and starts of slot older than the table's, whether or not
// the stream owes words yet. Once it owes words it takes a start of slot with the table's number, then counts the
// owed words and checks tuser and tlast on each. A framing error stops the stream until the next slot begins, and
// a start of slot that is not taken stays at the head of the stream. A start of slot that reads 7 later and came
// in before the first IFFT beat of the table's slot is stale (its slot is nine before the table's) and discarded.
module ulgb_stream_frame (
  input  logic        clk,
  input  logic        rst_n,

  // symbol control
  input  logic        new_slot,
  input  logic        start,
  input  logic [10:0] count,
  input  logic [3:0]  slot,
  input  logic        group_abort,
  input  logic        space,
  input  logic        slot_begun,

  // stream head
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_last,
  input  logic [4:0]  in_user,
  input  logic        in_early,

  // status
  output logic        take,
  output logic        take_last,
  output logic        stopped,
  output logic        error
);

  logic [10:0] remaining;
  logic        slot_known;
  logic        align;
  logic [3:0]  slot_difference;
  logic        older;
  logic        later;
  logic        beat_seen;
  logic        early;
  logic        stale;
  logic        active;
  logic        final_word;
  logic        discard;
  logic        bad_start;
  logic        error_now;

  // slot number at alignment
  assign slot_difference = in_user[4:1] - slot;
  assign older = slot_difference[3];
  assign later = slot_difference != 4'd0 && !slot_difference[3];

  // The FIFO's early flag counts from the edge of the beat, and slot_begun is high in the cycle after it.
  assign early = !(beat_seen || slot_begun) || in_early;
  assign stale = in_user[0] && slot_difference == 4'd7 && early;

  assign active = remaining != 11'd0;
  assign final_word = remaining == 11'd1;
  assign discard = align && slot_known && (!in_user[0] || older || stale);
  assign bad_start = in_user[0] && (!align || (later && !stale));

  // A stream that owes nothing yet still discards, so a start of slot that the block has passed cannot wait at
  // the head until its 4-bit number looks later or current again.
  assign in_ready = active ? !group_abort && !bad_start && (discard || space) : discard;
  assign take = in_valid && in_ready && !discard;
  assign take_last = take && final_word && in_last;
  assign error_now = (in_valid && active && !group_abort && bad_start) || (take && in_last != final_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      slot_known <= 1'b0;
      align <= 1'b1;
      stopped <= 1'b0;
      error <= 1'b0;
      beat_seen <= 1'b0;
    end else begin
      error <= error_now;

      if (new_slot) begin
        beat_seen <= 1'b0;
      end else if (slot_begun) begin
        beat_seen <= 1'b1;
      end

      if (new_slot) begin
        slot_known <= 1'b1;
        align <= 1'b1;
        stopped <= 1'b0;
      end else if (take) begin
        align <= 1'b0;
      end

      if (group_abort || error_now) begin
        stopped <= 1'b1;
        remaining <= '0;
      end else if (start) begin
        remaining <= count;
      end else if (take) begin
        remaining <= remaining - 1'b1;
      end
    end
  end

endmodule
