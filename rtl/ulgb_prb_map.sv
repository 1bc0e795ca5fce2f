// Written-PRB flags, one per PRB, layer and buffer. Writers 0 to 2 mark layer 0 and writer 3 marks layer 1, and
// the drain reads both layers of one PRB and clears a whole buffer after its last read request. The flags of one
// layer and buffer are clocked in groups of 32 PRBs, each group only when a writer marks or unmarks one of its
// PRBs or the drain clears its buffer.
module ulgb_prb_map
  import ulgb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // writers
  input  logic [3:0]      map_valid,
  input  logic [3:0]      map_value,
  input  logic [3:0]      map_buffer,
  input  logic [3:0][8:0] map_prb,

  // drain
  input  logic            map_rd_buffer,
  input  logic [8:0]      map_rd_prb,
  output logic [1:0]      map_bits,
  input  logic            map_clear,
  input  logic            map_clear_buffer
);

  localparam int NUM_HIGH = (NUM_PRB + 15) / 16;
  localparam logic [3:0] WRITER_LAYER = 4'b1000;
  localparam int GROUP_PRBS = 32;
  localparam int NUM_GROUPS = (NUM_PRB + GROUP_PRBS - 1) / GROUP_PRBS;

  logic [1:0][1:0][NUM_PRB-1:0] flags;
  logic [1:0][1:0][NUM_PRB-1:0] set;
  logic [1:0][1:0][NUM_PRB-1:0] unset;
  logic [3:0][1:0][NUM_HIGH-1:0] mark_high;
  logic [3:0][1:0][NUM_HIGH-1:0] unmark_high;
  logic [3:0][15:0]              prb_low;
  logic [1:0]                    keep;
  logic [1:0][1:0][NUM_GROUPS-1:0] group_enable;

  // writer decode, split at PRB bit 4 so that each flag takes one gate per writer
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int high = 0; high < NUM_HIGH; high++) begin
          mark_high[i][buffer][high] = map_valid[i] && map_value[i] && int'(map_buffer[i]) == buffer
                                       && int'(map_prb[i][8:4]) == high;
          unmark_high[i][buffer][high] = map_valid[i] && !map_value[i] && int'(map_buffer[i]) == buffer
                                         && int'(map_prb[i][8:4]) == high;
        end
      end

      for (int low = 0; low < 16; low++) begin
        prb_low[i][low] = int'(map_prb[i][3:0]) == low;
      end
    end
  end

  // set and unset of every flag
  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int prb = 0; prb < NUM_PRB; prb++) begin
          set[layer][buffer][prb] = 1'b0;
          unset[layer][buffer][prb] = 1'b0;
          for (int i = 0; i < 4; i++) begin
            if (int'(WRITER_LAYER[i]) == layer && prb_low[i][prb % 16]) begin
              set[layer][buffer][prb] = set[layer][buffer][prb] || mark_high[i][buffer][prb / 16];
              unset[layer][buffer][prb] = unset[layer][buffer][prb] || unmark_high[i][buffer][prb / 16];
            end
          end
        end
      end
    end
  end

  // clear of a drained buffer
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      keep[buffer] = !(map_clear && int'(map_clear_buffer) == buffer);
    end
  end

  // groups that change
  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int group = 0; group < NUM_GROUPS; group++) begin
          group_enable[layer][buffer][group] = !keep[buffer];
          for (int i = 0; i < 4; i++) begin
            if (int'(WRITER_LAYER[i]) == layer && map_valid[i] && int'(map_buffer[i]) == buffer
                && int'(map_prb[i][8:5]) == group) begin
              group_enable[layer][buffer][group] = 1'b1;
            end
          end
        end
      end
    end
  end

  // flags
  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
      for (genvar group = 0; group < NUM_GROUPS; group++) begin : g_group
        localparam int FIRST = group * GROUP_PRBS;
        localparam int COUNT = NUM_PRB - FIRST < GROUP_PRBS ? NUM_PRB - FIRST : GROUP_PRBS;

        logic             group_clk;
        logic [COUNT-1:0] group_flags;

        ulgb_clock_gate u_group_gate (
          .clk         (clk),
          .rst_n       (rst_n),
          .enable      (group_enable[layer][buffer][group]),
          .test_enable (scan_en),
          .gated_clk   (group_clk)
        );

        always_ff @(posedge group_clk) begin
          if (!rst_n) begin
            group_flags <= '0;
          end else begin
            group_flags <= {COUNT{keep[buffer]}} & (set[layer][buffer][FIRST +: COUNT]
                           | (group_flags & ~unset[layer][buffer][FIRST +: COUNT]));
          end
        end

        assign flags[layer][buffer][FIRST +: COUNT] = group_flags;
      end
    end
  end

  // drain read, with PRBs past the grid read as unwritten rather than unknown
  assign map_bits[0] = map_rd_prb < NUM_PRB && flags[0][map_rd_buffer][map_rd_prb];
  assign map_bits[1] = map_rd_prb < NUM_PRB && flags[1][map_rd_buffer][map_rd_prb];

endmodule
