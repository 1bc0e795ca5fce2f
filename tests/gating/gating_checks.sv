// Clock gating checks bound into the RTL for tests/gating/run.sh

// Every check samples its inputs at the core clock's rising edge, where they hold their values from before the
// edge, and counts the pulses of each gated clock up to the falling edge. It judges an edge only then, so the
// order in which the simulator runs a clock and the clocks gated from it cannot change the verdict.
package ulgb_gating_pkg;

  typedef enum int {
    CAPTURE_READ,
    CAPTURE_IDLE,
    CAPTURE_VALUE,
    CAPTURE_HOLD,
    SRAM_EDGE,
    SRAM_ACCESS,
    GATE_RESET,
    RESET_VALUE,
    DIRECTED_MARKED,
    DIRECTED_ZERO,
    DIRECTED_SRS,
    DIRECTED_BUFFER,
    NUM_CHECKS
  } check_t;

  localparam int REPORTED = 5;

  longint checks [NUM_CHECKS];
  longint failures [NUM_CHECKS];

  // bound instances
  int capture_checkers = 0;
  int bank_srams = 0;
  int desc_srams = 0;
  int gates = 0;
  int flag_checkers = 0;
  int directed_checkers = 0;
  int srams_accessed = 0;

  // resets released, with groups that held another value when the reset began
  int releases = 0;
  int dirty_groups [$];

  bit directed = 1'b0;

  function automatic string check_name(check_t check);
    case (check)
      CAPTURE_READ:    return "P1 capture gate passes the edge after each SRAM read";
      CAPTURE_IDLE:    return "P1 capture gate closed at every other edge";
      CAPTURE_VALUE:   return "P1 captured word equals the SRAM's read data";
      CAPTURE_HOLD:    return "P1 capture register holds without a pulse";
      SRAM_EDGE:       return "P2 every SRAM clock edge has ce high";
      SRAM_ACCESS:     return "P2 every edge with ce high reaches the SRAM";
      GATE_RESET:      return "P3 every gate passes every edge in reset";
      RESET_VALUE:     return "P3 gated flags hold 0 in the first cycle after reset";
      DIRECTED_MARKED: return "directed PRBs 0 to 39 marked in buffer 1 when rst_n falls";
      DIRECTED_ZERO:   return "directed PRBs 0 to 39 sent as zeros after the reset";
      DIRECTED_SRS:    return "directed SRS words of PRBs 200 to 210 sent";
      DIRECTED_BUFFER: return "directed a symbol after the reset drained from buffer 1";
      default:         return "unknown";
    endcase
  endfunction

  function automatic string check_tag(check_t check);
    case (check)
      CAPTURE_READ:    return "p1_capture_read";
      CAPTURE_IDLE:    return "p1_capture_idle";
      CAPTURE_VALUE:   return "p1_capture_value";
      CAPTURE_HOLD:    return "p1_capture_hold";
      SRAM_EDGE:       return "p2_sram_edge";
      SRAM_ACCESS:     return "p2_sram_access";
      GATE_RESET:      return "p3_gate_reset";
      RESET_VALUE:     return "p3_reset_value";
      DIRECTED_MARKED: return "directed_marked";
      DIRECTED_ZERO:   return "directed_zero";
      DIRECTED_SRS:    return "directed_srs";
      DIRECTED_BUFFER: return "directed_buffer";
      default:         return "unknown";
    endcase
  endfunction

  function automatic void pass(check_t check);
    checks[check]++;
  endfunction

  function automatic void fail(check_t check, string message);
    checks[check]++;
    failures[check]++;
    if (failures[check] <= REPORTED) begin
      $display("GATING FAIL %s at %0.3f ns: %s", check_tag(check), $realtime, message);
    end
  endfunction

  function automatic void expect_true(check_t check, bit condition, string message);
    if (condition) begin
      pass(check);
    end else begin
      fail(check, message);
    end
  endfunction

endpackage

