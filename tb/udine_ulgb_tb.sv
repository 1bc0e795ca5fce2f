// Self-checking top-level testbench of udine_ulgb, driven by the files of one test case

module udine_ulgb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS_PER_SYMBOL = 819;
  localparam int SYMBOLS_PER_SLOT = 14;
  localparam int BEATS_PER_SLOT = WORDS_PER_SYMBOL * SYMBOLS_PER_SLOT;
  localparam int MAX_TABLES = 32;
  localparam int MAX_BEATS = MAX_TABLES * BEATS_PER_SLOT;
  localparam int MAX_WORDS = 65536;
  localparam int MAX_DESC_WORDS = 4096;

  // ring registers
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_PRIORITY = 8'h01;
  localparam logic [7:0] ADDR_PUSCH_CFG = 8'h02;
  localparam logic [7:0] ADDR_COMMIT = 8'h03;
  localparam logic [7:0] ADDR_STAT_SYMBOLS = 8'h04;
  localparam logic [7:0] ADDR_STAT_DROPS = 8'h05;
  localparam logic [7:0] ADDR_STAT_REJECTS = 8'h06;
  localparam logic [7:0] ADDR_STAT_ERRORS = 8'h07;
  localparam logic [7:0] ADDR_STAT_FLAGS = 8'h08;
  localparam logic [31:0] ID_VALUE = 32'h554C_4742;
  localparam logic [31:0] PRIORITY_RESET = 32'h0000_0009;
  localparam logic [31:0] PRIORITY_MASK = 32'h0000_003F;
  localparam logic [31:0] PUSCH_CFG_MASK = 32'h0000_001F;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // watchdog, in core cycles
  localparam longint STALL_LIMIT = 30000;
  localparam int TAIL_CYCLES = 2000;

  // ring reset held past the core's, in core cycles
  localparam int RING_HOLD_CYCLES = 2000;

  // edges of the fill_cycles figure: full, request, bank input, SRAM, capture, output register, transfer
  localparam int FULL_TO_TRANSFER = 7;
  localparam int DRAIN_BOUND_GAP = 5;

  // stream numbers
  localparam int PUSCH0 = 0;
  localparam int PUSCH1 = 1;
  localparam int REF = 2;
  localparam int PUCCH = 3;
  localparam int SRS = 4;

  //--------------------------------------------------------------------------------------------------------------
  // clocks, resets and test inputs

  real period_ns = 0.941;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  initial begin : core_clock
    int period_ps;
    int high_ps;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // ring clock, 10 ns, its edges away from time 0 and drifting against clk
  initial begin : ring_clock
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  //--------------------------------------------------------------------------------------------------------------
  // design under test

  logic         pusch0_tvalid;
  logic         pusch0_tready;
  logic [127:0] pusch0_tdata;
  logic         pusch0_tlast;
  logic [4:0]   pusch0_tuser;
  logic         pusch1_tvalid;
  logic         pusch1_tready;
  logic [127:0] pusch1_tdata;
  logic         pusch1_tlast;
  logic [4:0]   pusch1_tuser;
  logic         ref_tvalid;
  logic         ref_tready;
  logic [127:0] ref_tdata;
  logic         ref_tlast;
  logic [4:0]   ref_tuser;
  logic         pucch_tvalid;
  logic         pucch_tready;
  logic [127:0] pucch_tdata;
  logic         pucch_tlast;
  logic [4:0]   pucch_tuser;
  logic         srs_tvalid;
  logic         srs_tready;
  logic [127:0] srs_tdata;
  logic         srs_tlast;
  logic [4:0]   srs_tuser;
  logic         desc_tvalid;
  logic         desc_tready;
  logic [63:0]  desc_tdata;
  logic         desc_tlast;
  logic [4:0]   desc_tuser;
  logic         ring_in_valid;
  logic [45:0]  ring_in_data;
  logic         ring_out_valid;
  logic [45:0]  ring_out_data;
  logic         ifft_tvalid;
  logic         ifft_tready = 1'b1;
  logic [255:0] ifft_tdata;
  logic         ifft_tlast;
  logic         ifft_tuser;

  udine_ulgb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pusch0_tvalid  (pusch0_tvalid),
    .pusch0_tready  (pusch0_tready),
    .pusch0_tdata   (pusch0_tdata),
    .pusch0_tlast   (pusch0_tlast),
    .pusch0_tuser   (pusch0_tuser),
    .pusch1_tvalid  (pusch1_tvalid),
    .pusch1_tready  (pusch1_tready),
    .pusch1_tdata   (pusch1_tdata),
    .pusch1_tlast   (pusch1_tlast),
    .pusch1_tuser   (pusch1_tuser),
    .ref_tvalid     (ref_tvalid),
    .ref_tready     (ref_tready),
    .ref_tdata      (ref_tdata),
    .ref_tlast      (ref_tlast),
    .ref_tuser      (ref_tuser),
    .pucch_tvalid   (pucch_tvalid),
    .pucch_tready   (pucch_tready),
    .pucch_tdata    (pucch_tdata),
    .pucch_tlast    (pucch_tlast),
    .pucch_tuser    (pucch_tuser),
    .srs_tvalid     (srs_tvalid),
    .srs_tready     (srs_tready),
    .srs_tdata      (srs_tdata),
    .srs_tlast      (srs_tlast),
    .srs_tuser      (srs_tuser),
    .desc_tvalid    (desc_tvalid),
    .desc_tready    (desc_tready),
    .desc_tdata     (desc_tdata),
    .desc_tlast     (desc_tlast),
    .desc_tuser     (desc_tuser),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ifft_tvalid    (ifft_tvalid),
    .ifft_tready    (ifft_tready),
    .ifft_tdata     (ifft_tdata),
    .ifft_tlast     (ifft_tlast),
    .ifft_tuser     (ifft_tuser)
  );

  //--------------------------------------------------------------------------------------------------------------
  // sources and ring agent

  bit ring_checks_on = 1'b0;
  int stream_limit = 0;
  int window_limit [0:4];
  int hold_limit [0:4];
  int source_limit [0:4];
  int desc_limit = 0;
  int gap_percent = 0;
  logic scramble_user = 1'b0;
  int unsigned seed = 1;
  int sent [0:4];
  int desc_sent;

  ulgb_tb_source #(.DATA_BITS(128), .DEPTH(MAX_WORDS)) u_pusch0 (
    .clk           (clk),
    .tready        (pusch0_tready),
    .tvalid        (pusch0_tvalid),
    .tdata         (pusch0_tdata),
    .tlast         (pusch0_tlast),
    .tuser         (pusch0_tuser),
    .limit         (source_limit[PUSCH0]),
    .gap_percent   (gap_percent),
    .seed          (seed + 32'd11),
    .scramble_user (scramble_user),
    .sent          (sent[PUSCH0])
  );

  ulgb_tb_source #(.DATA_BITS(128), .DEPTH(MAX_WORDS)) u_pusch1 (
    .clk           (clk),
    .tready        (pusch1_tready),
    .tvalid        (pusch1_tvalid),
    .tdata         (pusch1_tdata),
    .tlast         (pusch1_tlast),
    .tuser         (pusch1_tuser),
    .limit         (source_limit[PUSCH1]),
    .gap_percent   (gap_percent),
    .seed          (seed + 32'd22),
    .scramble_user (scramble_user),
    .sent          (sent[PUSCH1])
  );

  ulgb_tb_source #(.DATA_BITS(128), .DEPTH(MAX_WORDS)) u_ref (
    .clk           (clk),
    .tready        (ref_tready),
    .tvalid        (ref_tvalid),
    .tdata         (ref_tdata),
    .tlast         (ref_tlast),
    .tuser         (ref_tuser),
    .limit         (source_limit[REF]),
    .gap_percent   (gap_percent),
    .seed          (seed + 32'd33),
    .scramble_user (scramble_user),
    .sent          (sent[REF])
  );

  ulgb_tb_source #(.DATA_BITS(128), .DEPTH(MAX_WORDS)) u_pucch (
    .clk           (clk),
    .tready        (pucch_tready),
    .tvalid        (pucch_tvalid),
    .tdata         (pucch_tdata),
    .tlast         (pucch_tlast),
    .tuser         (pucch_tuser),
    .limit         (source_limit[PUCCH]),
    .gap_percent   (gap_percent),
    .seed          (seed + 32'd44),
    .scramble_user (scramble_user),
    .sent          (sent[PUCCH])
  );

  ulgb_tb_source #(.DATA_BITS(128), .DEPTH(MAX_WORDS)) u_srs (
    .clk           (clk),
    .tready        (srs_tready),
    .tvalid        (srs_tvalid),
    .tdata         (srs_tdata),
    .tlast         (srs_tlast),
    .tuser         (srs_tuser),
    .limit         (source_limit[SRS]),
    .gap_percent   (gap_percent),
    .seed          (seed + 32'd55),
    .scramble_user (scramble_user),
    .sent          (sent[SRS])
  );

  ulgb_tb_source #(.DATA_BITS(64), .DEPTH(MAX_DESC_WORDS)) u_desc (
    .clk           (clk),
    .tready        (desc_tready),
    .tvalid        (desc_tvalid),
    .tdata         (desc_tdata),
    .tlast         (desc_tlast),
    .tuser         (desc_tuser),
    .limit         (desc_limit),
    .gap_percent   (gap_percent),
    .seed          (seed + 32'd66),
    .scramble_user (scramble_user),
    .sent          (desc_sent)
  );

  ulgb_tb_ring_agent u_ring (
    .ring_clk       (ring_clk),
    .enable         (ring_checks_on),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // one-table limit on desc_
  ulgb_tb_desc_window u_desc_window ();

  // A source offers a word once the run lets it, the window of slots allows it and no test holds it back.
  always_comb begin
    for (int s = 0; s < 5; s++) begin
      source_limit[s] = stream_limit;
      if (window_limit[s] < source_limit[s]) begin
        source_limit[s] = window_limit[s];
      end
      if (hold_limit[s] < source_limit[s]) begin
        source_limit[s] = hold_limit[s];
      end
    end
  end

  //--------------------------------------------------------------------------------------------------------------
  // run settings and case files

  string test_name = "workload";
  int reset_offset_ps = 350;
  string case_name = "";
  int ready_mode = 0;

  logic [31:0] counts [0:7];
  logic [63:0] slot_config [0:MAX_TABLES-1];
  logic [31:0] expected_status [0:6];

  // words that each source may offer before the first IFFT beat (line 0), once table k's first beat has gone
  // (line k + 1), and from the release of a core reset whose first table is k (line n_slots + 1 + k)
  logic [159:0] window_words [0:2*MAX_TABLES];
  int begun_table = -1;
  logic [259:0] expected_beats [0:MAX_BEATS-1];

  int n_desc = 0;
  int n_words [0:4];
  int n_beats = 0;
  int n_slots = 0;
  int n_tables = 0;
  int table_start [0:MAX_TABLES];
  int table_slot [0:MAX_TABLES-1];

  // index of each stream's start of slot, by slot number, -1 where the stream sends nothing in that slot
  int slot_start_word [0:4][0:15];

  // the same by table, with slot numbers counted on across the wrap
  int table_sequence [0:MAX_TABLES-1];
  int table_start_word [0:4][0:MAX_TABLES-1];

  // late tables that the run causes, the end of the case included, and bad tables that it adds
  int expected_late = 1;
  int expected_table_errors = 0;

  //--------------------------------------------------------------------------------------------------------------
  // verdict

  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
      $display("BENCH FAIL test=%s case=%s: %s", test_name, case_name, message);
      $finish;
    end
  endtask

  task automatic note(input string message);
    if (!failed) begin
      $display("%s", message);
    end
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // port rules in the core domain

  // rst_n at the last three edges, newest in bit 0
  logic rst_n_at_last_edge = 1'b1;
  logic [2:0] rst_n_history = 3'b111;
  bit core_checks_on = 1'b0;
  bit in_symbol = 1'b0;
  logic held_valid = 1'b0;
  logic [257:0] held_beat = '0;

  always @(posedge clk) begin
    logic [6:0] readies;

    readies = {ifft_tvalid, pusch0_tready, pusch1_tready, ref_tready, pucch_tready, srs_tready, desc_tready};

    if (core_checks_on) begin
      if ($isunknown({readies, ifft_tlast, ifft_tuser, scan_out[7:0]})) begin
        fail($sformatf("unknown control output: tready and ifft_tvalid %b, ifft_tlast %b, ifft_tuser %b, scan_out %b",
                       readies, ifft_tlast, ifft_tuser, scan_out[7:0]));
      end
      // the core stays in reset through the two edges after rst_n rises
      if (rst_n_history != 3'b111 && readies != 7'd0) begin
        fail($sformatf("core in reset but {ifft_tvalid, pusch0, pusch1, ref, pucch, srs, desc tready} = %b", readies));
      end

      // a presented beat holds until it is taken
      if (held_valid && rst_n_at_last_edge && rst_n) begin
        if (ifft_tvalid !== 1'b1 || {ifft_tuser, ifft_tlast, ifft_tdata} !== held_beat) begin
          fail("ifft beat withdrawn or changed while ifft_tready was low");
        end
      end

      // beats of a symbol follow one per cycle while ifft_tready is high
      if (in_symbol && rst_n_at_last_edge && rst_n && ifft_tready && ifft_tvalid !== 1'b1) begin
        fail("gap inside a symbol with ifft_tready high");
      end
    end

    if (!rst_n_at_last_edge) begin
      core_checks_on <= 1'b1;
    end
    rst_n_at_last_edge <= rst_n;
    rst_n_history <= {rst_n_history[1:0], rst_n};
    held_valid <= ifft_tvalid && !ifft_tready;
    held_beat <= {ifft_tuser, ifft_tlast, ifft_tdata};
  end

  //--------------------------------------------------------------------------------------------------------------
  // port rules in the ring domain

  logic ring_rst_n_at_last_edge = 1'b1;
  logic [2:0] ring_rst_n_history = 3'b111;

  always @(posedge ring_clk) begin
    if (ring_checks_on) begin
      if ($isunknown({ring_out_valid, scan_out[8]})) begin
        fail($sformatf("unknown control output: ring_out_valid %b, scan_out[8] %b", ring_out_valid, scan_out[8]));
      end
      if (ring_rst_n_history != 3'b111 && ring_out_valid) begin
        fail("ring_out_valid high while the ring is in reset");
      end
    end
    if (u_ring.unexpected != 0) begin
      fail($sformatf("ring_out beat %h that no beat asked for", u_ring.unexpected_beat));
    end
    if (!ring_rst_n_at_last_edge) begin
      ring_checks_on <= 1'b1;
    end
    ring_rst_n_at_last_edge <= ring_rst_n;
    ring_rst_n_history <= {ring_rst_n_history[1:0], ring_rst_n};
  end

  //--------------------------------------------------------------------------------------------------------------
  // IFFT sink

  int unsigned ready_state = 1;
  int ready_phase = 0;
  int ready_hole = 0;

  // Low in exactly one cycle of every four, at a random place in each group. Long stalls, when asked for, hold
  // the drain so that both buffers stand full while the other waits.
  int ready_stall = 0;
  bit long_stalls = 1'b0;

  // ifft_tready held low by a test, so that it knows the edge of the next beat ahead
  bit ready_hold = 1'b0;

  always @(posedge clk) begin
    int unsigned state;

    if (ready_mode == 1) begin
      state = ready_state;
      if (ready_stall > 0) begin
        ready_stall <= ready_stall - 1;
        ifft_tready <= 1'b0;
      end else if (ready_phase == 0) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        ready_hole <= state % 4;
        ifft_tready <= (state % 4) != 0;
        if (long_stalls && ((state >> 8) % 128) == 0) begin
          ready_stall <= 50 + (state >> 16) % 400;
        end
      end else begin
        ifft_tready <= ready_phase != ready_hole;
      end
      ready_phase <= (ready_phase + 1) % 4;
      ready_state <= state;
    end else begin
      ifft_tready <= !ready_hold;
    end
  end

  //--------------------------------------------------------------------------------------------------------------
  // IFFT checker

  int next_beat = 0;
  int beats_checked = 0;
  longint last_beat_cycle = 0;

  // After any core reset the output restarts at the first table whose header is taken after it.
  bit restart_pending = 1'b1;
  int restart_table = -1;
  int sent_at_reset [0:4];
  bit reset_seen = 1'b0;

  function automatic string beat_place(input int index);
    int slot;
    int symbol;
    int word;

    slot = index / BEATS_PER_SLOT;
    symbol = (index % BEATS_PER_SLOT) / WORDS_PER_SYMBOL;
    word = index % WORDS_PER_SYMBOL;
    return $sformatf("beat %0d (slot %0d symbol %0d word %0d, PRB %0d)", index, slot, symbol, word, word / 3);
  endfunction

  task automatic check_beat(input int index);
    logic [259:0] expected;
    logic [257:0] got;
    int first_bit;
    int layer;

    expected = expected_beats[index];
    got = {ifft_tuser, ifft_tlast, ifft_tdata};
    if (got !== expected[257:0]) begin
      if (got[257] !== expected[257] || got[256] !== expected[256]) begin
        fail($sformatf("%s: ifft_tuser %b ifft_tlast %b, expected %b %b", beat_place(index), got[257], got[256],
                       expected[257], expected[256]));
      end
      first_bit = 0;
      for (int i = 255; i >= 0; i--) begin
        if (got[i] !== expected[i]) begin
          first_bit = i;
        end
      end
      layer = first_bit / 128;
      fail($sformatf("%s: layer %0d RE %0d differs, got %h expected %h", beat_place(index), layer,
                     (first_bit % 128) / 32, got[128*layer +: 128], expected[128*layer +: 128]));
    end
  endtask

  always @(posedge clk) begin
    int index;

    if (!rst_n) begin
      restart_pending <= 1'b1;
      restart_table <= -1;
      in_symbol <= 1'b0;
    end else if (ifft_tvalid === 1'b1 && ifft_tready) begin
      index = next_beat;
      if (restart_pending) begin
        if (restart_table < 0) begin
          fail("ifft beat after reset before any table was taken");
        end
        index = restart_table * BEATS_PER_SLOT;
        restart_pending <= 1'b0;
      end
      if (index >= n_beats) begin
        fail($sformatf("ifft beat beyond the %0d expected ones", n_beats));
      end
      check_beat(index);
      if (index % BEATS_PER_SLOT == 0 && index / BEATS_PER_SLOT > begun_table) begin
        begun_table <= index / BEATS_PER_SLOT;
      end
      beats_checked <= beats_checked + 1;
      next_beat <= index + 1;
      last_beat_cycle <= cycle;
      in_symbol <= ifft_tlast ? 1'b0 : 1'b1;
    end

    // the first table taken after a reset, and where each stream then stood
    if (rst_n && restart_pending && restart_table < 0 && desc_tvalid && desc_tready) begin
      for (int k = 0; k < n_tables; k++) begin
        if (table_start[k] == desc_sent) begin
          restart_table <= k;
          check_restart(k);
        end
      end
    end
  end

  // A stream that took words of the restart slot before the reset could not realign, so the run would prove nothing.
  task automatic check_restart(input int k);
    int slot_number;

    slot_number = table_slot[k];
    for (int s = 0; s < 5; s++) begin
      if (table_start_word[s][k] >= 0 && sent_at_reset[s] > table_start_word[s][k]) begin
        fail($sformatf("bench: stream %0d had passed the start of table %0d before the core reset", s, k));
      end
    end
    if (reset_seen) begin
      note($sformatf("core reset: output restarts at table %0d (slot number %0d), %0d after table %0d, %s", k,
                     slot_number, k - begun_table, begun_table, "whose output began last"));
    end
  endtask

  // After a core reset a source may send the starts of slot that the first table after it releases. That table
  // is the one after the last that the block took, since the L1 controller goes on from there.
  int reset_next_table = -1;
  int reset_window;

  always @(posedge rst_n) begin
    if (reset_seen) begin
      reset_next_table = n_tables;
      for (int k = n_tables - 1; k >= 0; k--) begin
        if (table_start[k] >= desc_sent) begin
          reset_next_table = k;
        end
      end
    end
  end

  // A test can open a stream's window ahead of the first beat's edge, for a word that is taken on that edge.
  int edge_window [0:4];

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      window_limit[s] = int'(window_words[begun_table + 1][32 * (4 - s) +: 32]);
      if (edge_window[s] > window_limit[s]) begin
        window_limit[s] = edge_window[s];
      end
      if (reset_next_table >= 0 && reset_next_table < n_slots) begin
        reset_window = int'(window_words[n_slots + 1 + reset_next_table][32 * (4 - s) +: 32]);
        if (reset_window > window_limit[s]) begin
          window_limit[s] = reset_window;
        end
      end
    end
  end

  //--------------------------------------------------------------------------------------------------------------
  // fill_cycles figure

  bit measure_fill = 1'b0;
  int figure_symbol = 7;
  int figure_word = -1;
  longint figure_accept_cycle = -1;
  longint figure_previous_last_cycle = -1;
  longint figure_first_cycle = -1;

  always @(posedge clk) begin
    if (measure_fill) begin
      if (pusch0_tvalid && pusch0_tready && sent[PUSCH0] == figure_word) begin
        figure_accept_cycle <= cycle;
      end
      if (ifft_tvalid === 1'b1 && ifft_tready && !restart_pending) begin
        if (next_beat == figure_symbol * WORDS_PER_SYMBOL - 1) begin
          figure_previous_last_cycle <= cycle;
        end
        if (next_beat == figure_symbol * WORDS_PER_SYMBOL) begin
          figure_first_cycle <= cycle;
        end
      end
    end
  end

  // The symbol turned full FULL_TO_TRANSFER edges before its first beat is taken, when the drain was idle then
  // and ifft_tready stayed high. The drain turns idle when the previous symbol's last word leaves its capture
  // register, one edge before that word is taken, so a start that waited for the drain takes its first beat
  // exactly DRAIN_BOUND_GAP edges after the previous last beat. A longer gap shows a start that waited for the fill.
  task automatic report_fill_cycles();
    longint full_cycle;
    longint fill;

    if (figure_accept_cycle < 0 || figure_first_cycle < 0 || figure_previous_last_cycle < 0) begin
      fail("fill_cycles: the measured symbol was not seen");
    end
    full_cycle = figure_first_cycle - FULL_TO_TRANSFER;
    fill = full_cycle - figure_accept_cycle;
    note($sformatf("fill_cycles: symbol %0d, first pusch0 word taken at edge %0d, buffer full at %0d, first beat at %0d",
                   figure_symbol, figure_accept_cycle, full_cycle, figure_first_cycle));
    note($sformatf("fill_cycles: previous symbol's last beat at edge %0d", figure_previous_last_cycle));
    if (figure_first_cycle - figure_previous_last_cycle <= DRAIN_BOUND_GAP) begin
      fail($sformatf("fill_cycles: first beat %0d edges after the previous symbol's last, so the drain set it",
                     figure_first_cycle - figure_previous_last_cycle));
    end
    if (figure_previous_last_cycle <= figure_accept_cycle) begin
      fail("fill_cycles: the previous symbol was not draining during the fill");
    end
    note($sformatf("FIGURE fill_cycles %0d", fill));
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // watchdog

  longint max_cycles = 400000;

  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles, next expected %s", cycle, beat_place(next_beat)));
    end
    if (next_beat < n_beats && cycle - last_beat_cycle > STALL_LIMIT) begin
      fail($sformatf("no progress: no ifft beat for %0d cycles, next expected %s", STALL_LIMIT,
                     beat_place(next_beat)));
    end
  end

  //--------------------------------------------------------------------------------------------------------------
  // ring accesses

  function automatic logic [45:0] ring_beat(input logic [1:0] op, input logic [3:0] hop, input logic [7:0] address,
                                            input logic [31:0] data);
    return {op, hop, address, data};
  endfunction

  task automatic ring_access(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    logic [45:0] reply;
    int latency;
    bit ok;

    u_ring.exchange(ring_beat(op, 4'd0, address, data), reply, latency, ok);
    if (!ok) begin
      fail($sformatf("ring: no response to op %0d at address %02h", op, address));
    end
    if (reply[45:44] != OP_RESPONSE || reply[43:40] != 4'd0 || reply[39:32] != address) begin
      fail($sformatf("ring: response %h to op %0d at address %02h has the wrong op, hop or address", reply, op,
                     address));
    end
    value = reply[31:0];
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    ring_access(OP_READ, address, 32'd0, value);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;

    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %02h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;

    ring_access(OP_WRITE, address, data, value);
    if (value !== expected) begin
      fail($sformatf("%s: write of %h to register %02h answers %h, expected %h", what, data, address, value,
                     expected));
    end
  endtask

  // a beat that the node passes on after one cycle, changed only in its hop
  task automatic ring_expect_passed(input logic [45:0] data, input logic [45:0] expected, input string what);
    logic [45:0] reply;
    int latency;
    bit ok;

    u_ring.exchange(data, reply, latency, ok);
    if (!ok || reply !== expected || latency != 1) begin
      fail($sformatf("%s: beat %h came out as %h after %0d ring cycles, expected %h after 1", what, data, reply,
                     latency, expected));
    end
  endtask

  // Unused register bits are written as ones to show that they read as zero.
  task automatic write_config(input logic [63:0] config_value, input bit set_priority, input bit set_pusch_cfg);
    logic [31:0] priority_value;
    logic [31:0] pusch_cfg_value;

    priority_value = config_value[63:32];
    pusch_cfg_value = config_value[31:0];
    if (set_priority) begin
      ring_write(ADDR_PRIORITY, priority_value | ~PRIORITY_MASK, priority_value & PRIORITY_MASK, "PRIORITY");
    end
    if (set_pusch_cfg) begin
      ring_write(ADDR_PUSCH_CFG, pusch_cfg_value | ~PUSCH_CFG_MASK, pusch_cfg_value & PUSCH_CFG_MASK, "PUSCH_CFG");
    end
  endtask

  // COMMIT answers 1 while its transfer to the core is pending or in flight.
  task automatic commit(input string what);
    logic [31:0] value;
    int reads;

    ring_write(ADDR_COMMIT, 32'd1, 32'd1, what);
    reads = 0;
    do begin
      ring_read(ADDR_COMMIT, value);
      reads = reads + 1;
      if (value !== 32'd0 && value !== 32'd1) begin
        fail($sformatf("%s: COMMIT reads %h", what, value));
      end
    end while (value != 32'd0 && reads < 200);
    if (value != 32'd0) begin
      fail($sformatf("%s: the core never acknowledged the commit", what));
    end
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // run steps

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_beats(input int index);
    while (next_beat < index || restart_pending) begin
      @(posedge clk);
    end
  endtask

  function automatic string case_file(input string name);
    return {"tests/cases/", case_name, "/", name};
  endfunction

  task automatic require_file(input string path);
    int fd;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("missing case file %s", path));
    end
    $fclose(fd);
  endtask

  task automatic load_case();
    bit ok;
    string names [0:4];
    logic [135:0] word;
    logic [71:0] desc_word;
    int slot_number;
    int previous_number;
    int counted_slot;

    names[PUSCH0] = "pusch0.hex";
    names[PUSCH1] = "pusch1.hex";
    names[REF] = "ref.hex";
    names[PUCCH] = "pucch.hex";
    names[SRS] = "srs.hex";

    foreach (counts[i]) begin
      counts[i] = 32'hFFFF_FFFF;
    end
    require_file(case_file("counts.hex"));
    $readmemh(case_file("counts.hex"), counts);
    if ($isunknown({counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7]})
        || counts[7] == 32'hFFFF_FFFF) begin
      fail("counts.hex is short or unreadable");
    end
    n_desc = int'(counts[0]);
    for (int s = 0; s < 5; s++) begin
      n_words[s] = int'(counts[s + 1]);
    end
    n_beats = int'(counts[6]);
    n_slots = int'(counts[7]);
    if (n_beats != n_slots * BEATS_PER_SLOT || n_beats > MAX_BEATS || n_slots > MAX_TABLES || n_slots < 1) begin
      fail($sformatf("counts.hex: %0d beats for %0d slots", n_beats, n_slots));
    end

    require_file(case_file("config.hex"));
    foreach (slot_config[i]) begin
      slot_config[i] = '1;
    end
    foreach (expected_status[i]) begin
      expected_status[i] = '1;
    end
    $readmemh(case_file("config.hex"), slot_config);
    require_file(case_file("status.hex"));
    $readmemh(case_file("status.hex"), expected_status);
    require_file(case_file("ifft.hex"));
    $readmemh(case_file("ifft.hex"), expected_beats);
    require_file(case_file("window.hex"));
    foreach (window_words[i]) begin
      window_words[i] = '1;
    end
    $readmemh(case_file("window.hex"), window_words);
    for (int i = 0; i <= 2 * n_slots; i++) begin
      if ($isunknown(window_words[i]) || window_words[i] == '1) begin
        fail($sformatf("window.hex has no line %0d", i));
      end
    end
    for (int i = 0; i < n_slots; i++) begin
      if ($isunknown(slot_config[i]) || slot_config[i] == '1) begin
        fail($sformatf("config.hex has no line for slot %0d", i));
      end
    end
    if ($isunknown(expected_status[6]) || expected_status[6] == '1) begin
      fail("status.hex is short or unreadable");
    end

    u_pusch0.load(case_file(names[PUSCH0]), n_words[PUSCH0], ok);
    if (!ok) fail({"cannot load ", case_file(names[PUSCH0])});
    u_pusch1.load(case_file(names[PUSCH1]), n_words[PUSCH1], ok);
    if (!ok) fail({"cannot load ", case_file(names[PUSCH1])});
    u_ref.load(case_file(names[REF]), n_words[REF], ok);
    if (!ok) fail({"cannot load ", case_file(names[REF])});
    u_pucch.load(case_file(names[PUCCH]), n_words[PUCCH], ok);
    if (!ok) fail({"cannot load ", case_file(names[PUCCH])});
    u_srs.load(case_file(names[SRS]), n_words[SRS], ok);
    if (!ok) fail({"cannot load ", case_file(names[SRS])});
    u_desc.load(case_file("desc.hex"), n_desc, ok);
    if (!ok) fail({"cannot load ", case_file("desc.hex")});

    // Tables start at a header, tuser[0] high. A header whose slot field differs from its tuser[4:1] begins a
    // table that the block discards, and goes out with the table before it.
    n_tables = 0;
    for (int i = 0; i < n_desc; i++) begin
      desc_word = u_desc.word(i);
      if (desc_word[64] && desc_word[3:0] == desc_word[68:65] && n_tables < MAX_TABLES) begin
        table_start[n_tables] = i;
        table_slot[n_tables] = int'(desc_word[68:65]);
        n_tables = n_tables + 1;
      end
    end
    table_start[n_tables] = n_desc;
    if (n_tables != n_slots) begin
      fail($sformatf("desc.hex has %0d tables for %0d slots; every run here takes each table as one slot", n_tables,
                     n_slots));
    end

    for (int s = 0; s < 5; s++) begin
      for (int n = 0; n < 16; n++) begin
        slot_start_word[s][n] = -1;
      end
      for (int i = 0; i < n_words[s]; i++) begin
        case (s)
          PUSCH0: word = u_pusch0.word(i);
          PUSCH1: word = u_pusch1.word(i);
          REF: word = u_ref.word(i);
          PUCCH: word = u_pucch.word(i);
          default: word = u_srs.word(i);
        endcase
        if (word[128]) begin
          slot_number = int'(word[132:129]);
          if (slot_start_word[s][slot_number] < 0) begin
            slot_start_word[s][slot_number] = i;
          end
        end
      end
    end

    // Each start of slot steps 1 to 16 slots on from the one before it, and a stream's first start is taken to
    // lie within 16 slots of the first table. An unexpected start throws off the count for the starts after it,
    // and no case with a core reset has one.
    table_sequence[0] = table_slot[0];
    for (int k = 1; k < n_tables; k++) begin
      table_sequence[k] = table_sequence[k - 1] + 1 + ((table_slot[k] - table_slot[k - 1] - 1) & 15);
    end
    for (int s = 0; s < 5; s++) begin
      for (int k = 0; k < MAX_TABLES; k++) begin
        table_start_word[s][k] = -1;
      end
      counted_slot = -1;
      previous_number = 0;
      for (int i = 0; i < n_words[s]; i++) begin
        case (s)
          PUSCH0: word = u_pusch0.word(i);
          PUSCH1: word = u_pusch1.word(i);
          REF: word = u_ref.word(i);
          PUCCH: word = u_pucch.word(i);
          default: word = u_srs.word(i);
        endcase
        if (word[128]) begin
          slot_number = int'(word[132:129]);
          if (counted_slot < 0) begin
            counted_slot = table_sequence[0] + ((slot_number - table_slot[0]) & 15);
          end else begin
            counted_slot = counted_slot + 1 + ((slot_number - previous_number - 1) & 15);
          end
          previous_number = slot_number;
          for (int k = 0; k < n_tables; k++) begin
            if (table_sequence[k] == counted_slot && table_start_word[s][k] < 0) begin
              table_start_word[s][k] = i;
            end
          end
        end
      end
    end
  endtask

  // desc file line: {2'b0, tlast, tuser[4:0], tdata}
  function automatic logic [71:0] desc_line(input bit last, input bit start, input int slot, input logic [63:0] data);
    return {2'b0, last, 4'(slot), start, data};
  endfunction

  task automatic insert_desc(input int index, input logic [71:0] value);
    bit ok;

    u_desc.insert(index, value, ok);
    if (!ok) begin
      fail("bench: no room for a bad table in the desc stream");
    end
    n_desc = n_desc + 1;
    for (int k = 0; k <= n_tables; k++) begin
      if (table_start[k] >= index) begin
        table_start[k] = table_start[k] + 1;
      end
    end
  endtask

  // Three tables that the block must discard, each counting one table error and sending nothing: a header whose
  // slot field differs from its tuser, a tlast one entry early, and a table cut short by the next real header.
  // Their entries are copies of real ones, so a table taken by mistake would show in the output.
  task automatic insert_bad_tables();
    logic [63:0] entry;
    int slot;
    int at;

    if (n_tables < 3 || table_start[2] - table_start[1] < 2) begin
      fail("bench: the case has too few tables or entries for bad tables");
    end
    entry = u_desc.word(table_start[1] + 1);
    slot = table_slot[1];
    at = table_start[1];
    insert_desc(at, desc_line(1'b0, 1'b1, slot, {53'd0, 7'd2, 4'((slot + 1) % 16)}));
    insert_desc(at + 1, desc_line(1'b0, 1'b0, 0, entry));
    insert_desc(at + 2, desc_line(1'b1, 1'b0, 0, entry));

    slot = table_slot[2];
    at = table_start[2];
    insert_desc(at, desc_line(1'b0, 1'b1, slot, {53'd0, 7'd3, 4'(slot)}));
    insert_desc(at + 1, desc_line(1'b0, 1'b0, 0, entry));
    insert_desc(at + 2, desc_line(1'b1, 1'b0, 0, entry));
    insert_desc(at + 3, desc_line(1'b0, 1'b1, slot, {53'd0, 7'd3, 4'(slot)}));
    insert_desc(at + 4, desc_line(1'b0, 1'b0, 0, entry));
    expected_table_errors = 3;
    note("three bad tables put in the desc stream ahead of tables 1 and 2");
  endtask

  // first pusch0 word of the measured symbol: the word after the tlast of the symbol before it
  task automatic find_figure_word();
    logic [135:0] word;
    int lasts;

    lasts = 0;
    figure_word = -1;
    for (int i = 0; i < n_words[PUSCH0] && figure_word < 0; i++) begin
      if (lasts == figure_symbol) begin
        figure_word = i;
      end
      word = u_pusch0.word(i);
      if (word[133]) begin
        lasts = lasts + 1;
      end
    end
    if (figure_word < 0) begin
      fail("fill_cycles: pusch0 has no word of the measured symbol");
    end
  endtask

  // Reset released between edges. The reset lasts through the next two edges, so a write sampled at the second
  // is ignored. The third edge is the first out of reset, and a read sampled there must be answered.
  task automatic release_ring_reset(input string what);
    logic [45:0] beats [0:7];
    logic [45:0] replies [0:7];
    bit ok;

    beats[0] = ring_beat(OP_WRITE, 4'd0, ADDR_PRIORITY, 32'h3F);
    beats[1] = ring_beat(OP_READ, 4'd0, ADDR_ID, 32'd0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    u_ring.burst(beats, 2, 1, replies, ok);
    if (!ok || replies[1] !== ring_beat(OP_RESPONSE, 4'd0, ADDR_ID, ID_VALUE)) begin
      fail($sformatf("%s: read of ID in the first cycle after ring reset answered %h (answered %0d)", what,
                     replies[1], ok));
    end
  endtask

  // registers, pass-through and reserved beats, from ring reset values
  task automatic check_ring_node();
    ring_expect(ADDR_ID, ID_VALUE, "ID");
    ring_expect(ADDR_PRIORITY, PRIORITY_RESET, "PRIORITY after reset");
    ring_expect(ADDR_PUSCH_CFG, 32'd0, "PUSCH_CFG after reset");
    ring_expect(8'h09, 32'd0, "unused address");
    ring_expect(8'hFF, 32'd0, "unused address");
    ring_write(ADDR_ID, 32'h1234_5678, ID_VALUE, "write to ID");
    ring_write(8'h40, 32'hFFFF_FFFF, 32'd0, "write to an unused address");
    ring_expect(8'h40, 32'd0, "unused address after a write");

    // beats for other nodes and responses pass unchanged but for the hop
    ring_expect_passed(ring_beat(OP_READ, 4'd3, ADDR_ID, 32'd0), ring_beat(OP_READ, 4'd2, ADDR_ID, 32'd0),
                       "read for a later node");
    ring_expect_passed(ring_beat(OP_WRITE, 4'd1, ADDR_PRIORITY, 32'h3F), ring_beat(OP_WRITE, 4'd0, ADDR_PRIORITY,
                       32'h3F), "write for the next node");
    ring_expect_passed(ring_beat(OP_RESPONSE, 4'd5, ADDR_PRIORITY, 32'h0000_0030),
                       ring_beat(OP_RESPONSE, 4'd5, ADDR_PRIORITY, 32'h0000_0030), "response beat");
    ring_expect_passed(ring_beat(OP_RESERVED, 4'd0, ADDR_PRIORITY, 32'h0000_0030),
                       ring_beat(OP_RESERVED, 4'd0, ADDR_PRIORITY, 32'h0000_0030), "reserved beat");
    ring_expect(ADDR_PRIORITY, PRIORITY_RESET, "PRIORITY after beats for other nodes");
  endtask

  task automatic check_status_zero();
    ring_expect(ADDR_STAT_SYMBOLS, 32'd0, "STAT_SYMBOLS after reset");
    ring_expect(ADDR_STAT_DROPS, 32'd0, "STAT_DROPS after reset");
    ring_expect(ADDR_STAT_REJECTS, 32'd0, "STAT_REJECTS after reset");
    ring_expect(ADDR_STAT_ERRORS, 32'd0, "STAT_ERRORS after reset");
  endtask

  // The L1 controller of the reset_tables runs keeps desc_tvalid high and offers each table as the block takes
  // it. Until the core reset it can be held to tables_ahead tables past the slot whose output began last.
  bit tables_as_taken = 1'b0;
  int tables_ahead = 0;

  task automatic release_table(input int k);
    if (!tables_as_taken) begin
      desc_limit = table_start[k + 1];
    end
  endtask

  always @(posedge clk) begin
    int last;

    if (tables_as_taken) begin
      last = begun_table + tables_ahead;
      if (tables_ahead > 0 && !reset_seen && last + 1 < n_tables) begin
        desc_limit <= table_start[last + 1];
      end else begin
        desc_limit <= n_desc;
      end
    end
  end

  // lost tables in the desc stream from a word on, each of which counts a table error
  function automatic int lost_tables_from(input int first);
    logic [71:0] desc_word;
    int lost;

    lost = 0;
    for (int i = first; i < n_desc; i++) begin
      desc_word = u_desc.word(i);
      if (desc_word[64] && desc_word[3:0] != desc_word[68:65]) begin
        lost = lost + 1;
      end
    end
    return lost;
  endfunction

  // A change for slot k is committed once the core has begun slot k - 1, and table k waits for the
  // acknowledgement, so the change lands at the start of slot k and nowhere else.
  task automatic change_config(input int k);
    int started;

    if (test_name == "config_split") begin
      if (k < 2) begin
        fail("config_split: the case changes its configuration before slot 2");
      end
      wait_beats((k - 2) * BEATS_PER_SLOT + 3 * WORDS_PER_SYMBOL);
      write_config(slot_config[k], 1'b1, 1'b0);
      note($sformatf("PRIORITY of slot %0d written in slot %0d", k, k - 2));
      wait_beats((k - 1) * BEATS_PER_SLOT + 1);
      write_config(slot_config[k], 1'b0, 1'b1);
      note($sformatf("PUSCH_CFG of slot %0d written in slot %0d", k, k - 1));
    end else begin
      wait_beats((k - 1) * BEATS_PER_SLOT + 1);
      write_config(slot_config[k], 1'b1, 1'b1);
    end
    commit($sformatf("commit for slot %0d", k));
    started = next_beat;
    if (started >= (k - 1) * BEATS_PER_SLOT + 11 * WORDS_PER_SYMBOL) begin
      fail($sformatf("bench: the commit for slot %0d ended too late to keep table %0d on time", k, k));
    end
  endtask

  // Table 2 is held well past the end of slot 1, and the block must wait and count it late once.
  task automatic hold_late_table(input int k);
    logic [31:0] value;

    wait_beats(k * BEATS_PER_SLOT);
    wait_cycles(TAIL_CYCLES);
    if (next_beat != k * BEATS_PER_SLOT) begin
      fail("late table: beats went out while the table was held");
    end
    ring_read(ADDR_STAT_FLAGS, value);
    if (value[5] !== 1'b1) begin
      fail($sformatf("late table: STAT_FLAGS %h does not show the wait for a table", value));
    end
    ring_read(ADDR_STAT_ERRORS, value);
    if (value[7:0] !== 8'd1) begin
      fail($sformatf("late table: STAT_ERRORS %h, expected 1 late table", value));
    end
    note($sformatf("table %0d held %0d cycles past the end of slot %0d, STAT late tables 1", k, TAIL_CYCLES, k - 1));
    expected_late = expected_late + 1;
  endtask

  // rst_n alone, in the middle of a symbol of slot k - 2, with table k held back until the reset so that it is
  // the first table after it. A stream runs ahead of the fill by a FIFO's depth only, so by then it may have
  // taken words of slot k - 1, which the block drops, but none of slot k.
  task automatic core_reset(input int k);
    logic [63:0] written;
    logic [31:0] value;
    int reads;

    written = slot_config[k - 1];
    wait_beats((k - 2) * BEATS_PER_SLOT + 5 * WORDS_PER_SYMBOL + 400);
    @(negedge clk);
    rst_n = 1'b0;
    reset_seen = 1'b1;
    note($sformatf("core reset at %s", beat_place(next_beat)));
    wait_cycles(3);
    release_table(k);
    ring_expect(ADDR_PRIORITY, written[63:32] & PRIORITY_MASK, "PRIORITY during core reset");
    ring_expect(ADDR_PUSCH_CFG, written[31:0] & PUSCH_CFG_MASK, "PUSCH_CFG during core reset");
    @(negedge clk);
    for (int s = 0; s < 5; s++) begin
      sent_at_reset[s] = sent[s];
    end
    rst_n = 1'b1;
    ring_expect(ADDR_PRIORITY, written[63:32] & PRIORITY_MASK, "PRIORITY after core reset");
    ring_expect(ADDR_PUSCH_CFG, written[31:0] & PUSCH_CFG_MASK, "PUSCH_CFG after core reset");
    commit_idle("core reset");

    // counters restart at zero, and the snapshot follows within a few ring cycles
    reads = 0;
    do begin
      ring_read(ADDR_STAT_SYMBOLS, value);
      reads = reads + 1;
    end while (value != 32'd0 && reads < 20);
    if (value != 32'd0) begin
      fail($sformatf("core reset: STAT_SYMBOLS still reads %0d", value));
    end
    ring_expect(ADDR_STAT_ERRORS, 32'd0, "STAT_ERRORS after core reset");
  endtask

  // The core's request for the shadow after its reset is served without a commit.
  task automatic commit_idle(input string what);
    logic [31:0] value;
    int reads;

    reads = 0;
    do begin
      ring_read(ADDR_COMMIT, value);
      reads = reads + 1;
    end while (value != 32'd0 && reads < 200);
    if (value != 32'd0) begin
      fail($sformatf("%s: COMMIT still reads %h", what, value));
    end
  endtask

  // A commit written while the previous one is still in flight is queued and sent when that one ends. A decoy
  // configuration is committed first and the one of slot k right behind it, on consecutive ring cycles, so slot
  // k shows the decoy if the queued commit were lost.
  task automatic queued_commit(input int k);
    logic [45:0] beats [0:7];
    logic [45:0] replies [0:7];
    logic [31:0] expected [0:7];
    logic [31:0] priority_value;
    logic [31:0] pusch_cfg_value;
    bit ok;

    priority_value = slot_config[k][63:32] & PRIORITY_MASK;
    pusch_cfg_value = slot_config[k][31:0] & PUSCH_CFG_MASK;
    beats[0] = ring_beat(OP_WRITE, 4'd0, ADDR_PRIORITY, ~priority_value & PRIORITY_MASK);
    beats[1] = ring_beat(OP_WRITE, 4'd0, ADDR_PUSCH_CFG, ~pusch_cfg_value & PUSCH_CFG_MASK);
    beats[2] = ring_beat(OP_WRITE, 4'd0, ADDR_COMMIT, 32'd1);
    beats[3] = ring_beat(OP_WRITE, 4'd0, ADDR_PRIORITY, priority_value);
    beats[4] = ring_beat(OP_WRITE, 4'd0, ADDR_PUSCH_CFG, pusch_cfg_value);
    beats[5] = ring_beat(OP_WRITE, 4'd0, ADDR_COMMIT, 32'd1);
    expected[0] = ~priority_value & PRIORITY_MASK;
    expected[1] = ~pusch_cfg_value & PUSCH_CFG_MASK;
    expected[2] = 32'd1;
    expected[3] = priority_value;
    expected[4] = pusch_cfg_value;
    expected[5] = 32'd1;
    u_ring.burst(beats, 6, 0, replies, ok);
    if (!ok) begin
      fail("queued commit: a beat of six on consecutive ring cycles got no reply");
    end
    for (int i = 0; i < 6; i++) begin
      if (replies[i] !== ring_beat(OP_RESPONSE, 4'd0, beats[i][39:32], expected[i])) begin
        fail($sformatf("queued commit: beat %0d %h answered %h", i, beats[i], replies[i]));
      end
    end
    commit_idle("queued commit");
    note($sformatf("decoy configuration %02h %02h committed, then slot %0d's behind it", expected[0], expected[1], k));
  endtask

  // ring_rst_n alone during slot k - 2, after the commit for slot k - 1 has reached the core. Nothing is committed
  // again before slot k - 1 begins, so that slot shows whether the core kept that commit. The change for slot k,
  // made after the reset, shows that a new commit works.
  task automatic ring_reset(input int k);
    logic [31:0] value;

    wait_beats((k - 2) * BEATS_PER_SLOT + 2 * WORDS_PER_SYMBOL + 300);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    note($sformatf("ring reset at %s", beat_place(next_beat)));
    @(posedge ring_clk);
    @(negedge ring_clk);
    u_ring.drive(ring_beat(OP_WRITE, 4'd0, ADDR_PRIORITY, 32'h3F), 1'b0);
    repeat (3) @(posedge ring_clk);
    release_ring_reset("ring reset");
    ring_expect(ADDR_PRIORITY, PRIORITY_RESET, "PRIORITY after ring reset");
    ring_expect(ADDR_PUSCH_CFG, 32'd0, "PUSCH_CFG after ring reset");
    ring_expect(ADDR_COMMIT, 32'd0, "COMMIT after ring reset");
    ring_read(ADDR_STAT_SYMBOLS, value);
    note($sformatf("STAT_SYMBOLS %0d after ring reset", value));
  endtask

  // Both resets together after a decoy configuration has reached the core, and the ring released RING_HOLD_CYCLES
  // after the core. The core's request for the configuration waits for the ring, so nothing goes out meanwhile,
  // and the first slot then runs on the ring's reset values. The streams offer words from this reset on, so that
  // the core drops none of them.
  task automatic core_before_ring();
    logic [63:0] decoy;

    decoy = {32'h0000_0036, 32'h0000_001B};
    if (slot_config[0] != {PRIORITY_RESET, 32'd0}) begin
      fail("bench: the ring_reset case must run slot 0 on the reset configuration");
    end
    write_config(decoy, 1'b1, 1'b1);
    commit("decoy commit");

    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    stream_limit = MAX_WORDS;
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    note($sformatf("core out of reset at core cycle %0d, ring held for %0d more", cycle, RING_HOLD_CYCLES));
    release_table(0);
    for (int i = 0; i < RING_HOLD_CYCLES; i++) begin
      @(posedge clk);
      if (ifft_tvalid === 1'b1) begin
        fail("core out of reset sent a symbol before the ring left reset and served its request");
      end
    end

    release_ring_reset("ring released after the core");
    ring_expect(ADDR_PRIORITY, PRIORITY_RESET, "PRIORITY after a ring reset longer than the core's");
    ring_expect(ADDR_PUSCH_CFG, 32'd0, "PUSCH_CFG after a ring reset longer than the core's");
    commit_idle("the core's request after a ring reset longer than the core's");
  endtask

  // rst_n alone for 20 cycles in symbol 5 of slot k - 2, with table k held back until the reset and the SRS source
  // holding the words of slot k - 2 until it has ended. Those words then stand at the head of the SRS stream.
  task automatic short_core_reset(input int k);
    wait_beats((k - 2) * BEATS_PER_SLOT + 5 * WORDS_PER_SYMBOL + 400);
    if (sent[SRS] != hold_limit[SRS]) begin
      fail($sformatf("bench: the SRS source stands at word %0d, not at slot %0d's start", sent[SRS], k - 2));
    end
    @(negedge clk);
    rst_n = 1'b0;
    reset_seen = 1'b1;
    note($sformatf("core reset for 20 cycles at %s", beat_place(next_beat)));
    wait_cycles(3);
    release_table(k);
    wait_cycles(17);
    @(negedge clk);
    for (int s = 0; s < 5; s++) begin
      sent_at_reset[s] = sent[s];
    end
    rst_n = 1'b1;
    wait_cycles(4);
    hold_limit[SRS] = MAX_WORDS;
    note($sformatf("SRS source sends slot %0d's words from word %0d after the reset", k - 2, sent[SRS]));
    commit_idle("short core reset");
  endtask

  // rst_n alone for 20 cycles in the slot of table r, once its symbol 3 has gone out, while the L1 controller
  // offers tables as the block takes them and the SRS source holds its first slot's words. Which tables the reset
  // drops is the block's choice. The controller goes on with the table after the last one taken, and the output
  // is checked from wherever it restarts. The SRS source offers its words from the first cycle after the reset.
  task automatic reset_with_tables_taken(input int r);
    logic [71:0] desc_word;
    string place;
    int taken;

    wait_beats(r * BEATS_PER_SLOT + 4 * WORDS_PER_SYMBOL);
    if (sent[SRS] != 0) begin
      fail($sformatf("bench: the SRS source sent %0d words before the core reset", sent[SRS]));
    end
    @(negedge clk);
    rst_n = 1'b0;
    reset_seen = 1'b1;
    taken = -1;
    for (int k = 0; k < n_tables; k++) begin
      if (table_start[k] < desc_sent) begin
        taken = k;
      end
    end
    desc_word = u_desc.word(desc_sent - 1);
    place = desc_word[69] ? "its last" : "inside";
    note($sformatf("core reset for 20 cycles at %s, with desc word %0d taken, %s word of table %0d (slot number %0d)",
                   beat_place(next_beat), desc_sent - 1, place, taken, table_slot[taken]));
    wait_cycles(20);
    @(negedge clk);
    for (int s = 0; s < 5; s++) begin
      sent_at_reset[s] = sent[s];
    end
    rst_n = 1'b1;
    hold_limit[SRS] = MAX_WORDS;
    commit_idle("core reset with tables taken");
    note($sformatf("SRS source sent %0d words by the end of the reset's commit check", sent[SRS]));
  endtask

  // The reset_repeat runs reset the core three times while the L1 controller offers each table as the block takes
  // it: in the slots of tables 2 and 9 once their symbol 3 has gone out, with the next table taken, and two cycles
  // after the edge that takes table 11's last word, before any output of its slot. The SRS source holds its first
  // slot's words until the last reset ends, and the block must take them before the first beat of table 12's slot.
  // The next start of slot on srs_ reads 7 later there too, and may be sent only from that beat. With
  // +start_edge=on it is taken exactly on the beat's edge, which ifft_tready held low makes known ahead. With
  // +start_edge=late the held words are taken on the three edges before the beat's, the latest that the window
  // allows.
  int repeat_start_word = -1;
  bit repeat_released = 1'b0;
  bit repeat_on_edge = 1'b0;
  bit repeat_late = 1'b0;
  longint repeat_beat_edge = -1;
  longint repeat_start_edge = -1;
  longint repeat_held_edge [0:1] = '{-1, -1};
  int repeat_words_at_beat = -1;

  always @(posedge clk) begin
    if (repeat_released && rst_n) begin
      if (srs_tvalid && srs_tready && sent[SRS] == repeat_start_word && repeat_start_edge < 0) begin
        repeat_start_edge <= cycle;
      end
      if (srs_tvalid && srs_tready && sent[SRS] == 0) begin
        repeat_held_edge[0] <= cycle;
      end
      if (srs_tvalid && srs_tready && sent[SRS] == repeat_start_word - 1) begin
        repeat_held_edge[1] <= cycle;
      end
      if (ifft_tvalid === 1'b1 && ifft_tready && restart_pending && repeat_beat_edge < 0) begin
        repeat_beat_edge <= cycle;
        repeat_words_at_beat <= sent[SRS];
      end
    end
  end

  task automatic prepare_reset_repeat();
    string edge_name;

    if (n_tables != 20 || table_start_word[SRS][3] != 0 || table_start_word[SRS][19] < 1) begin
      fail("bench: reset_repeat needs 20 tables and SRS in the slots of tables 3 and 19 alone");
    end
    repeat_start_word = table_start_word[SRS][19];
    edge_name = "after";
    void'($value$plusargs("start_edge=%s", edge_name));
    if (edge_name != "on" && edge_name != "after" && edge_name != "late") begin
      fail($sformatf("bench: +start_edge=%s, expected on, after or late", edge_name));
    end
    repeat_on_edge = (edge_name == "on");
    repeat_late = (edge_name == "late");
    hold_limit[SRS] = 0;
    tables_as_taken = 1'b1;
    if (repeat_on_edge) begin
      edge_name = "exactly on";
    end
    if (repeat_late) begin
      edge_name = "after";
    end
    note($sformatf("three core resets planned, SRS start of table 19 (word %0d) taken %s the first beat's edge",
                   repeat_start_word, edge_name));
  endtask

  // rst_n low for 20 cycles, and the first table that the block must take after it
  task automatic repeat_reset(input int restart, input bit last);
    logic [71:0] desc_word;

    @(negedge clk);
    rst_n = 1'b0;
    reset_seen = 1'b1;
    desc_word = u_desc.word(desc_sent - 1);
    note($sformatf("core reset for 20 cycles at %s, with desc word %0d taken (%s)", beat_place(next_beat),
                   desc_sent - 1, desc_word[69] ? "a table's last" : "inside a table"));
    if (desc_sent != table_start[restart] || !desc_word[69]) begin
      fail($sformatf("bench: the block had taken %0d desc words at the reset, not table %0d's last", desc_sent,
                     restart - 1));
    end
    wait_cycles(20);
    @(negedge clk);
    for (int s = 0; s < 5; s++) begin
      sent_at_reset[s] = sent[s];
    end
    if (last) begin
      hold_limit[SRS] = repeat_late ? 0 : MAX_WORDS;
      ready_hold = repeat_on_edge || repeat_late;
      repeat_released = 1'b1;
    end
    rst_n = 1'b1;
    wait (restart_table >= 0);
    if (restart_table != restart) begin
      fail($sformatf("bench: the block took table %0d first after the reset, not table %0d", restart_table, restart));
    end
  endtask

  task automatic repeated_resets();
    wait_beats(2 * BEATS_PER_SLOT + 4 * WORDS_PER_SYMBOL);
    repeat_reset(4, 1'b0);
    commit_idle("first core reset");

    wait_beats(9 * BEATS_PER_SLOT + 4 * WORDS_PER_SYMBOL);
    repeat_reset(11, 1'b0);
    wait (desc_sent >= table_start[12]);
    repeat (2) @(posedge clk);
    if (!restart_pending) begin
      fail("bench: table 11's slot sent output before the third core reset");
    end
    repeat_reset(12, 1'b1);

    // The beat is presented and held, so ifft_tready and the SRS word offered from the next edge meet it at the
    // edge after.
    if (repeat_on_edge) begin
      do begin
        @(negedge clk);
      end while (ifft_tvalid !== 1'b1);
      ready_hold = 1'b0;
      edge_window[SRS] = repeat_start_word + 1;
    end

    // the held words offered from the next edge are taken on the three after it, and the beat on the fourth
    if (repeat_late) begin
      do begin
        @(negedge clk);
      end while (ifft_tvalid !== 1'b1);
      hold_limit[SRS] = repeat_start_word;
      repeat (3) @(posedge clk);
      @(negedge clk);
      ready_hold = 1'b0;
      hold_limit[SRS] = MAX_WORDS;
    end
    commit_idle("third core reset");

    wait (repeat_beat_edge >= 0 && repeat_start_edge >= 0);
    note($sformatf("SRS source: %0d words taken before the first beat of table 12 at edge %0d, %s, %s",
                   repeat_words_at_beat, repeat_beat_edge, $sformatf("from edge %0d to %0d", repeat_held_edge[0],
                   repeat_held_edge[1]), $sformatf("start of table 19 taken at edge %0d", repeat_start_edge)));
    if (repeat_words_at_beat != repeat_start_word) begin
      fail($sformatf("bench: the block took %0d SRS words before the first beat of table 12, not %0d",
                     repeat_words_at_beat, repeat_start_word));
    end
    if (repeat_late && (repeat_held_edge[0] != repeat_beat_edge - repeat_start_word
                        || repeat_held_edge[1] != repeat_beat_edge - 1)) begin
      fail($sformatf("bench: the held SRS words were taken from edge %0d to %0d, the first beat of table 12 at %0d",
                     repeat_held_edge[0], repeat_held_edge[1], repeat_beat_edge));
    end
    if (repeat_on_edge ? repeat_start_edge != repeat_beat_edge : repeat_start_edge <= repeat_beat_edge) begin
      fail($sformatf("bench: the start of table 19 was taken at edge %0d, the first beat of table 12 at %0d",
                     repeat_start_edge, repeat_beat_edge));
    end
  endtask

  // The three reset edge checks each print their line, and the run fails after the last of them.
  int edge_errors = 0;

  task automatic edge_check(input bit passed, input string message);
    if (!passed) begin
      edge_errors = edge_errors + 1;
    end
    note($sformatf("RESET EDGE %s %s", passed ? "pass" : "FAIL", message));
  endtask

  // rst_n falls offset_ps after a clk edge in a cycle where pusch0 takes words and a beat is presented, and every
  // input tready and ifft_tvalid must read low a few ps later, well before the next edge. Then the case goes on as
  // in core_reset.
  task automatic core_reset_between_edges(input int k, input int offset_ps);
    logic [6:0] level_before;
    logic [6:0] level_after;
    int tries;

    wait_beats((k - 2) * BEATS_PER_SLOT + 5 * WORDS_PER_SYMBOL + 400);
    tries = 0;
    do begin
      @(posedge clk);
      #(offset_ps / 1000.0);
      level_before = {ifft_tvalid, pusch0_tready, pusch1_tready, ref_tready, pucch_tready, srs_tready, desc_tready};
      tries = tries + 1;
    end while (!(level_before[6] === 1'b1 && level_before[5] === 1'b1) && tries < 10000);
    if (!(level_before[6] === 1'b1 && level_before[5] === 1'b1)) begin
      fail("bench: no cycle with pusch0_tready and ifft_tvalid high to reset in");
    end
    rst_n = 1'b0;
    reset_seen = 1'b1;
    #0.005;
    level_after = {ifft_tvalid, pusch0_tready, pusch1_tready, ref_tready, pucch_tready, srs_tready, desc_tready};
    edge_check(level_after === 7'd0, $sformatf("core: rst_n fell %0d ps after a clk edge, %s %b before and %b 5 ps after",
        offset_ps, "{ifft_tvalid, pusch0, pusch1, ref, pucch, srs, desc tready}", level_before, level_after));
    note($sformatf("core reset at %s", beat_place(next_beat)));
    wait_cycles(3);
    release_table(k);
    wait_cycles(17);
    @(negedge clk);
    for (int s = 0; s < 5; s++) begin
      sent_at_reset[s] = sent[s];
    end
    rst_n = 1'b1;
    commit_idle("core reset between edges");
  endtask

  // ring_rst_n falls a third of a ring cycle after a ring_clk edge while beats pass every cycle, and ring_out_valid
  // must read low a few ps later. The beats are reads of ID, so the node answers each one.
  task automatic ring_reset_between_edges();
    logic [45:0] beats [0:7];
    logic [45:0] replies [0:7];
    logic level_before;
    logic level_after;
    bit ok;

    for (int i = 0; i < 8; i++) begin
      beats[i] = ring_beat(OP_READ, 4'd0, ADDR_ID, 32'd0);
    end
    fork
      u_ring.burst(beats, 8, 0, replies, ok);
      begin
        repeat (5) @(posedge ring_clk);
        #3.333;
        level_before = ring_out_valid;
        ring_rst_n = 1'b0;
        #0.005;
        level_after = ring_out_valid;
      end
    join
    if (level_before !== 1'b1) begin
      fail("bench: ring_out_valid was not high when the ring reset fell, the check proves nothing");
    end
    edge_check(level_after === 1'b0, $sformatf(
        "ring: ring_rst_n fell 3333 ps after a ring_clk edge, ring_out_valid %b before and %b 5 ps after",
        level_before, level_after));
    repeat (3) @(posedge ring_clk);
    release_ring_reset("ring reset between edges");
    if (edge_errors != 0) begin
      fail($sformatf("%0d of 3 reset edge checks failed", edge_errors));
    end
  endtask

  // The first commit of the case is a bare COMMIT write, and tb/ulgb_tb_shadow_reset.sv, which alone may reach
  // into the ring node, asserts the ring reset during its transfer. The working registers are written again after the
  // reset without a commit, so that they read as slot k's configuration at the end.
  bit shadow_reset_present = 1'b0;
  bit shadow_reset_armed = 1'b0;
  bit shadow_reset_done = 1'b0;

  task automatic commit_into_ring_reset(input int k);
    if (!shadow_reset_present) begin
      fail("bench: shadow_reset runs only with tb/ulgb_tb_shadow_reset.sv in the build");
    end
    wait_beats((k - 1) * BEATS_PER_SLOT + 1);
    write_config(slot_config[k], 1'b1, 1'b1);
    shadow_reset_armed = 1'b1;
    ring_write(ADDR_COMMIT, 32'd1, 32'd1, "commit ahead of the ring reset");
    wait (shadow_reset_done);
    release_ring_reset("ring reset during the commit's transfer");
    ring_expect(ADDR_PRIORITY, PRIORITY_RESET, "PRIORITY after the ring reset");
    commit_idle("ring reset during the commit's transfer");
    write_config(slot_config[k], 1'b1, 1'b1);
    if (next_beat >= k * BEATS_PER_SLOT) begin
      fail($sformatf("bench: slot %0d began before the ring reset was over", k));
    end
  endtask

  // The core reset comes in the first table numbered reset_slot, and the SRS source holds its words from the start
  // until the reset ends.
  int reset_slot = -1;
  int reset_table = -1;

  task automatic prepare_reset_tables();
    logic [135:0] word;

    if (!$value$plusargs("reset_slot=%d", reset_slot)) begin
      fail("bench: reset_tables needs +reset_slot=N");
    end
    for (int k = n_tables - 1; k >= 0; k--) begin
      if (table_slot[k] == reset_slot) begin
        reset_table = k;
      end
    end
    if (reset_table < 1 || reset_table + 2 >= n_tables) begin
      fail($sformatf("bench: no table numbered %0d with a table before it and two after it", reset_slot));
    end
    word = u_srs.word(0);
    if (n_words[SRS] == 0 || !word[128]) begin
      fail("bench: reset_tables needs SRS words that begin with a start of slot");
    end
    void'($value$plusargs("tables_ahead=%d", tables_ahead));
    hold_limit[SRS] = 0;
    tables_as_taken = 1'b1;
    note($sformatf("core reset planned in table %0d (slot number %0d), L1 controller %s", reset_table, reset_slot,
                   tables_ahead > 0 ? $sformatf("at most %0d tables ahead until then", tables_ahead)
                                    : "offering every table"));
  endtask

  task automatic check_final_status();
    logic [31:0] value;
    logic [63:0] last_config;
    int symbols;
    int table_errors;

    last_config = slot_config[n_slots - 1];
    ring_expect(ADDR_ID, ID_VALUE, "ID at the end");
    ring_expect(ADDR_PRIORITY, last_config[63:32] & PRIORITY_MASK, "PRIORITY at the end");
    ring_expect(ADDR_PUSCH_CFG, last_config[31:0] & PUSCH_CFG_MASK, "PUSCH_CFG at the end");
    ring_expect(ADDR_COMMIT, 32'd0, "COMMIT at the end");

    table_errors = expected_status[4] + expected_table_errors;
    if (reset_seen) begin
      // counters restart at the core reset, so only what follows it is known
      table_errors = lost_tables_from(table_start[restart_table]);
      symbols = (n_slots - restart_table) * SYMBOLS_PER_SLOT;
      ring_expect(ADDR_STAT_SYMBOLS, symbols, "STAT_SYMBOLS");
      ring_read(ADDR_STAT_DROPS, value);
      if (value > expected_status[1]) begin
        fail($sformatf("STAT_DROPS %0d after the core reset, more than the case's %0d", value, expected_status[1]));
      end
      ring_read(ADDR_STAT_REJECTS, value);
      if (value > expected_status[2]) begin
        fail($sformatf("STAT_REJECTS %0d after the core reset, more than the case's %0d", value,
                       expected_status[2]));
      end
    end else begin
      ring_expect(ADDR_STAT_SYMBOLS, expected_status[0] & 32'hFFFF, "STAT_SYMBOLS");
      ring_expect(ADDR_STAT_DROPS, expected_status[1] & 32'hFFFF, "STAT_DROPS");
      ring_expect(ADDR_STAT_REJECTS, expected_status[2] & 32'hFFFF, "STAT_REJECTS");
    end
    ring_expect(ADDR_STAT_ERRORS, {expected_status[5][15:0], 8'(table_errors), 8'(expected_late)}, "STAT_ERRORS");
    ring_expect(ADDR_STAT_FLAGS, {26'd0, 1'b1, expected_status[6][4:0]}, "STAT_FLAGS");
  endtask

  // Without framing errors or a core reset every word is taken, kept, dropped or rejected.
  task automatic check_sources_done();
    if (desc_sent != n_desc) begin
      fail($sformatf("desc: %0d of %0d words taken", desc_sent, n_desc));
    end
    if (reset_seen || expected_status[5] != 0 || expected_status[4] != 0) begin
      return;
    end
    for (int s = 0; s < 5; s++) begin
      if (sent[s] != n_words[s]) begin
        fail($sformatf("stream %0d: %0d of %0d words taken", s, sent[s], n_words[s]));
      end
    end
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // run

  initial begin : run
    int seed_value;

    for (int s = 0; s < 5; s++) begin
      sent_at_reset[s] = 0;
      hold_limit[s] = MAX_WORDS;
      edge_window[s] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed = seed_value;
    ready_state = seed * 32'h2545_F491 + 1;

    case (test_name)
      "workload", "dmrs_ptrs_one", "dmrs_ptrs_two", "hopping", "mixed", "short_source", "config_split":
        case_name = test_name;
      "late_table", "core_reset":
        case_name = "multi";

      // Other seeds play the mixed case, whose short and empty symbols, under long stalls, leave both buffers
      // full with the older one waiting.
      "backpressure":
        case_name = (seed == 1) ? "multi" : "mixed";
      "ring_reset":
        case_name = "mixed";
      "resync":
        case_name = "lost_table_10";
      "resync_reset":
        case_name = "reset_stale";
      "reset_tables":
        case_name = "reset_lost_table";
      "reset_repeat":
        case_name = "reset_repeat";
      "reset_edges":
        case_name = "multi";
      "shadow_reset":
        case_name = "config_split";
      default: begin
        case_name = "workload";
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    if (test_name == "backpressure") begin
      ready_mode = 1;
      gap_percent = 25;
      long_stalls = (seed != 1);
    end
    if (test_name == "dmrs_ptrs_two" || test_name == "hopping") begin
      gap_percent = 10;
    end
    if (test_name == "hopping" || test_name == "mixed" || test_name == "backpressure") begin
      scramble_user = 1'b1;
    end
    $display("test %s, case %s, seed %0d, clk period %0.3f ns, source gaps %0d%%, random tuser[4:1] %0d", test_name,
             case_name, seed, period_ns, gap_percent, scramble_user);

    load_case();
    max_cycles = 3 * longint'(n_beats) + 100000;
    if (test_name == "short_source") begin
      insert_bad_tables();
    end
    measure_fill = (test_name == "workload");
    if (measure_fill) begin
      find_figure_word();
    end
    if (test_name == "resync_reset") begin
      if (n_tables < 3 || slot_start_word[SRS][table_slot[1]] < 0) begin
        fail("bench: resync_reset needs a case with SRS in slot 1");
      end
      hold_limit[SRS] = slot_start_word[SRS][table_slot[1]];
    end
    if (test_name == "reset_tables") begin
      prepare_reset_tables();
    end
    if (test_name == "reset_repeat") begin
      prepare_reset_repeat();
    end
    if (test_name == "reset_edges") begin
      void'($value$plusargs("reset_offset_ps=%d", reset_offset_ps));
      if (reset_offset_ps < 100 || reset_offset_ps > 800) begin
        fail($sformatf("reset_offset_ps %0d is outside 100 to 800", reset_offset_ps));
      end
    end

    // Both resets fall just after time 0, so that flops with an asynchronous clear see an edge. The sources offer
    // words from the fourth cycle on, in reset too, and in the ring reset run from its second core reset on.
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // both resets low before the first edge of either clock
    if (test_name == "reset_edges") begin
      #0.05;
      edge_check({ifft_tvalid, pusch0_tready, pusch1_tready, ref_tready, pucch_tready, srs_tready, desc_tready,
                  ring_out_valid} === 8'd0, $sformatf(
          "power-up: 50 ps after both resets fell, before any edge, {ifft_tvalid, tready x6, ring_out_valid} %b",
          {ifft_tvalid, pusch0_tready, pusch1_tready, ref_tready, pucch_tready, srs_tready, desc_tready,
           ring_out_valid}));
    end
    wait_cycles(4);
    if (test_name != "ring_reset") begin
      stream_limit = MAX_WORDS;
    end
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    release_ring_reset("start");
    check_ring_node();
    check_status_zero();

    if (test_name == "ring_reset") begin
      core_before_ring();
    end else begin
      write_config(slot_config[0], 1'b1, 1'b1);
      commit("first commit");
    end
    release_table(0);

    for (int k = 1; k < n_tables; k++) begin
      if (test_name == "ring_reset" && k == 2) begin
        ring_reset(k);
      end
      if (test_name == "shadow_reset" && slot_config[k] != slot_config[k - 1] && !shadow_reset_armed) begin
        commit_into_ring_reset(k);
      end else if (slot_config[k] != slot_config[k - 1] || (test_name == "ring_reset" && k == 2)) begin
        change_config(k);
      end
      if (test_name == "late_table" && k == 2) begin
        hold_late_table(k);
        queued_commit(k);
      end
      if (test_name == "core_reset" && k == 3) begin
        core_reset(k);
      end
      if (test_name == "resync_reset" && k == 3) begin
        short_core_reset(k);
      end
      if (test_name == "reset_tables" && k == 1) begin
        reset_with_tables_taken(reset_table);
      end
      if (test_name == "reset_repeat" && k == 1) begin
        repeated_resets();
      end
      if (test_name == "reset_edges" && k == 3) begin
        core_reset_between_edges(k, reset_offset_ps);
        ring_reset_between_edges();
      end
      release_table(k);
    end

    wait_beats(n_beats);
    wait_cycles(TAIL_CYCLES);
    if (measure_fill) begin
      report_fill_cycles();
    end
    check_final_status();
    check_sources_done();
    note($sformatf("%0d beats checked, %0d core cycles", beats_checked, cycle));
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
