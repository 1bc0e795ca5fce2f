// Integrated clock gate cell, open in reset so that synchronous resets reach the registers behind it
module ulgb_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable || !rst_n),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
