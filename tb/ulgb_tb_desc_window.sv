// Check of desc_tready against the one-table limit, for every table the bench sends well formed

module ulgb_tb_desc_window;

  localparam int SYMBOLS_PER_SLOT = 14;

  // A core reset drops every table that the block holds, so the check forgets its window and pending rise and
  // counts tables and slots afresh. A table whose header was taken before the reset is not a table to the block
  // after it, since its other words are discarded ahead of the next start of slot, and it opens no window.
  bit reset_fell = 1'b0;

  // good table whose header was taken, until its last word
  int header_table = -1;
  int last_word = -1;

  // tables taken whole and symbols begun since the last core reset
  int tables_taken = 0;
  int symbols_begun = 0;

  // open window
  bit window_open = 1'b0;
  bit window_closing = 1'b0;
  bit rise_due = 1'b0;
  int window_table = -1;
  int window_slot = -1;
  longint last_word_edge = 0;
  longint first_beat_edge = 0;

  // run totals
  int windows = 0;
  int rises = 0;
  int dropped = 0;
  bit reported = 1'b0;

  function automatic string table_name(input int k);
    return $sformatf("table %0d (slot number %0d)", k, udine_ulgb_tb.table_slot[k]);
  endfunction

  always @(negedge udine_ulgb_tb.rst_n) begin
    reset_fell = 1'b1;
  end

  always @(posedge udine_ulgb_tb.clk) begin
    int index;

    if (udine_ulgb_tb.rst_n !== 1'b1 || reset_fell) begin
      if (window_open || rise_due) begin
        dropped = dropped + 1;
      end
      reset_fell = 1'b0;
      header_table = -1;
      last_word = -1;
      tables_taken = 0;
      symbols_begun = 0;
      window_open = 1'b0;
      window_closing = 1'b0;
      rise_due = 1'b0;
    end else begin

      // open from the edge after the first beat's
      if (rise_due) begin
        rise_due = 1'b0;
        if (udine_ulgb_tb.desc_tready !== 1'b1) begin
          udine_ulgb_tb.fail({$sformatf("desc window: desc_tready read %b at edge %0d, ", udine_ulgb_tb.desc_tready,
              udine_ulgb_tb.cycle), $sformatf("but the slot of %s sent its first IFFT beat at edge %0d, ",
              table_name(window_table), first_beat_edge), $sformatf("so desc_tready must rise at edge %0d",
              first_beat_edge + 1)});
        end
        rises = rises + 1;
      end

      // closed through the edge after the first beat's
      if (window_open && udine_ulgb_tb.desc_tready !== 1'b0) begin
        if (window_closing) begin
          udine_ulgb_tb.fail({$sformatf("desc window: desc_tready read %b at edge %0d, so it rose at edge %0d, ",
              udine_ulgb_tb.desc_tready, udine_ulgb_tb.cycle, first_beat_edge), $sformatf(
              "which sent the first IFFT beat of the slot of %s (last word taken at edge %0d), ",
              table_name(window_table), last_word_edge), "and not at the edge after"});
        end else begin
          udine_ulgb_tb.fail({$sformatf("desc window: desc_tready read %b at edge %0d, ", udine_ulgb_tb.desc_tready,
              udine_ulgb_tb.cycle), $sformatf("but the last word of %s was taken at edge %0d ",
              table_name(window_table), last_word_edge), "and its slot has sent no IFFT beat yet"});
        end
      end
      if (window_closing) begin
        window_open = 1'b0;
        window_closing = 1'b0;
        rise_due = 1'b1;
      end

      // tables the bench sent well formed, the malformed ones between them left out
      if (udine_ulgb_tb.desc_tvalid === 1'b1 && udine_ulgb_tb.desc_tready === 1'b1) begin
        index = udine_ulgb_tb.desc_sent;
        for (int k = 0; k < udine_ulgb_tb.n_tables; k++) begin
          if (udine_ulgb_tb.table_start[k] == index) begin
            header_table = k;
            last_word = index + int'(udine_ulgb_tb.desc_tdata[10:4]);
          end
        end
        if (header_table >= 0 && udine_ulgb_tb.desc_tlast === 1'b1 && index != last_word) begin
          udine_ulgb_tb.fail($sformatf("bench: %s has tlast on word %0d, its header gives %0d",
                                       table_name(header_table), index, last_word));
        end
        if (header_table >= 0 && index == last_word) begin
          if (udine_ulgb_tb.desc_tlast !== 1'b1) begin
            udine_ulgb_tb.fail($sformatf("bench: %s has no tlast on word %0d", table_name(header_table), index));
          end
          window_open = 1'b1;
          window_table = header_table;
          window_slot = tables_taken;
          last_word_edge = udine_ulgb_tb.cycle;
          tables_taken = tables_taken + 1;
          windows = windows + 1;
          header_table = -1;
        end
      end

      // first beat of each slot, counted from ifft_tuser
      if (udine_ulgb_tb.ifft_tvalid === 1'b1 && udine_ulgb_tb.ifft_tready === 1'b1
          && udine_ulgb_tb.ifft_tuser === 1'b1) begin
        if (symbols_begun % SYMBOLS_PER_SLOT == 0) begin
          if (!window_open || window_slot != symbols_begun / SYMBOLS_PER_SLOT) begin
            udine_ulgb_tb.fail({$sformatf("desc window: slot %0d after the last core reset ",
                symbols_begun / SYMBOLS_PER_SLOT), $sformatf("sent its first IFFT beat at edge %0d, ",
                udine_ulgb_tb.cycle), $sformatf("but %0d tables were taken whole since that reset", tables_taken)});
          end
          window_closing = 1'b1;
          first_beat_edge = udine_ulgb_tb.cycle;
        end
        symbols_begun = symbols_begun + 1;
      end
    end

    // every beat sent
    if (!reported && udine_ulgb_tb.n_beats > 0 && udine_ulgb_tb.next_beat >= udine_ulgb_tb.n_beats) begin
      reported = 1'b1;
      if (rises == 0) begin
        udine_ulgb_tb.fail("desc window: no table was followed to its slot's first IFFT beat");
      end
      udine_ulgb_tb.note({$sformatf("DESC WINDOW %0d tables taken whole, %0d of them held ", windows, rises),
          "until the edge after their slot's first IFFT beat and open there, ",
          $sformatf("%0d dropped by a core reset", dropped)});
    end
  end

endmodule
