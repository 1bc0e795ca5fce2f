// AXI4-Stream source that plays one stream file of a test case

module ulgb_tb_source #(
  parameter int DATA_BITS = 128,
  parameter int DEPTH = 65536
) (
  input  logic                 clk,
  input  logic                 tready,
  output logic                 tvalid,
  output logic [DATA_BITS-1:0] tdata,
  output logic                 tlast,
  output logic [4:0]           tuser,

  // words that may be offered, and the share of cycles left idle
  input  int                   limit,
  input  int                   gap_percent,
  input  int unsigned          seed,

  // random tuser[4:1] on words that do not start a slot, where it is ignored
  input  logic                 scramble_user,

  // words taken so far
  output int                   sent
);

  // file line: {2'b0, tlast, tuser[4:0], tdata}
  logic [DATA_BITS+7:0] words [0:DEPTH-1];
  int count = 0;
  int gap = 0;
  int unsigned random_state = 1;
  logic seeded = 1'b0;

  // The count comes from counts.hex, since a stream with no words still has a one-line file.
  task automatic load(input string path, input int words_in_file, output bit ok);
    int fd;

    ok = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return;
    end
    $fclose(fd);
    if (words_in_file < 0 || words_in_file > DEPTH) begin
      return;
    end
    $readmemh(path, words);
    count = words_in_file;
    ok = 1'b1;
  endtask

  // a word put in ahead of word index, before the run starts
  task automatic insert(input int index, input logic [DATA_BITS+7:0] value, output bit ok);
    ok = (count < DEPTH && index >= 0 && index <= count);
    if (!ok) begin
      return;
    end
    for (int i = count; i > index; i--) begin
      words[i] = words[i - 1];
    end
    words[index] = value;
    count = count + 1;
  endtask

  function automatic logic [DATA_BITS+7:0] word(input int index);
    return words[index];
  endfunction

  // xorshift32, so runs repeat in every simulator
  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value;

    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
    tuser = '0;
    sent = 0;
  end

  always @(posedge clk) begin
    int next_index;
    int unsigned state;
    logic offer;

    state = random_state;
    if (!seeded) begin
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) begin
        state = 1;
      end
      seeded <= 1'b1;
    end

    next_index = sent;
    if (tvalid && tready) begin
      next_index = sent + 1;
      sent <= next_index;
    end

    // a word once offered stays until it is taken
    if (!(tvalid && !tready)) begin
      offer = 1'b0;
      state = next_random(state);
      if (gap > 0) begin
        gap <= gap - 1;
      end else if (next_index < count && next_index < limit) begin
        if (gap_percent > 0 && (state % 100) < gap_percent) begin
          gap <= (state >> 8) % 6;
        end else begin
          offer = 1'b1;
        end
      end

      tvalid <= offer;
      if (offer) begin
        tdata <= words[next_index][DATA_BITS-1:0];
        tuser <= words[next_index][DATA_BITS+4:DATA_BITS];
        if (scramble_user && !words[next_index][DATA_BITS]) begin
          tuser[4:1] <= 4'(state >> 20);
        end
        tlast <= words[next_index][DATA_BITS+5];
      end else begin
        tdata <= '0;
        tuser <= '0;
        tlast <= 1'b0;
      end
    end
    random_state <= state;
  end

endmodule
