// Descriptor table wrapper, one 128 x 64 single-port SRAM clocked only at its accesses
module ulgb_desc_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic sram_clk;

  ulgb_clock_gate u_clock_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  fakeram7_128x64 u_sram (
    .rd_out  (read_data),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (write_data),
    .clk     (sram_clk),
    .ce_in   (ce)
  );

endmodule