// P2, at one SRAM's own clock pin
module ulgb_gating_sram_check #(
  parameter bit BANK = 1'b1
) (
  input logic clk,
  input logic rst_n,
  input logic sram_clk,
  input logic ce,
  input logic we
);

  import ulgb_gating_pkg::*;

  longint pulses = 0;
  longint pulses_seen = 0;
  bit edge_seen = 1'b0;
  bit accessed = 1'b0;
  logic rst_n_at_edge;
  logic ce_at_edge;

  string here;

  initial begin
    here = $sformatf("%m");
    if (BANK) begin
      bank_srams++;
    end else begin
      desc_srams++;
    end
  end

  always @(posedge sram_clk) begin
    pulses++;
  end

  always @(posedge clk) begin
    rst_n_at_edge = rst_n;
    ce_at_edge = ce;
    edge_seen = 1'b1;
  end

  always @(negedge clk) begin
    longint pulse;

    pulse = pulses - pulses_seen;
    pulses_seen = pulses;
    if (edge_seen && rst_n_at_edge === 1'b1) begin
      if (pulse != 0) begin
        expect_true(SRAM_EDGE, pulse == 1 && ce_at_edge === 1'b1,
                    $sformatf("%s: %0d clock pulses with ce %b", here, pulse, ce_at_edge));
      end
      if (ce_at_edge === 1'b1) begin
        expect_true(SRAM_ACCESS, pulse == 1, $sformatf("%s: ce high with %0d clock pulses", here, pulse));
        if (!accessed) begin
          srams_accessed++;
          accessed = 1'b1;
        end
      end
    end
  end

endmodule

// P1, all banks of one crossbar. Read data and clocks are taken at the SRAM's pins.
module ulgb_gating_capture_check #(
  parameter int BANKS = 8,
  parameter int GROUPS = 4
) (
  input logic                          clk,
  input logic                          rst_n,
  input logic [BANKS-1:0]              sram_clk,
  input logic [BANKS-1:0]              ce,
  input logic [BANKS-1:0]              we,
  input logic [BANKS-1:0][127:0]       read_data,
  input logic [BANKS-1:0][GROUPS-1:0]  capture_clk,
  input logic [BANKS-1:0][127:0]       cap_data
);

  import ulgb_gating_pkg::*;

  longint sram_pulses [BANKS];
  longint sram_seen [BANKS];
  longint capture_pulses [BANKS][GROUPS];
  longint capture_seen [BANKS][GROUPS];

  bit edge_seen = 1'b0;
  bit previous_seen = 1'b0;
  logic rst_n_at_edge;
  logic [BANKS-1:0] ce_at_edge;
  logic [BANKS-1:0] we_at_edge;
  logic [BANKS-1:0][127:0] read_data_at_edge;
  logic [BANKS-1:0][127:0] cap_data_at_edge;
  logic [BANKS-1:0] read_before;

  string here;

  initial begin
    here = $sformatf("%m");
    capture_checkers++;
    for (int b = 0; b < BANKS; b++) begin
      sram_pulses[b] = 0;
      sram_seen[b] = 0;
      for (int g = 0; g < GROUPS; g++) begin
        capture_pulses[b][g] = 0;
        capture_seen[b][g] = 0;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always @(posedge sram_clk[b]) begin
      sram_pulses[b]++;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      always @(posedge capture_clk[b][g]) begin
        capture_pulses[b][g]++;
      end
    end
  end

  always @(posedge clk) begin
    rst_n_at_edge = rst_n;
    ce_at_edge = ce;
    we_at_edge = we;
    read_data_at_edge = read_data;
    cap_data_at_edge = cap_data;
    edge_seen = 1'b1;
  end

  always @(negedge clk) begin
    longint pulse;
    bit loaded;
    bit sram_read [BANKS];

    if (edge_seen) begin
      for (int b = 0; b < BANKS; b++) begin
        pulse = sram_pulses[b] - sram_seen[b];
        sram_seen[b] = sram_pulses[b];
        sram_read[b] = pulse != 0 && ce_at_edge[b] === 1'b1 && we_at_edge[b] === 1'b0;

        loaded = 1'b0;
        for (int g = 0; g < GROUPS; g++) begin
          pulse = capture_pulses[b][g] - capture_seen[b][g];
          capture_seen[b][g] = capture_pulses[b][g];
          loaded = loaded || pulse != 0;
          if (previous_seen && rst_n_at_edge === 1'b1) begin
            if (read_before[b]) begin
              expect_true(CAPTURE_READ, pulse == 1,
                          $sformatf("%s bank %0d group %0d: %0d pulses at the edge after a read", here, b, g,
                                    pulse));
            end else begin
              expect_true(CAPTURE_IDLE, pulse == 0,
                          $sformatf("%s bank %0d group %0d: %0d pulses with no read at the edge before", here, b, g,
                                    pulse));
            end
          end
        end

        if (previous_seen && rst_n_at_edge === 1'b1) begin
          if (read_before[b] && loaded) begin
            expect_true(CAPTURE_VALUE, cap_data[b] === read_data_at_edge[b],
                        $sformatf("%s bank %0d: captured %h, SRAM read %h", here, b, cap_data[b],
                                  read_data_at_edge[b]));
          end
          if (!loaded) begin
            expect_true(CAPTURE_HOLD, cap_data[b] === cap_data_at_edge[b],
                        $sformatf("%s bank %0d: changed from %h to %h with no pulse", here, b, cap_data_at_edge[b],
                                  cap_data[b]));
          end
        end
      end

      // a read in reset loads read_out with 0, so it is never captured
      for (int b = 0; b < BANKS; b++) begin
        read_before[b] = sram_read[b] && rst_n_at_edge === 1'b1;
      end
      previous_seen = 1'b1;
    end
  end

endmodule

// P3, one clock gate: open at every edge while its reset is asserted
module ulgb_gating_gate_check (
  input logic clk,
  input logic rst_n,
  input logic gated_clk
);

  import ulgb_gating_pkg::*;

  longint pulses = 0;
  longint pulses_seen = 0;
  bit edge_seen = 1'b0;
  logic rst_n_at_edge;

  string here;

  initial begin
    here = $sformatf("%m");
    gates++;
  end

  always @(posedge gated_clk) begin
    pulses++;
  end

  always @(posedge clk) begin
    rst_n_at_edge = rst_n;
    edge_seen = 1'b1;
  end

  always @(negedge clk) begin
    longint pulse;

    pulse = pulses - pulses_seen;
    pulses_seen = pulses;
    if (edge_seen && rst_n_at_edge === 1'b0) begin
      expect_true(GATE_RESET, pulse == 1, $sformatf("%s: %0d pulses at an edge in reset", here, pulse));
    end
  end

endmodule

// P3, the PRB map's gated flags. Their reset value is 0.
module ulgb_gating_flags_check #(
  parameter int PRBS = 273,
  parameter int GROUP_PRBS = 32
) (
  input logic                             clk,
  input logic                             rst_n,
  input logic [1:0][1:0][PRBS-1:0]        flags
);

  import ulgb_gating_pkg::*;

  localparam int NUM_GROUPS = (PRBS + GROUP_PRBS - 1) / GROUP_PRBS;

  // power-up counts as the start of a reset
  logic rst_n_before = 1'b1;
  longint cycle = 0;

  string here;

  initial begin
    here = $sformatf("%m");
    flag_checkers++;
  end

  function automatic logic [GROUP_PRBS-1:0] group_bits(int layer, int buffer, int group);
    logic [GROUP_PRBS-1:0] bits;

    bits = '0;
    for (int i = 0; i < GROUP_PRBS; i++) begin
      if (group * GROUP_PRBS + i < PRBS) begin
        bits[i] = flags[layer][buffer][group * GROUP_PRBS + i];
      end
    end
    return bits;
  endfunction

  always @(posedge clk) begin
    logic [GROUP_PRBS-1:0] bits;
    int dirty;

    // groups that the reset has to clear
    if (rst_n !== 1'b1 && rst_n_before === 1'b1) begin
      dirty = 0;
      for (int layer = 0; layer < 2; layer++) begin
        for (int buffer = 0; buffer < 2; buffer++) begin
          for (int group = 0; group < NUM_GROUPS; group++) begin
            if (group_bits(layer, buffer, group) !== '0) begin
              dirty++;
            end
          end
        end
      end
      dirty_groups.push_back(dirty);
    end

    // first cycle out of reset
    if (rst_n === 1'b1 && rst_n_before === 1'b0) begin
      releases++;
      for (int layer = 0; layer < 2; layer++) begin
        for (int buffer = 0; buffer < 2; buffer++) begin
          for (int group = 0; group < NUM_GROUPS; group++) begin
            bits = group_bits(layer, buffer, group);
            expect_true(RESET_VALUE, bits === '0,
                        $sformatf("%s: release %0d at core cycle %0d, layer %0d buffer %0d group %0d holds %h", here,
                                  releases, cycle, layer, buffer, group, bits));
          end
        end
      end
    end

    rst_n_before = rst_n;
    cycle++;
  end

endmodule

// Directed run: PRBs marked before a mid-traffic core reset must go out as zeros after it
module ulgb_gating_directed_check #(
  parameter int PRBS = 273
) (
  input logic                      clk,
  input logic                      rst_n,
  input logic [1:0][1:0][PRBS-1:0] flags,
  input logic                      drain_start,
  input logic                      drain_buffer,
  input logic                      ifft_tvalid,
  input logic                      ifft_tready,
  input logic [255:0]              ifft_tdata,
  input logic                      ifft_tlast
);

  import ulgb_gating_pkg::*;

  localparam int MARKED_PRBS = 40;
  localparam int SRS_FIRST = 200;
  localparam int SRS_LAST = 210;
  localparam int CHECKED_SYMBOLS = 2;

  string case_name = "";
  bit released = 1'b0;
  bit traffic = 1'b0;
  bit reset_in_traffic = 1'b0;
  bit after_reset = 1'b0;
  logic rst_n_before = 1'b1;
  int symbol = 0;
  int word = 0;
  int starts = 0;
  bit srs_seen [CHECKED_SYMBOLS];

  initial begin
    directed_checkers++;
    void'($value$plusargs("case=%s", case_name));
    directed = case_name == "reset_flags";
  end

  always @(posedge clk) begin
    if (directed) begin
      // The reset in mid-traffic is the first fall of rst_n after a beat went out. The fix revision's bench resets
      // the core once more before any traffic, so counting falls would pick the wrong one.
      if (rst_n !== 1'b1 && rst_n_before === 1'b1 && traffic && !reset_in_traffic) begin
        reset_in_traffic = 1'b1;
        for (int layer = 0; layer < 2; layer++) begin
          expect_true(DIRECTED_MARKED, flags[layer][1][MARKED_PRBS-1:0] === '1,
                      $sformatf("layer %0d buffer 1 flags %h at the reset", layer,
                                flags[layer][1][MARKED_PRBS-1:0]));
        end
      end
      if (rst_n === 1'b1 && rst_n_before === 1'b0) begin
        released = 1'b1;
        after_reset = reset_in_traffic;
      end
      rst_n_before = rst_n;
      if (released && rst_n === 1'b1 && ifft_tvalid === 1'b1 && ifft_tready === 1'b1) begin
        traffic = 1'b1;
      end

      if (after_reset && rst_n === 1'b1) begin
        if (drain_start && starts < CHECKED_SYMBOLS) begin
          if (starts == 1) begin
            expect_true(DIRECTED_BUFFER, drain_buffer === 1'b1,
                        $sformatf("second symbol after the reset drained from buffer %b", drain_buffer));
          end
          starts++;
        end

        if (ifft_tvalid === 1'b1 && ifft_tready === 1'b1 && symbol < CHECKED_SYMBOLS) begin
          if (word / 3 < MARKED_PRBS) begin
            expect_true(DIRECTED_ZERO, ifft_tdata === '0,
                        $sformatf("symbol %0d word %0d (PRB %0d) after the reset is %h", symbol, word, word / 3,
                                  ifft_tdata));
          end
          if (word / 3 >= SRS_FIRST && word / 3 <= SRS_LAST && ifft_tdata !== '0) begin
            srs_seen[symbol] = 1'b1;
          end
          word++;
          if (ifft_tlast === 1'b1) begin
            expect_true(DIRECTED_SRS, srs_seen[symbol] && word == 819,
                        $sformatf("symbol %0d after the reset: %0d words, SRS seen %0d", symbol, word,
                                  srs_seen[symbol]));
            symbol++;
            word = 0;
          end
        end
      end
    end
  end

endmodule

// Verdict of one run. Every check must have run at least once, the directed ones in the directed run only.
module ulgb_gating_report;

  import ulgb_gating_pkg::*;

  final begin
    string problems;
    string dirty;
    bit needed;

    problems = "";
    dirty = "";
    $display("GATING bound capture %0d bank SRAMs %0d descriptor SRAMs %0d gates %0d flags %0d directed %0d",
             capture_checkers, bank_srams, desc_srams, gates, flag_checkers, directed_checkers);
    $display("GATING SRAMs with an access checked %0d of %0d", srams_accessed, bank_srams + desc_srams);
    if (capture_checkers != 2 || bank_srams != 16 || desc_srams != 2 || gates == 0 || flag_checkers != 1
        || directed_checkers != 1) begin
      problems = {problems, " checkers missing;"};
    end
    foreach (dirty_groups[i]) begin
      dirty = {dirty, $sformatf(" %0d", dirty_groups[i])};
    end
    $display("GATING resets released %0d, groups of 36 holding another value when each began:%s", releases,
             dirty);

    // A power-up at the reset values would pass the reset check whatever the gates do.
    if (dirty_groups.size() == 0 || dirty_groups[0] == 0) begin
      problems = {problems, " power-up started with the flags at their reset value;"};
    end

    for (int c = 0; c < NUM_CHECKS; c++) begin
      needed = c < DIRECTED_MARKED || directed;
      $display("GATING %-17s checks %0d failures %0d  (%s)", check_tag(check_t'(c)), checks[c], failures[c],
               check_name(check_t'(c)));
      if (failures[c] != 0) begin
        problems = {problems, $sformatf(" %s failed %0d of %0d;", check_tag(check_t'(c)), failures[c], checks[c])};
      end
      if (needed && checks[c] == 0) begin
        problems = {problems, $sformatf(" %s never checked;", check_tag(check_t'(c)))};
      end
    end

    if (problems == "" && directed) begin
      $display("GATING PASS with the directed checks");
    end else if (problems == "") begin
      $display("GATING PASS");
    end else begin
      $display("GATING FAIL:%s", problems);
    end
  end

endmodule

// capture register of one bank, clocks and data taken at the SRAM's pins
`define ULGB_GATING_CAPTURE_CLK(b) \
  {g_bank[b].g_capture[3].capture_clk, g_bank[b].g_capture[2].capture_clk, \
   g_bank[b].g_capture[1].capture_clk, g_bank[b].g_capture[0].capture_clk}

bind ulgb_bank_xbar ulgb_gating_capture_check u_gating_capture_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .sram_clk    ({g_bank[7].u_ram.u_sram.clk, g_bank[6].u_ram.u_sram.clk, g_bank[5].u_ram.u_sram.clk,
                 g_bank[4].u_ram.u_sram.clk, g_bank[3].u_ram.u_sram.clk, g_bank[2].u_ram.u_sram.clk,
                 g_bank[1].u_ram.u_sram.clk, g_bank[0].u_ram.u_sram.clk}),
  .ce          ({g_bank[7].u_ram.u_sram.ce_in, g_bank[6].u_ram.u_sram.ce_in, g_bank[5].u_ram.u_sram.ce_in,
                 g_bank[4].u_ram.u_sram.ce_in, g_bank[3].u_ram.u_sram.ce_in, g_bank[2].u_ram.u_sram.ce_in,
                 g_bank[1].u_ram.u_sram.ce_in, g_bank[0].u_ram.u_sram.ce_in}),
  .we          ({g_bank[7].u_ram.u_sram.we_in, g_bank[6].u_ram.u_sram.we_in, g_bank[5].u_ram.u_sram.we_in,
                 g_bank[4].u_ram.u_sram.we_in, g_bank[3].u_ram.u_sram.we_in, g_bank[2].u_ram.u_sram.we_in,
                 g_bank[1].u_ram.u_sram.we_in, g_bank[0].u_ram.u_sram.we_in}),
  .read_data   ({g_bank[7].u_ram.u_sram.rd_out, g_bank[6].u_ram.u_sram.rd_out, g_bank[5].u_ram.u_sram.rd_out,
                 g_bank[4].u_ram.u_sram.rd_out, g_bank[3].u_ram.u_sram.rd_out, g_bank[2].u_ram.u_sram.rd_out,
                 g_bank[1].u_ram.u_sram.rd_out, g_bank[0].u_ram.u_sram.rd_out}),
  .capture_clk ({`ULGB_GATING_CAPTURE_CLK(7), `ULGB_GATING_CAPTURE_CLK(6), `ULGB_GATING_CAPTURE_CLK(5),
                 `ULGB_GATING_CAPTURE_CLK(4), `ULGB_GATING_CAPTURE_CLK(3), `ULGB_GATING_CAPTURE_CLK(2),
                 `ULGB_GATING_CAPTURE_CLK(1), `ULGB_GATING_CAPTURE_CLK(0)}),
  .cap_data    (cap_data)
);

`undef ULGB_GATING_CAPTURE_CLK

bind ulgb_bank_ram ulgb_gating_sram_check #(.BANK(1'b1)) u_gating_sram_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .sram_clk (u_sram.clk),
  .ce       (u_sram.ce_in),
  .we       (u_sram.we_in)
);

bind ulgb_desc_ram ulgb_gating_sram_check #(.BANK(1'b0)) u_gating_sram_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .sram_clk (u_sram.clk),
  .ce       (u_sram.ce_in),
  .we       (u_sram.we_in)
);

bind ulgb_clock_gate ulgb_gating_gate_check u_gating_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .gated_clk (gated_clk)
);

bind ulgb_prb_map ulgb_gating_flags_check u_gating_flags_check (
  .clk   (clk),
  .rst_n (rst_n),
  .flags (flags)
);

bind udine_ulgb ulgb_gating_directed_check u_gating_directed_check (
  .clk          (clk),
  .rst_n        (core_rst_n),
  .flags        (u_prb_map.flags),
  .drain_start  (u_drain.drain_start),
  .drain_buffer (u_drain.drain_buffer),
  .ifft_tvalid  (ifft_tvalid),
  .ifft_tready  (ifft_tready),
  .ifft_tdata   (ifft_tdata),
  .ifft_tlast   (ifft_tlast)
);

bind udine_ulgb ulgb_gating_report u_gating_report ();
