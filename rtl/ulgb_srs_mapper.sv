// SRS mapper, layer 0
module ulgb_srs_mapper
  import ulgb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // symbol command
  input  sym_cmd_t     sym_cmd,
  input  logic         sym_cmd_valid,
  input  logic         slot_begun,
  output logic         done,

  // stream from the input FIFO
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic [4:0]   in_user,
  input  logic         in_early,

  // grid write
  output logic         wr_req,
  output logic [2:0]   wr_bank,
  output logic [7:0]   wr_row,
  output logic [127:0] wr_data,
  input  logic         wr_grant,

  // PRB map
  output logic         map_valid,
  output logic         map_value,
  output logic         map_buffer,
  output logic [8:0]   map_prb,

  output logic         evt_frame_error
);

  ulgb_word_mapper u_word_mapper (
    .clk             (clk),
    .rst_n           (rst_n),
    .sym_cmd_valid   (sym_cmd_valid),
    .cmd_channel     (sym_cmd.srs),
    .cmd_buffer      (sym_cmd.buffer),
    .cmd_slot        (sym_cmd.slot),
    .cmd_symbol      (sym_cmd.symbol),
    .done            (done),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_last         (in_last),
    .in_user         (in_user),
    .in_early        (in_early),
    .slot_begun      (slot_begun),
    .wr_req          (wr_req),
    .wr_bank         (wr_bank),
    .wr_row          (wr_row),
    .wr_data         (wr_data),
    .wr_grant        (wr_grant),
    .map_valid       (map_valid),
    .map_value       (map_value),
    .map_buffer      (map_buffer),
    .map_prb         (map_prb),
    .evt_frame_error (evt_frame_error)
  );

endmodule
