// Simulation model of the grid bank SRAM
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // A write replaces the word, and rd_out is unknown in every cycle without a read, so that a capture
  // taken at the wrong edge shows up. Unknown controls spoil the whole array.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else begin
      for (int row = 0; row < 256; row++) begin
        memory[row] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
