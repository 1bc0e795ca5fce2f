// Clock edges and accesses at one SRAM's own pins, bound into every SRAM model

module ulgb_sram_edges (
  input logic clk,
  input logic ce,
  input logic we
);

  longint edges = 0;
  longint reads = 0;
  longint writes = 0;
  longint unknown = 0;
  longint in_reset = 0;

  // Sampled at the SRAM's own clock pin, so a gated clock is counted after its gate
  always @(posedge clk) begin
    edges++;
    // the core's synchronized reset, under which every gate passes every edge (specification, clock gating)
    if (udine_ulgb_tb.dut.core_rst_n !== 1'b1) begin
      in_reset++;
    end
    if (ce === 1'b1 && we === 1'b0) begin
      reads++;
    end else if (ce === 1'b1 && we === 1'b1) begin
      writes++;
    end else if (ce !== 1'b0) begin
      unknown++;
    end
  end

  final begin
    $display("SRAM_EDGES %m edges %0d accesses %0d reads %0d writes %0d unknown %0d in_reset %0d at %0.3f ns",
             edges, reads + writes, reads, writes, unknown, in_reset, $realtime);
  end

endmodule

bind fakeram_256x128 ulgb_sram_edges u_edges (
  .clk (clk),
  .ce  (ce_in),
  .we  (we_in)
);

bind fakeram7_128x64 ulgb_sram_edges u_edges (
  .clk (clk),
  .ce  (ce_in),
  .we  (we_in)
);
