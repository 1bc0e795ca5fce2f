// Descriptor table wrapper, one 128 x 64 single-port SRAM
module ulgb_desc_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram7_128x64 u_sram (
    .rd_out  (read_data),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
