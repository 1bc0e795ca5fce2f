// Written-PRB flags, one per PRB, layer and buffer. Writers 0 to 2 mark layer 0 and writer 3 marks layer 1, and
// the drain reads both layers of one PRB and clears a whole buffer after its last read request.
module ulgb_prb_map
  import ulgb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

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

  localparam logic [3:0] WRITER_LAYER = 4'b1000;

  logic [1:0][1:0][NUM_PRB-1:0] flags;

  // marks, unmarks and clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      for (int layer = 0; layer < 2; layer++) begin
        for (int buffer = 0; buffer < 2; buffer++) begin
          for (int prb = 0; prb < NUM_PRB; prb++) begin
            for (int i = 0; i < 4; i++) begin
              if (map_valid[i] && int'(WRITER_LAYER[i]) == layer && int'(map_buffer[i]) == buffer
                  && int'(map_prb[i]) == prb) begin
                flags[layer][buffer][prb] <= map_value[i];
              end
            end

            if (map_clear && int'(map_clear_buffer) == buffer) begin
              flags[layer][buffer][prb] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // drain read
  assign map_bits[0] = flags[0][map_rd_buffer][map_rd_prb];
  assign map_bits[1] = flags[1][map_rd_buffer][map_rd_prb];

endmodule
