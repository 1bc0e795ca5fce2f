`timescale 1ps / 1ps
// Scan flop with only an inverted output, as the SDFH cells of the kit
module asap7_scan_flop (
  input  CLK,
  input  D,
  input  SE,
  input  SI,
  output QN
);

  reg state;

  always @(posedge CLK) begin
    state <= SE ? SI : D;
  end

  // The output moves a picosecond after the edge, so that every branch of a zero-delay clock tree has clocked
  // its registers before any of them changes its data.
  assign #1 QN = ~state;

endmodule
