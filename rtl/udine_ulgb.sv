// Top of the uplink resource-grid builder: input FIFOs, descriptor engine and mappers write the two-layer
// grid through one crossbar per layer, and the drain streams each full symbol to the IFFT. The configuration
// ring runs on its own clock and reaches the core through ulgb_cfg_link.
module udine_ulgb
  import ulgb_pkg::*;
#(
  parameter int FIFO_DEPTH = 4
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

  localparam int STREAM_WIDTH = 134;
  localparam int DESC_WIDTH = 70;

  // resets
  logic core_rst_n;
  logic ring_rst_sync_n;

  ulgb_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  ulgb_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_rst_sync_n)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // input FIFOs
  logic                    slot_begun;
  logic                    pusch0_valid;
  logic                    pusch0_ready;
  logic [STREAM_WIDTH-1:0] pusch0_word;
  logic                    pusch0_early;
  logic                    pusch1_valid;
  logic                    pusch1_ready;
  logic [STREAM_WIDTH-1:0] pusch1_word;
  logic                    pusch1_early;
  logic                    ref_valid;
  logic                    ref_ready;
  logic [STREAM_WIDTH-1:0] ref_word;
  logic                    ref_early;
  logic                    pucch_valid;
  logic                    pucch_ready;
  logic [STREAM_WIDTH-1:0] pucch_word;
  logic                    pucch_early;
  logic                    srs_valid;
  logic                    srs_ready;
  logic [STREAM_WIDTH-1:0] srs_word;
  logic                    srs_early;
  logic                    desc_valid;
  logic                    desc_ready;
  logic [DESC_WIDTH-1:0]   desc_word;

  ulgb_in_fifo #(.WIDTH(STREAM_WIDTH), .DEPTH(FIFO_DEPTH)) u_fifo_pusch0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (pusch0_tvalid),
    .in_ready  (pusch0_tready),
    .in_data   ({pusch0_tuser, pusch0_tlast, pusch0_tdata}),
    .out_valid (pusch0_valid),
    .out_ready (pusch0_ready),
    .out_data  (pusch0_word),
    .slot_begun(slot_begun),
    .out_early (pusch0_early)
  );

  ulgb_in_fifo #(.WIDTH(STREAM_WIDTH), .DEPTH(FIFO_DEPTH)) u_fifo_pusch1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (pusch1_tvalid),
    .in_ready  (pusch1_tready),
    .in_data   ({pusch1_tuser, pusch1_tlast, pusch1_tdata}),
    .out_valid (pusch1_valid),
    .out_ready (pusch1_ready),
    .out_data  (pusch1_word),
    .slot_begun(slot_begun),
    .out_early (pusch1_early)
  );

  ulgb_in_fifo #(.WIDTH(STREAM_WIDTH), .DEPTH(FIFO_DEPTH)) u_fifo_ref (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (ref_tvalid),
    .in_ready  (ref_tready),
    .in_data   ({ref_tuser, ref_tlast, ref_tdata}),
    .out_valid (ref_valid),
    .out_ready (ref_ready),
    .out_data  (ref_word),
    .slot_begun(slot_begun),
    .out_early (ref_early)
  );

  ulgb_in_fifo #(.WIDTH(STREAM_WIDTH), .DEPTH(FIFO_DEPTH)) u_fifo_pucch (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (pucch_tvalid),
    .in_ready  (pucch_tready),
    .in_data   ({pucch_tuser, pucch_tlast, pucch_tdata}),
    .out_valid (pucch_valid),
    .out_ready (pucch_ready),
    .out_data  (pucch_word),
    .slot_begun(slot_begun),
    .out_early (pucch_early)
  );

  ulgb_in_fifo #(.WIDTH(STREAM_WIDTH), .DEPTH(FIFO_DEPTH)) u_fifo_srs (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (srs_tvalid),
    .in_ready  (srs_tready),
    .in_data   ({srs_tuser, srs_tlast, srs_tdata}),
    .out_valid (srs_valid),
    .out_ready (srs_ready),
    .out_data  (srs_word),
    .slot_begun(slot_begun),
    .out_early (srs_early)
  );

  // The descriptor engine opens the input one table at a time.
  logic desc_in_open;
  logic desc_fifo_ready;
  logic desc_in_end;

  assign desc_tready = desc_fifo_ready && desc_in_open;
  assign desc_in_end = desc_tvalid && desc_tready && desc_tlast;

  ulgb_in_fifo #(.WIDTH(DESC_WIDTH), .DEPTH(FIFO_DEPTH)) u_fifo_desc (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (desc_tvalid && desc_in_open),
    .in_ready  (desc_fifo_ready),
    .in_data   ({desc_tuser, desc_tlast, desc_tdata}),
    .out_valid (desc_valid),
    .out_ready (desc_ready),
    .out_data  (desc_word),
    .slot_begun(1'b0),
    .out_early ()
  );

  // configuration ring and crossing
  cfg_t    cfg_shadow;
  logic    cfg_req;
  logic    cfg_ack;
  logic    cfg_want;
  cfg_t    cfg;
  logic    cfg_ready;
  status_t status;
  logic    stat_req;
  logic    stat_flush;
  logic    stat_ack;

  ulgb_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_shadow     (cfg_shadow),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_want       (cfg_want),
    .status         (status),
    .stat_req       (stat_req),
    .stat_flush     (stat_flush),
    .stat_ack       (stat_ack)
  );

  logic       slot_start;
  logic       evt_symbol;
  logic       evt_drop;
  logic       evt_reject;
  logic       evt_late;
  logic       evt_table_error;
  logic [4:0] evt_frame_error;
  logic       waiting;

  ulgb_cfg_link u_cfg_link (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_req         (cfg_req),
    .cfg_shadow      (cfg_shadow),
    .cfg_ack         (cfg_ack),
    .cfg_want        (cfg_want),
    .slot_start      (slot_start),
    .cfg             (cfg),
    .cfg_ready       (cfg_ready),
    .evt_symbol      (evt_symbol),
    .evt_drop        (evt_drop),
    .evt_reject      (evt_reject),
    .evt_late        (evt_late),
    .evt_table_error (evt_table_error),
    .evt_frame_error (evt_frame_error),
    .waiting         (waiting),
    .status          (status),
    .stat_req        (stat_req),
    .stat_flush      (stat_flush),
    .stat_ack        (stat_ack)
  );

  // descriptor engine and symbol control
  sym_cmd_t sym_cmd;
  logic     sym_cmd_valid;
  logic     sym_issue_ok;
  logic     sym_issue_buffer;
  logic     pusch0_done;
  logic     pusch1_done;
  logic     pucch_done;
  logic     srs_done;
  logic     drain_idle;
  logic     drain_start;
  logic     drain_buffer;
  logic     drain_first;
  logic     drain_free;

  ulgb_desc_engine u_desc_engine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_word[63:0]),
    .desc_last        (desc_word[64]),
    .desc_user        (desc_word[69:65]),
    .desc_in_end      (desc_in_end),
    .desc_in_open     (desc_in_open),
    .slot_begun       (slot_begun),
    .cfg              (cfg),
    .cfg_ready        (cfg_ready),
    .slot_start       (slot_start),
    .sym_issue_ok     (sym_issue_ok),
    .sym_issue_buffer (sym_issue_buffer),
    .sym_cmd          (sym_cmd),
    .sym_cmd_valid    (sym_cmd_valid),
    .evt_drop         (evt_drop),
    .evt_reject       (evt_reject),
    .evt_late         (evt_late),
    .evt_table_error  (evt_table_error),
    .waiting          (waiting)
  );

  ulgb_symbol_ctrl u_symbol_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sym_cmd_valid    (sym_cmd_valid),
    .sym_cmd_buffer   (sym_cmd.buffer),
    .sym_cmd_first    (sym_cmd.symbol == 4'd0),
    .sym_issue_ok     (sym_issue_ok),
    .sym_issue_buffer (sym_issue_buffer),
    .pusch0_done      (pusch0_done),
    .pusch1_done      (pusch1_done),
    .pucch_done       (pucch_done),
    .srs_done         (srs_done),
    .drain_idle       (drain_idle),
    .drain_start      (drain_start),
    .drain_buffer     (drain_buffer),
    .drain_first      (drain_first),
    .drain_free       (drain_free)
  );

  // writers of layer 0 (PUSCH, PUCCH, SRS) and layer 1 (PUSCH)
  logic [2:0]        layer0_req;
  logic [2:0][2:0]   layer0_bank;
  logic [2:0][7:0]   layer0_row;
  logic [2:0][127:0] layer0_data;
  logic [2:0]        layer0_grant;
  logic              layer1_req;
  logic [2:0]        layer1_bank;
  logic [7:0]        layer1_row;
  logic [127:0]      layer1_data;
  logic              layer1_grant;
  logic [3:0]        map_valid;
  logic [3:0]        map_value;
  logic [3:0]        map_buffer;
  logic [3:0][8:0]   map_prb;

  // PUSCH group
  logic [1:0]   ref_share_valid;
  logic [127:0] ref_share_data;
  logic [1:0]   ref_share_take;
  logic         ref_done;
  logic         pusch0_error;
  logic         pusch1_error;
  logic         ref_error;
  logic         pusch_abort;
  logic         pusch0_unwinding;
  logic         pusch1_unwinding;

  // a framing error on any stream of the group stops the group, counted once
  assign pusch_abort = pusch0_error || pusch1_error || ref_error;

  ulgb_pusch_mapper #(.LAYER(0)) u_pusch0_mapper (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sym_cmd         (sym_cmd),
    .sym_cmd_valid   (sym_cmd_valid),
    .slot_begun      (slot_begun),
    .done            (pusch0_done),
    .in_valid        (pusch0_valid),
    .in_ready        (pusch0_ready),
    .in_data         (pusch0_word[127:0]),
    .in_last         (pusch0_word[128]),
    .in_user         (pusch0_word[133:129]),
    .in_early        (pusch0_early),
    .ref_valid       (ref_share_valid[0]),
    .ref_data        (ref_share_data),
    .ref_take        (ref_share_take[0]),
    .ref_done        (ref_done),
    .pusch_abort     (pusch_abort),
    .error_ahead     (1'b0),
    .peer_unwinding  (pusch1_unwinding),
    .unwinding       (pusch0_unwinding),
    .wr_req          (layer0_req[0]),
    .wr_bank         (layer0_bank[0]),
    .wr_row          (layer0_row[0]),
    .wr_data         (layer0_data[0]),
    .wr_grant        (layer0_grant[0]),
    .map_valid       (map_valid[0]),
    .map_value       (map_value[0]),
    .map_buffer      (map_buffer[0]),
    .map_prb         (map_prb[0]),
    .frame_error     (pusch0_error),
    .evt_frame_error (evt_frame_error[0])
  );

  ulgb_pusch_mapper #(.LAYER(1)) u_pusch1_mapper (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sym_cmd         (sym_cmd),
    .sym_cmd_valid   (sym_cmd_valid),
    .slot_begun      (slot_begun),
    .done            (pusch1_done),
    .in_valid        (pusch1_valid),
    .in_ready        (pusch1_ready),
    .in_data         (pusch1_word[127:0]),
    .in_last         (pusch1_word[128]),
    .in_user         (pusch1_word[133:129]),
    .in_early        (pusch1_early),
    .ref_valid       (ref_share_valid[1]),
    .ref_data        (ref_share_data),
    .ref_take        (ref_share_take[1]),
    .ref_done        (ref_done),
    .pusch_abort     (pusch_abort),
    .error_ahead     (pusch0_error),
    .peer_unwinding  (pusch0_unwinding),
    .unwinding       (pusch1_unwinding),
    .wr_req          (layer1_req),
    .wr_bank         (layer1_bank),
    .wr_row          (layer1_row),
    .wr_data         (layer1_data),
    .wr_grant        (layer1_grant),
    .map_valid       (map_valid[3]),
    .map_value       (map_value[3]),
    .map_buffer      (map_buffer[3]),
    .map_prb         (map_prb[3]),
    .frame_error     (pusch1_error),
    .evt_frame_error (evt_frame_error[1])
  );

  ulgb_ref_share u_ref_share (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sym_cmd         (sym_cmd),
    .sym_cmd_valid   (sym_cmd_valid),
    .slot_begun      (slot_begun),
    .ref_done        (ref_done),
    .in_valid        (ref_valid),
    .in_ready        (ref_ready),
    .in_data         (ref_word[127:0]),
    .in_last         (ref_word[128]),
    .in_user         (ref_word[133:129]),
    .in_early        (ref_early),
    .ref_valid       (ref_share_valid),
    .ref_data        (ref_share_data),
    .ref_take        (ref_share_take),
    .pusch_abort     (pusch_abort),
    .error_ahead     (pusch0_error || pusch1_error),
    .frame_error     (ref_error),
    .evt_frame_error (evt_frame_error[2])
  );

  ulgb_pucch_mapper u_pucch_mapper (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sym_cmd         (sym_cmd),
    .sym_cmd_valid   (sym_cmd_valid),
    .slot_begun      (slot_begun),
    .done            (pucch_done),
    .in_valid        (pucch_valid),
    .in_ready        (pucch_ready),
    .in_data         (pucch_word[127:0]),
    .in_last         (pucch_word[128]),
    .in_user         (pucch_word[133:129]),
    .in_early        (pucch_early),
    .wr_req          (layer0_req[1]),
    .wr_bank         (layer0_bank[1]),
    .wr_row          (layer0_row[1]),
    .wr_data         (layer0_data[1]),
    .wr_grant        (layer0_grant[1]),
    .map_valid       (map_valid[1]),
    .map_value       (map_value[1]),
    .map_buffer      (map_buffer[1]),
    .map_prb         (map_prb[1]),
    .evt_frame_error (evt_frame_error[3])
  );

  ulgb_srs_mapper u_srs_mapper (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sym_cmd         (sym_cmd),
    .sym_cmd_valid   (sym_cmd_valid),
    .slot_begun      (slot_begun),
    .done            (srs_done),
    .in_valid        (srs_valid),
    .in_ready        (srs_ready),
    .in_data         (srs_word[127:0]),
    .in_last         (srs_word[128]),
    .in_user         (srs_word[133:129]),
    .in_early        (srs_early),
    .wr_req          (layer0_req[2]),
    .wr_bank         (layer0_bank[2]),
    .wr_row          (layer0_row[2]),
    .wr_data         (layer0_data[2]),
    .wr_grant        (layer0_grant[2]),
    .map_valid       (map_valid[2]),
    .map_value       (map_value[2]),
    .map_buffer      (map_buffer[2]),
    .map_prb         (map_prb[2]),
    .evt_frame_error (evt_frame_error[4])
  );

  // grid
  logic                        rd_req;
  logic [2:0]                  rd_bank;
  logic [7:0]                  rd_row;
  logic [NUM_BANKS-1:0][127:0] cap_data0;
  logic [NUM_BANKS-1:0][127:0] cap_data1;

  ulgb_bank_xbar #(.NUM_WRITERS(3)) u_xbar0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .wr_req   (layer0_req),
    .wr_bank  (layer0_bank),
    .wr_row   (layer0_row),
    .wr_data  (layer0_data),
    .wr_grant (layer0_grant),
    .rd_req   (rd_req),
    .rd_bank  (rd_bank),
    .rd_row   (rd_row),
    .cap_data (cap_data0)
  );

  ulgb_bank_xbar #(.NUM_WRITERS(1)) u_xbar1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .wr_req   (layer1_req),
    .wr_bank  (layer1_bank),
    .wr_row   (layer1_row),
    .wr_data  (layer1_data),
    .wr_grant (layer1_grant),
    .rd_req   (rd_req),
    .rd_bank  (rd_bank),
    .rd_row   (rd_row),
    .cap_data (cap_data1)
  );

  logic       map_rd_buffer;
  logic [8:0] map_rd_prb;
  logic [1:0] map_bits;
  logic       map_clear;
  logic       map_clear_buffer;

  ulgb_prb_map u_prb_map (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .map_valid        (map_valid),
    .map_value        (map_value),
    .map_buffer       (map_buffer),
    .map_prb          (map_prb),
    .map_rd_buffer    (map_rd_buffer),
    .map_rd_prb       (map_rd_prb),
    .map_bits         (map_bits),
    .map_clear        (map_clear),
    .map_clear_buffer (map_clear_buffer)
  );

  ulgb_drain u_drain (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .drain_start      (drain_start),
    .drain_buffer     (drain_buffer),
    .drain_first      (drain_first),
    .drain_idle       (drain_idle),
    .drain_free       (drain_free),
    .rd_req           (rd_req),
    .rd_bank          (rd_bank),
    .rd_row           (rd_row),
    .map_rd_buffer    (map_rd_buffer),
    .map_rd_prb       (map_rd_prb),
    .map_bits         (map_bits),
    .map_clear        (map_clear),
    .map_clear_buffer (map_clear_buffer),
    .cap_data0        (cap_data0),
    .cap_data1        (cap_data1),
    .ifft_tvalid      (ifft_tvalid),
    .ifft_tready      (ifft_tready),
    .ifft_tdata       (ifft_tdata),
    .ifft_tlast       (ifft_tlast),
    .ifft_tuser       (ifft_tuser),
    .evt_symbol       (evt_symbol),
    .slot_begun       (slot_begun)
  );

endmodule
