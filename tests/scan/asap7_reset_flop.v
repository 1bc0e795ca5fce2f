`timescale 1ps / 1ps
// Flop with asynchronous clear and preset and an inverted output, as the DFFASRHQN cells of the kit
module asap7_reset_flop (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);

  reg state;

  // With both low the kit's cell gives QN low, so the preset wins.
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state <= 1'b1;
    end else if (!RESETN) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  // Same output delay as the scan flop
  assign #1 QN = ~state;

endmodule
