// Drain of the grid. It reads a full buffer's 819 words from both layers in lockstep, one request a cycle, and
// takes the PRB-written bits of each word with its request. A word waits in its bank's capture register until the
// east output register takes it, and a bank gets its next read only after its previous word has left, so eight
// words at most are in flight and ifft_tready only enables registers.
module ulgb_drain
  import ulgb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // symbol control
  input  logic                        drain_start,
  input  logic                        drain_buffer,
  input  logic                        drain_first,
  output logic                        drain_idle,
  output logic                        drain_free,

  // read request to both crossbars
  output logic                        rd_req,
  output logic [2:0]                  rd_bank,
  output logic [7:0]                  rd_row,

  // PRB map
  output logic                        map_rd_buffer,
  output logic [8:0]                  map_rd_prb,
  input  logic [1:0]                  map_bits,
  output logic                        map_clear,
  output logic                        map_clear_buffer,

  // capture registers of layers 0 and 1
  input  logic [NUM_BANKS-1:0][127:0] cap_data0,
  input  logic [NUM_BANKS-1:0][127:0] cap_data1,

  // IFFT stream
  output logic                        ifft_tvalid,
  input  logic                        ifft_tready,
  output logic [255:0]                ifft_tdata,
  output logic                        ifft_tlast,
  output logic                        ifft_tuser,

  output logic                        evt_symbol,
  output logic                        slot_begun
);

  localparam logic [9:0] LAST_WORD = 10'(WORDS_PER_SYMBOL - 1);

  logic                       active;
  logic                       output_valid;
  logic [9:0]                 word;
  logic                       buffer;
  logic [8:0]                 prb;
  logic [1:0]                 prb_word;
  logic                       last_request;
  logic [2:0]                 next_bank;
  logic                       issue;
  logic [NUM_BANKS-1:0]       issue_bank;
  logic                       read_valid1;
  logic [2:0]                 read_bank1;
  logic                       read_valid2;
  logic [2:0]                 read_bank2;
  logic [NUM_BANKS-1:0]       busy;
  logic [NUM_BANKS-1:0]       captured;
  logic [NUM_BANKS-1:0][1:0]  word_mask;
  logic [NUM_BANKS-1:0]       word_first;
  logic [NUM_BANKS-1:0]       word_last;
  logic [NUM_BANKS-1:0]       head;
  logic                       head_ready;
  logic                       head_first;
  logic                       head_last;
  logic                       output_enable;
  logic                       take;
  logic [127:0]               beat0;
  logic [127:0]               beat1;
  logic                       slot_first;

  // request register
  assign next_bank = word[2:0] + 3'd1;
  assign issue = active && !busy[next_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      rd_req <= 1'b0;
      last_request <= 1'b0;
    end else if (drain_start) begin
      active <= 1'b1;
      rd_req <= 1'b1;
      last_request <= 1'b0;
    end else if (issue) begin
      active <= word != LAST_WORD - 10'd1;
      rd_req <= 1'b1;
      last_request <= word == LAST_WORD - 10'd1;
    end else begin
      rd_req <= 1'b0;
      last_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      buffer <= 1'b0;
      prb <= '0;
      prb_word <= '0;
    end else if (drain_start) begin
      word <= '0;
      buffer <= drain_buffer;
      prb <= '0;
      prb_word <= '0;
    end else if (issue) begin
      word <= word + 10'd1;
      if (prb_word == 2'd2) begin
        prb <= prb + 9'd1;
        prb_word <= 2'd0;
      end else begin
        prb_word <= prb_word + 2'd1;
      end
    end
  end

  assign rd_bank = word[2:0];
  assign rd_row = {buffer, word[9:3]};
  assign map_rd_buffer = buffer;
  assign map_rd_prb = prb;

  // map_clear is high while the last request is out, so the map clears at the edge that takes its bits.
  assign map_clear = last_request;
  assign map_clear_buffer = buffer;
  assign drain_free = last_request;

  // Banks 0 to 2 may still hold the previous symbol's words 816 to 818. A new symbol waits until all three
  // have left, so that its first words never stall behind them once ifft_tready is high again.
  assign drain_idle = !active && !busy[0] && !busy[1] && !busy[2];

  // words in flight
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      issue_bank[b] = drain_start ? b == 0 : issue && int'(next_bank) == b;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
    end else begin
      read_valid1 <= rd_req;
      read_valid2 <= read_valid1;
    end
  end

  always_ff @(posedge clk) begin
    read_bank1 <= rd_bank;
    read_bank2 <= read_bank1;
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[b] <= 1'b0;
      end else if (issue_bank[b]) begin
        busy[b] <= 1'b1;
      end else if (take && head[b]) begin
        busy[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        captured[b] <= 1'b0;
      end else if (read_valid2 && read_bank2 == 3'(b)) begin
        captured[b] <= 1'b1;
      end else if (take && head[b]) begin
        captured[b] <= 1'b0;
      end
    end

    // The bank's previous word has left before this request, so its fields are free.
    always_ff @(posedge clk) begin
      if (rd_req && rd_bank == 3'(b)) begin
        word_mask[b] <= map_bits;
        word_first[b] <= word == '0;
        word_last[b] <= last_request;
      end
    end
  end

  // output register
  assign head_ready = |(head & captured);
  assign head_first = |(head & word_first);
  assign head_last = |(head & word_last);
  assign output_enable = ifft_tready || !output_valid;
  assign take = output_enable && head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      ifft_tuser <= 1'b0;
      ifft_tlast <= 1'b0;
      head <= NUM_BANKS'(1);
    end else if (output_enable) begin
      output_valid <= head_ready;
      ifft_tuser <= head_ready && head_first;
      ifft_tlast <= head_ready && head_last;
      if (head_ready) begin
        head <= head_last ? NUM_BANKS'(1) : {head[NUM_BANKS-2:0], head[NUM_BANKS-1]};
      end
    end
  end

  // ifft_tvalid falls when the reset is asserted, not at the next edge
  assign ifft_tvalid = output_valid && rst_n;

  // 8:1 mux with the zero mask
  always_comb begin
    beat0 = '0;
    beat1 = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      beat0 = beat0 | (cap_data0[b] & {128{head[b] && word_mask[b][0]}});
      beat1 = beat1 | (cap_data1[b] & {128{head[b] && word_mask[b][1]}});
    end
  end

  always_ff @(posedge clk) begin
    if (output_enable) begin
      ifft_tdata <= {beat1, beat0};
    end
  end

  // symbol sent, and first beat of a slot sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_first <= 1'b0;
    end else if (drain_start) begin
      slot_first <= drain_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_symbol <= 1'b0;
      slot_begun <= 1'b0;
    end else begin
      evt_symbol <= output_valid && ifft_tready && ifft_tlast;
      slot_begun <= output_valid && ifft_tready && ifft_tuser && slot_first;
    end
  end

endmodule
