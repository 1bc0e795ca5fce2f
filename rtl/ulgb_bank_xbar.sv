// Bank crossbar of one layer. Every bank grants in the cycle of the request: the drain's read always wins, and
// the writers share what is left round robin, so the writer granted last in a bank goes last there. The winner
// is loaded into the bank input register beside the SRAM, and a read's word is taken into the bank's capture
// register at the edge after the SRAM has put it out. The SRAM, the input register's address and data and the
// capture register are clocked only for an access, each group of about 32 flops behind a gate of its own.
module ulgb_bank_xbar
  import ulgb_pkg::*;
#(
  parameter int NUM_WRITERS = 3
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // writers
  input  logic [NUM_WRITERS-1:0]         wr_req,
  input  logic [NUM_WRITERS-1:0][2:0]    wr_bank,
  input  logic [NUM_WRITERS-1:0][7:0]    wr_row,
  input  logic [NUM_WRITERS-1:0][127:0]  wr_data,
  output logic [NUM_WRITERS-1:0]         wr_grant,

  // drain
  input  logic                           rd_req,
  input  logic [2:0]                     rd_bank,
  input  logic [7:0]                     rd_row,
  output logic [NUM_BANKS-1:0][127:0]    cap_data
);

  localparam int GATE_BITS = 32;

  logic [NUM_BANKS-1:0][NUM_WRITERS-1:0] bank_grant;

  // place of a writer in the order that starts after the last grant
  function automatic int turn(int writer, int last);
    return (writer - last - 1 + NUM_WRITERS) % NUM_WRITERS;
  endfunction

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic                   read_hit;
    logic [NUM_WRITERS-1:0] write_hit;
    logic [NUM_WRITERS-1:0] grant;
    logic [7:0]             write_row;
    logic [127:0]           write_data;
    logic                   ce;
    logic                   we;
    logic [7:0]             addr;
    logic [127:0]           data;
    logic                   read_out;
    logic [127:0]           read_data;

    // requests on this bank
    assign read_hit = rd_req && rd_bank == 3'(b);

    for (genvar i = 0; i < NUM_WRITERS; i++) begin : g_hit
      assign write_hit[i] = wr_req[i] && wr_bank[i] == 3'(b);
    end

    // priority pick
    if (NUM_WRITERS == 1) begin : g_single
      assign grant = write_hit & {NUM_WRITERS{!read_hit}};
    end else begin : g_round_robin
      logic [NUM_WRITERS-1:0] last_grant;
      logic [NUM_WRITERS-1:0] blocked;

      always_comb begin
        for (int i = 0; i < NUM_WRITERS; i++) begin
          blocked[i] = read_hit;
          for (int j = 0; j < NUM_WRITERS; j++) begin
            for (int last = 0; last < NUM_WRITERS; last++) begin
              if (turn(j, last) < turn(i, last)) begin
                blocked[i] = blocked[i] || (write_hit[j] && last_grant[last]);
              end
            end
          end
        end
      end

      assign grant = write_hit & ~blocked;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          last_grant <= NUM_WRITERS'(1) << (NUM_WRITERS - 1);
        end else if (|grant) begin
          last_grant <= grant;
        end
      end
    end

    assign bank_grant[b] = grant;

    // write steering
    always_comb begin
      write_row = '0;
      write_data = '0;
      for (int i = 0; i < NUM_WRITERS; i++) begin
        write_row = write_row | (wr_row[i] & {8{grant[i]}});
        write_data = write_data | (wr_data[i] & {128{grant[i]}});
      end
    end

    // bank input register
    // ce and we load every cycle, so that they fall back to 0 after an access and close the SRAM's gate.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= read_hit || |grant;
        we <= |grant;
      end
    end

    logic address_clk;

    ulgb_clock_gate u_address_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (read_hit || |grant),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      addr <= read_hit ? rd_row : write_row;
    end

    for (genvar g = 0; g < 128 / GATE_BITS; g++) begin : g_data
      logic                 data_clk;
      logic [GATE_BITS-1:0] data_bits;

      ulgb_clock_gate u_data_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (|grant),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always_ff @(posedge data_clk) begin
        data_bits <= write_data[g*GATE_BITS +: GATE_BITS];
      end

      assign data[g*GATE_BITS +: GATE_BITS] = data_bits;
    end

    ulgb_bank_ram u_ram (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .ce         (ce),
      .we         (we),
      .addr       (addr),
      .write_data (data),
      .read_data  (read_data)
    );

    // capture register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_out <= 1'b0;
      end else begin
        read_out <= ce && !we;
      end
    end

    for (genvar g = 0; g < 128 / GATE_BITS; g++) begin : g_capture
      logic                 capture_clk;
      logic [GATE_BITS-1:0] capture_bits;

      ulgb_clock_gate u_capture_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (read_out),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        capture_bits <= read_data[g*GATE_BITS +: GATE_BITS];
      end

      assign cap_data[b][g*GATE_BITS +: GATE_BITS] = capture_bits;
    end
  end

  // grant back to each writer
  always_comb begin
    wr_grant = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      wr_grant = wr_grant | bank_grant[b];
    end
  end

endmodule
