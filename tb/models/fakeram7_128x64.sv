// Simulation model of the descriptor table SRAM
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];

  // A write overwrites the entry. rd_out is unknown after every edge that did not read, so a
  // stale read shows up, and unknown controls spoil every entry.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      for (int entry = 0; entry < 128; entry++) begin
        memory[entry] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
