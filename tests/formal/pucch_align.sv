// Properties that keep the framing's align register from being read at its reset value

module ulgb_first_command_check
  import ulgb_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       sym_cmd_valid,
  input logic [3:0] symbol,
  input logic       assumed
);

  logic reset_done = 1'b0;
  logic seen;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
    if (!rst_n) begin
      seen <= 1'b0;
    end else if (sym_cmd_valid) begin
      seen <= 1'b1;
    end
  end

  // Every register starts anywhere, and the first cycle resets. The first command after each reset is symbol 0,
  // asserted on the descriptor engine and assumed at the word mapper's inputs.
  always_comb begin
    if (!reset_done) begin
      assume (!rst_n);
    end
    if (reset_done && sym_cmd_valid && !seen) begin
      if (assumed) begin
        assume (symbol == 4'd0);
      end else begin
        assert (symbol == 4'd0);
      end
    end
  end

endmodule

module ulgb_align_check (
  input logic clk,
  input logic rst_n,
  input logic new_slot,
  input logic active
);

  logic reset_done = 1'b0;
  logic align_set;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
    if (!rst_n) begin
      align_set <= 1'b0;
    end else if (new_slot) begin
      align_set <= 1'b1;
    end
  end

  always_comb begin
    if (reset_done && rst_n && active) begin
      assert (align_set);
    end
  end

endmodule

`ifdef DESC_ENGINE
// table SRAMs with nothing inside, so their read data is free
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

// clock gate cell of the tables, empty like them
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

bind ulgb_desc_engine ulgb_first_command_check u_first_command_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .sym_cmd_valid (sym_cmd_valid),
  .symbol        (sym_cmd.symbol),
  .assumed       (1'b0)
);
`else
bind ulgb_word_mapper ulgb_first_command_check u_first_command_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .sym_cmd_valid (sym_cmd_valid),
  .symbol        (cmd_symbol),
  .assumed       (1'b1)
);

bind ulgb_stream_frame ulgb_align_check u_align_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .new_slot (new_slot),
  .active   (active)
);
`endif
