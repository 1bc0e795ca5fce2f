// Checks inside the RTL's modules, attached by bind, for tests/internal_checks.sh

// The sign-off bench may not reach inside the design, so this file stays out of design.json's bench. The counts
// are judged at the end of each run, after BENCH PASS.
package ulgb_tb_checks_pkg;

  // checkers bound
  int desc_engine_checks = 0;
  int drain_checks = 0;
  int frame_checks = 0;
  int word_mapper_checks = 0;
  int pusch_checks = 0;

  // boundary indexes reached
  longint srs_range_checks = 0;
  longint last_symbol_pusch = 0;
  longint last_symbol_dmrs = 0;
  longint last_prb_written [2][2];

  // distinguishing states of the surviving mutants
  longint srs_frame_errors = 0;
  longint pucch_frame_errors = 0;
  longint idle_layer1_aborts = 0;

  // PUSCH mapper of each layer, by LAYER
  bit pusch_running [2];
  bit pusch_answered [2];

endpackage

module ulgb_tb_desc_engine_check (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] channel,
  input logic [3:0] symbol,
  input logic       channel_read,
  input logic       symbol_read,
  input logic       srs_check,
  input logic       pusch_alloc,
  input logic       dmrs_window_last
);

  import ulgb_tb_checks_pkg::*;

  initial begin
    desc_engine_checks++;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (channel_read && channel > 2'd2) begin
        $error("descriptor engine reads its channel arrays at channel %0d", channel);
      end
      if (symbol_read && symbol > 4'd13) begin
        $error("descriptor engine reads the DMRS window at symbol %0d", symbol);
      end
      if (symbol > 4'd13) begin
        $error("descriptor engine symbol %0d", symbol);
      end

      if (srs_check) begin
        srs_range_checks++;
      end
      if (symbol_read && symbol == 4'd13 && pusch_alloc) begin
        last_symbol_pusch++;
        if (dmrs_window_last) begin
          last_symbol_dmrs++;
        end
      end
    end
  end

endmodule

module ulgb_tb_drain_check (
  input logic       clk,
  input logic       rst_n,
  input logic       rd_req,
  input logic       map_rd_buffer,
  input logic [8:0] map_rd_prb,
  input logic [1:0] map_bits
);

  import ulgb_tb_checks_pkg::*;

  initial begin
    drain_checks++;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && rd_req) begin
      if (map_rd_prb > 9'd272) begin
        $error("drain reads the PRB map at PRB %0d", map_rd_prb);
      end
      if (map_rd_prb == 9'd272) begin
        for (int layer = 0; layer < 2; layer++) begin
          if (map_bits[layer]) begin
            last_prb_written[layer][map_rd_buffer]++;
          end
        end
      end
    end
  end

endmodule

// The reset value of align is used only while words are owed. Every slot's first command sets align, so words
// must never be owed before a new slot has been seen since reset.
module ulgb_tb_frame_check (
  input logic clk,
  input logic rst_n,
  input logic new_slot,
  input logic active
);

  import ulgb_tb_checks_pkg::*;

  logic align_set;

  initial begin
    frame_checks++;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      align_set <= 1'b0;
    end else begin
      if (active && !align_set) begin
        $error("stream framing owes words before the first start of slot after reset, %m");
      end
      if (new_slot) begin
        align_set <= 1'b1;
      end
    end
  end

endmodule

// A framing error outside the run state would start an unwind that the mapper does not own.
module ulgb_tb_word_mapper_check (
  input logic clk,
  input logic rst_n,
  input logic frame_error,
  input logic running
);

  import ulgb_tb_checks_pkg::*;

  bit srs = 1'b0;

  initial begin
    string path;

    word_mapper_checks++;
    path = $sformatf("%m");
    for (int i = 0; i + 12 <= path.len(); i++) begin
      if (path.substr(i, i + 11) == "u_srs_mapper") begin
        srs = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && frame_error) begin
      if (!running) begin
        $error("framing error outside the run state, %m");
      end
      if (srs) begin
        srs_frame_errors++;
      end else begin
        pucch_frame_errors++;
      end
    end
  end

endmodule

module ulgb_tb_pusch_check #(
  parameter int LAYER = 0
) (
  input logic clk,
  input logic rst_n,
  input logic pusch_abort,
  input logic idle,
  input logic running,
  input logic aborting,
  input logic answered,
  input logic sym_cmd_valid,
  input logic drained
);

  import ulgb_tb_checks_pkg::*;

  logic idle_before;
  logic idle_abort;

  initial begin
    pusch_checks++;
  end

  always_comb begin
    pusch_running[LAYER] = running;
    pusch_answered[LAYER] = answered;
  end

  // Only a second abort while aborting tells answered's abort term apart.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && pusch_abort && aborting) begin
      $error("PUSCH abort while layer %0d is aborting", LAYER);
    end
  end

  // Layer 1 that has idled a cycle since its done and then meets an abort would answer again if its answered flag
  // fell while idle. That second done must come no later than layer 0's, so layer 0 must be running its symbol
  // and layer 1 must have nothing left to write.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      idle_before <= 1'b0;
      idle_abort <= 1'b0;
    end else begin
      idle_before <= idle && !pusch_abort && !sym_cmd_valid;
      if (LAYER == 1 && idle && pusch_abort && idle_before) begin
        idle_layer1_aborts++;
        if (!pusch_running[0] || pusch_answered[0]) begin
          $error("abort meets idle layer 1 while layer 0 is not running its symbol");
        end
        if (!drained) begin
          $error("abort meets idle layer 1 with words left to write");
        end
        idle_abort <= 1'b1;
      end else if (!aborting) begin
        idle_abort <= 1'b0;
      end
      if (idle_abort && aborting && !drained) begin
        $error("layer 1 took words while aborting from idle");
      end
    end
  end

endmodule

// Each boundary and distinguishing state must be reached by a named run, and every checker must be bound.
module ulgb_tb_checks_report;

  import ulgb_tb_checks_pkg::*;

  string test_name = "workload";
  int misses = 0;

  task automatic miss(input string message);
    $display("CHECKS FAIL: %s", message);
    misses++;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
  end

  final begin
    $display("CHECK srs_range_checks %0d last_symbol_pusch %0d last_symbol_dmrs %0d", srs_range_checks,
             last_symbol_pusch, last_symbol_dmrs);
    $display("CHECK prb272_written l0b0 %0d l0b1 %0d l1b0 %0d l1b1 %0d", last_prb_written[0][0],
             last_prb_written[0][1], last_prb_written[1][0], last_prb_written[1][1]);
    $display("CHECK frame_errors srs %0d pucch %0d idle_layer1_aborts %0d", srs_frame_errors, pucch_frame_errors,
             idle_layer1_aborts);

    if (desc_engine_checks != 1 || drain_checks != 1 || frame_checks != 5 || word_mapper_checks != 2
        || pusch_checks != 2) begin
      miss($sformatf("checkers bound: %0d descriptor engine, %0d drain, %0d framing, %0d word mapper, %0d PUSCH",
                     desc_engine_checks, drain_checks, frame_checks, word_mapper_checks, pusch_checks));
    end

    case (test_name)
      "workload": begin
        if (last_symbol_pusch == 0) begin
          miss("PUSCH never reached symbol 13");
        end
        for (int layer = 0; layer < 2; layer++) begin
          for (int buffer = 0; buffer < 2; buffer++) begin
            if (last_prb_written[layer][buffer] == 0) begin
              miss($sformatf("drain never read a written PRB 272 on layer %0d buffer %0d", layer, buffer));
            end
          end
        end
      end
      "hopping": begin
        if (srs_range_checks == 0) begin
          miss("the range check never reached SRS, channel 2");
        end
      end
      "short_source": begin
        if (srs_frame_errors == 0 || pucch_frame_errors == 0) begin
          miss("no framing error on SRS or on PUCCH");
        end
        if (idle_layer1_aborts == 0) begin
          miss("no abort met layer 1 idle");
        end
      end
      default: ;
    endcase

    if (misses == 0) begin
      $display("CHECKS PASS");
    end
  end

endmodule

bind udine_ulgb_tb ulgb_tb_checks_report u_checks_report ();

bind ulgb_desc_engine ulgb_tb_desc_engine_check u_desc_engine_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .channel          (channel),
  .symbol           (symbol),
  .channel_read     (state == STATE_ADD || state == STATE_WRAP || state == STATE_CHECK || state == STATE_DROP),
  .symbol_read      (state == STATE_OVERLAP),
  .srs_check        (state == STATE_CHECK && channel == 2'd2 && alloc[2]),
  .pusch_alloc      (alloc[0]),
  .dmrs_window_last (pusch_dmrs_window[13])
);

bind ulgb_drain ulgb_tb_drain_check u_drain_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .rd_req        (rd_req),
  .map_rd_buffer (map_rd_buffer),
  .map_rd_prb    (map_rd_prb),
  .map_bits      (map_bits)
);

bind ulgb_stream_frame ulgb_tb_frame_check u_frame_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .new_slot (new_slot),
  .active   (active)
);

bind ulgb_word_mapper ulgb_tb_word_mapper_check u_word_mapper_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .frame_error (evt_frame_error),
  .running     (state == MAPPER_RUN)
);

bind ulgb_pusch_mapper ulgb_tb_pusch_check #(.LAYER(LAYER)) u_pusch_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .pusch_abort   (pusch_abort),
  .idle          (state == MAPPER_IDLE),
  .running       (state == MAPPER_RUN),
  .aborting      (state == MAPPER_ABORT),
  .answered      (answered),
  .sym_cmd_valid (sym_cmd_valid),
  .drained       (drained)
);
