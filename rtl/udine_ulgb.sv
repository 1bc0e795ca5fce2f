module udine_ulgb #(
  parameter int FIFO_DEPTH = 8
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // PUSCH layer 0
  input  logic         pusch0_tvalid,
  output logic         pusch0_tready,
  input  logic [127:0] pusch0_tdata,
  input  logic         pusch0_tlast,
  input  logic [4:0]   pusch0_tuser,

  // PUSCH layer 1
  input  logic         pusch1_tvalid,
  output logic         pusch1_tready,
  input  logic [127:0] pusch1_tdata,
  input  logic         pusch1_tlast,
  input  logic [4:0]   pusch1_tuser,

  // reference REs
  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic [127:0] ref_tdata,
  input  logic         ref_tlast,
  input  logic [4:0]   ref_tuser,

  // PUCCH
  input  logic         pucch_tvalid,
  output logic         pucch_tready,
  input  logic [127:0] pucch_tdata,
  input  logic         pucch_tlast,
  input  logic [4:0]   pucch_tuser,

  // SRS
  input  logic         srs_tvalid,
  output logic         srs_tready,
  input  logic [127:0] srs_tdata,
  input  logic         srs_tlast,
  input  logic [4:0]   srs_tuser,

  // descriptors
  input  logic         desc_tvalid,
  output logic         desc_tready,
  input  logic [63:0]  desc_tdata,
  input  logic         desc_tlast,
  input  logic [4:0]   desc_tuser,

  // configuration ring
  input  logic         ring_in_valid,
  input  logic [45:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [45:0]  ring_out_data,

  // IFFT stream, layer 0 in bits 127:0
  output logic         ifft_tvalid,
  input  logic         ifft_tready,
  output logic [255:0] ifft_tdata,
  output logic         ifft_tlast,
  output logic         ifft_tuser
);

endmodule
