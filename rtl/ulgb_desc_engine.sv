// The engine holds the current slot's table in one memory while the loader fills the other, and it swaps them
// after issuing symbol 13 once the next table is complete. For each symbol it reads the table one entry a cycle
// and keeps the first entry of each channel that covers the symbol. It then applies the hop, checks the range and
// resolves overlaps by priority, one step a cycle, and issues the command when the symbol control has a buffer.
module ulgb_desc_engine
  import ulgb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // descriptor FIFO output
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,
  input  logic        desc_last,
  input  logic [4:0]  desc_user,
  input  logic        desc_in_end,
  output logic        desc_in_open,
  input  logic        slot_begun,

  // working configuration
  input  cfg_t        cfg,
  input  logic        cfg_ready,
  output logic        slot_start,

  // symbol commands
  input  logic        sym_issue_ok,
  input  logic        sym_issue_buffer,
  output sym_cmd_t    sym_cmd,
  output logic        sym_cmd_valid,

  // events and status
  output logic        evt_drop,
  output logic        evt_reject,
  output logic        evt_late,
  output logic        evt_table_error,
  output logic        waiting
);

  typedef enum logic [3:0] {
    STATE_WAIT,
    STATE_SCAN,
    STATE_ADD,
    STATE_WRAP,
    STATE_CHECK,
    STATE_OVERLAP,
    STATE_KEEP,
    STATE_DROP,
    STATE_READY
  } state_t;

  localparam logic [9:0] GRID_PRBS = 10'(NUM_PRB);
  localparam logic [3:0] LAST_SYMBOL = 4'(SYMBOLS_PER_SLOT - 1);

  state_t      state;
  logic [3:0]  symbol;
  logic [1:0]  channel;

  // tables
  logic        current;
  logic [3:0]  current_slot;
  logic [6:0]  current_count;
  logic        table_write;
  logic [6:0]  table_index;
  logic        table_complete;
  logic [3:0]  table_slot;
  logic [6:0]  table_count;
  logic        table_taken;
  logic [63:0] table_data0;
  logic [63:0] table_data1;

  // scan
  logic [6:0]  scan_index;
  logic        scan_read;
  logic        read_pending;
  logic [63:0] entry;
  logic [1:0]  entry_channel;
  logic [3:0]  entry_symbol_start;
  logic [3:0]  entry_symbol_count;
  logic [4:0]  symbol_offset;
  logic        entry_covers;
  logic        entry_second_hop;
  logic [2:0]  entry_select;
  logic [2:0]  capture;
  logic        entry_repeat;
  logic [13:0] symbols_from_start;
  logic [13:0] symbols_to_current;

  // channel allocations, index 0 PUSCH, 1 PUCCH, 2 SRS
  logic [2:0]  alloc;
  logic [2:0]  second_hop;
  logic [2:0]  range_valid;
  logic [2:0]  keep;
  logic [8:0]  range_start [3];
  logic [8:0]  range_length [3];
  logic [8:0]  range_bound [3];

  // PUSCH fields
  logic        pusch_two_layers;
  logic        pusch_ptrs_enable;
  logic [13:0] pusch_dmrs_window;
  logic [1:0]  pusch_start_phase;
  logic        pusch_dmrs;
  logic        pusch_ptrs;
  logic [1:0]  reference_phase;
  logic        ptrs_phase_match;

  // range and overlap
  logic [1:0]  channel_index;
  logic        symbol_dmrs;
  logic [9:0]  hopped_start;
  logic [9:0]  hop_sum;
  logic        start_wraps;
  logic [9:0]  range_end;
  logic        range_fits;
  logic [2:0]  overlap;
  logic        clash [3][3];
  logic        beats [3][3];
  logic [3:0]  rank [3];
  logic [2:0]  keep_next;

  // descriptor input
  logic        output_begun;
  logic        end_queued;

  // slot and symbol sequence
  logic        issue;
  logic        slot_done;
  logic        begin_slot;
  logic        begin_symbol;

  assign issue = state == STATE_READY && sym_issue_ok;
  assign slot_done = issue && symbol == LAST_SYMBOL;
  assign begin_slot = table_complete && cfg_ready && (state == STATE_WAIT || slot_done);
  assign begin_symbol = begin_slot || (issue && symbol != LAST_SYMBOL);
  assign table_taken = begin_slot;

  // table loader and memories
  ulgb_desc_loader u_loader (
    .clk             (clk),
    .rst_n           (rst_n),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_header     (desc_data[10:0]),
    .desc_last       (desc_last),
    .desc_user       (desc_user),
    .table_write     (table_write),
    .table_index     (table_index),
    .table_complete  (table_complete),
    .table_slot      (table_slot),
    .table_count     (table_count),
    .table_taken     (table_taken),
    .evt_table_error (evt_table_error)
  );

  // The input takes one table ahead of the slot whose first IFFT beat went out last, and takes nothing more
  // until that table's slot has begun its output or the table has been discarded. A core reset then drops at most
  // that table, so the sources' starts of slot stay within the window that the 4-bit slot number can tell.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_begun <= 1'b1;
      end_queued <= 1'b0;
    end else begin
      if (begin_slot) begin
        output_begun <= 1'b0;
      end else if (slot_begun) begin
        output_begun <= 1'b1;
      end

      if (desc_in_end) begin
        end_queued <= 1'b1;
      end else if (desc_valid && desc_ready && desc_last) begin
        end_queued <= 1'b0;
      end
    end
  end

  assign desc_in_open = output_begun && !end_queued && !table_complete;

  // The current table is read by the scan, and the other one is written by the loader.
  ulgb_desc_ram u_table0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .ce         (current ? table_write : scan_read),
    .we         (current && table_write),
    .addr       (current ? table_index : scan_index),
    .write_data (desc_data),
    .read_data  (table_data0)
  );

  ulgb_desc_ram u_table1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .ce         (current ? scan_read : table_write),
    .we         (!current && table_write),
    .addr       (current ? scan_index : table_index),
    .write_data (desc_data),
    .read_data  (table_data1)
  );

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_WAIT;
      current <= 1'b0;
      symbol <= 4'd0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= scan_read;

      if (begin_slot) begin
        current <= !current;
        symbol <= 4'd0;
      end else if (begin_symbol) begin
        symbol <= symbol + 4'd1;
      end

      case (state)
        STATE_WAIT: begin
          if (begin_slot) begin
            state <= STATE_SCAN;
          end
        end
        STATE_SCAN: begin
          if (!scan_read && !read_pending) begin
            state <= STATE_ADD;
          end
        end
        STATE_ADD: begin
          state <= STATE_WRAP;
        end
        STATE_WRAP: begin
          if (!start_wraps) begin
            state <= STATE_CHECK;
          end
        end
        STATE_CHECK: begin
          state <= channel == 2'd2 ? STATE_OVERLAP : STATE_ADD;
        end
        STATE_OVERLAP: begin
          state <= STATE_KEEP;
        end
        STATE_KEEP: begin
          state <= STATE_DROP;
        end
        STATE_DROP: begin
          if (channel == 2'd2) begin
            state <= STATE_READY;
          end
        end
        STATE_READY: begin
          if (begin_symbol) begin
            state <= STATE_SCAN;
          end else if (slot_done) begin
            state <= STATE_WAIT;
          end
        end
        default: begin
          state <= STATE_WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (begin_slot) begin
      current_slot <= table_slot;
      current_count <= table_count;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_SCAN || state == STATE_KEEP) begin
      channel <= 2'd0;
    end else if (state == STATE_CHECK || state == STATE_DROP) begin
      channel <= channel + 2'd1;
    end
  end

  // scan
  assign scan_read = state == STATE_SCAN && scan_index != current_count;

  always_ff @(posedge clk) begin
    if (begin_symbol) begin
      scan_index <= 7'd0;
    end else if (scan_read) begin
      scan_index <= scan_index + 7'd1;
    end
  end

  assign entry = current ? table_data1 : table_data0;
  assign entry_channel = entry[1:0];
  assign entry_symbol_start = entry[24:21];
  assign entry_symbol_count = entry[28:25];

  // The entry covers the symbol when it lies within sym_count symbols from sym_start.
  assign symbol_offset = {1'b0, symbol} - {1'b0, entry_symbol_start};
  assign entry_covers = !symbol_offset[4] && symbol_offset[3:0] < entry_symbol_count;
  assign entry_second_hop = entry[29] && symbol_offset[3:0] >= {1'b0, entry_symbol_count[3:1]};

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      entry_select[c] = read_pending && entry_covers && entry_channel == 2'(c);
    end
    for (int s = 0; s < 14; s++) begin
      symbols_from_start[s] = 4'(s) >= entry_symbol_start;
      symbols_to_current[s] = 4'(s) <= symbol;
    end
  end

  assign capture = entry_select & ~alloc;
  assign entry_repeat = |(entry_select & alloc);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc <= 3'b000;
      second_hop <= 3'b000;
    end else if (begin_symbol) begin
      alloc <= 3'b000;
      second_hop <= 3'b000;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (capture[c]) begin
          alloc[c] <= 1'b1;
          second_hop[c] <= entry_second_hop;
        end
      end
    end
  end

  // Before the check, range_start holds rb_start and range_bound holds rb_offset. The check then writes the
  // hopped start and the end of the range, one past its last PRB.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (capture[c]) begin
        range_start[c] <= entry[11:3];
        range_length[c] <= entry[20:12];
        range_bound[c] <= entry[38:30];
      end
    end

    if (state == STATE_CHECK) begin
      range_start[channel] <= hopped_start[8:0];
      range_bound[channel] <= range_end[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (capture[CHANNEL_PUSCH]) begin
      pusch_two_layers <= entry[2];
      pusch_ptrs_enable <= entry[53];
      pusch_dmrs_window <= entry[52:39] & symbols_from_start & symbols_to_current;
      pusch_start_phase <= entry_symbol_start[1:0];
    end
  end

  // The channel counter rests at 3 outside the states that use these reads. It reads as SRS there, so that no
  // read leaves the three-entry arrays: an index past the end would read as unknown, which the equivalence proof
  // may then match with any value.
  assign channel_index = channel == 2'd3 ? 2'd2 : channel;

  // hop and range check
  assign hop_sum = {1'b0, range_start[channel_index]} + (second_hop[channel_index] ? {1'b0, range_bound[channel_index]} : 10'd0);
  assign start_wraps = second_hop[channel_index] && hopped_start >= GRID_PRBS;
  assign range_end = hopped_start + {1'b0, range_length[channel_index]};
  assign range_fits = range_length[channel_index] != 9'd0 && range_end <= GRID_PRBS;

  always_ff @(posedge clk) begin
    if (state == STATE_ADD) begin
      hopped_start <= hop_sum;
    end else if (state == STATE_WRAP && start_wraps) begin
      hopped_start <= hopped_start - GRID_PRBS;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_valid <= 3'b000;
    end else if (state == STATE_CHECK) begin
      range_valid[channel] <= alloc[channel_index] && range_fits;
    end
  end

  // DMRS and PTRS symbol
  always_comb begin
    reference_phase = pusch_start_phase;
    for (int s = 0; s < 14; s++) begin
      if (pusch_dmrs_window[s]) begin
        reference_phase = 2'(s);
      end
    end

    case (cfg.ptrs_time)
      2'd0: ptrs_phase_match = 1'b1;
      2'd1: ptrs_phase_match = reference_phase[0] == symbol[0];
      default: ptrs_phase_match = reference_phase == symbol[1:0];
    endcase
  end

  // symbols 14 and 15 lie outside the slot and carry no DMRS
  assign symbol_dmrs = symbol <= LAST_SYMBOL && pusch_dmrs_window[symbol];

  always_ff @(posedge clk) begin
    if (state == STATE_OVERLAP) begin
      pusch_dmrs <= symbol_dmrs;
      pusch_ptrs <= pusch_ptrs_enable && !symbol_dmrs && ptrs_phase_match;
    end
  end

  // overlaps, bit 0 PUSCH and PUCCH, 1 PUSCH and SRS, 2 PUCCH and SRS
  always_ff @(posedge clk) begin
    if (state == STATE_OVERLAP) begin
      overlap[0] <= range_start[0] < range_bound[1] && range_start[1] < range_bound[0];
      overlap[1] <= range_start[0] < range_bound[2] && range_start[2] < range_bound[0];
      overlap[2] <= range_start[1] < range_bound[2] && range_start[2] < range_bound[1];
    end
  end

  // Equal levels rank PUCCH above PUSCH above SRS.
  assign rank[CHANNEL_PUSCH] = {cfg.prio_pusch, 2'd1};
  assign rank[CHANNEL_PUCCH] = {cfg.prio_pucch, 2'd2};
  assign rank[CHANNEL_SRS] = {cfg.prio_srs, 2'd0};

  always_comb begin
    clash[0][1] = overlap[0];
    clash[1][0] = overlap[0];
    clash[0][2] = overlap[1];
    clash[2][0] = overlap[1];
    clash[1][2] = overlap[2];
    clash[2][1] = overlap[2];
    for (int c = 0; c < 3; c++) begin
      clash[c][c] = 1'b0;
      for (int d = 0; d < 3; d++) begin
        beats[c][d] = rank[c] > rank[d];
      end
    end
  end

  // A channel is dropped by a higher one that is itself kept. With three channels the higher one can only be
  // dropped by the highest, which is always kept.
  always_comb begin
    for (int x = 0; x < 3; x++) begin
      logic [1:0] y;
      logic [1:0] z;
      y = 2'((x + 1) % 3);
      z = 2'((x + 2) % 3);
      keep_next[x] = range_valid[x]
        && !(beats[y][x] && clash[x][y] && range_valid[y] && !(beats[z][y] && clash[y][z] && range_valid[z]))
        && !(beats[z][x] && clash[x][z] && range_valid[z] && !(beats[y][z] && clash[z][y] && range_valid[y]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep <= 3'b000;
    end else if (state == STATE_KEEP) begin
      keep <= keep_next;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_reject <= 1'b0;
      evt_drop <= 1'b0;
      evt_late <= 1'b0;
      slot_start <= 1'b0;
      waiting <= 1'b0;
    end else begin
      evt_reject <= entry_repeat || (state == STATE_CHECK && alloc[channel_index] && !range_fits);
      evt_drop <= state == STATE_DROP && range_valid[channel_index] && !keep[channel_index];
      evt_late <= slot_done && !begin_slot;
      slot_start <= begin_slot;
      if (begin_slot) begin
        waiting <= 1'b0;
      end else if (slot_done) begin
        waiting <= 1'b1;
      end
    end
  end

  // command
  // Fields of a channel without an entry keep their last value, so that no unknown reaches the mappers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_cmd_valid <= 1'b0;
      sym_cmd <= '0;
    end else begin
      sym_cmd_valid <= issue;
      if (issue) begin
        sym_cmd.buffer <= sym_issue_buffer;
        sym_cmd.slot <= current_slot;
        sym_cmd.symbol <= symbol;
        sym_cmd.ptrs_k4 <= cfg.ptrs_k4;
        sym_cmd.l1_port2 <= cfg.l1_port2;
        sym_cmd.pusch.alloc <= alloc[CHANNEL_PUSCH];
        sym_cmd.pusch.keep <= keep[CHANNEL_PUSCH];
        sym_cmd.pucch.alloc <= alloc[CHANNEL_PUCCH];
        sym_cmd.pucch.keep <= keep[CHANNEL_PUCCH];
        sym_cmd.srs.alloc <= alloc[CHANNEL_SRS];
        sym_cmd.srs.keep <= keep[CHANNEL_SRS];
      end

      if (issue && alloc[CHANNEL_PUSCH]) begin
        sym_cmd.pusch.start <= range_start[CHANNEL_PUSCH];
        sym_cmd.pusch.len <= range_length[CHANNEL_PUSCH];
        sym_cmd.pusch_two_layers <= pusch_two_layers;
        sym_cmd.pusch_dmrs <= pusch_dmrs;
        sym_cmd.pusch_ptrs <= pusch_ptrs;
        sym_cmd.ptrs_two_ports <= cfg.ptrs_two_ports && pusch_two_layers;
      end

      if (issue && alloc[CHANNEL_PUCCH]) begin
        sym_cmd.pucch.start <= range_start[CHANNEL_PUCCH];
        sym_cmd.pucch.len <= range_length[CHANNEL_PUCCH];
      end

      if (issue && alloc[CHANNEL_SRS]) begin
        sym_cmd.srs.start <= range_start[CHANNEL_SRS];
        sym_cmd.srs.len <= range_length[CHANNEL_SRS];
      end
    end
  end

endmodule
