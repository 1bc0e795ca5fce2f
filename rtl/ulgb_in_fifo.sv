// Input FIFO of one stream. Each entry is loaded straight from the port through its own clock gate, so the port
// side is only the gate enable and the entry flops. The head is read through a mux, and in_ready and out_valid
// come from registers that are set from the occupancy one cycle ahead. in_ready is ANDed with the reset, so it
// falls when the reset is asserted rather than at the next edge. out_early tells that the head came in before the
// last first IFFT beat of a slot.
module ulgb_in_fifo #(
  parameter int WIDTH = 134,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // port side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // mapper side
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  // first IFFT beat of a slot, the cycle after it
  input  logic             slot_begun,
  output logic             out_early
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);
  localparam logic [COUNT_BITS-1:0] ALMOST_FULL_COUNT = COUNT_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    accepting;
  logic                    push;
  logic                    pop;
  logic [WIDTH-1:0]        storage [DEPTH];
  logic                    pushed;
  logic [COUNT_BITS-1:0]   early_count;
  logic [COUNT_BITS-1:0]   early_now;

  // The entries and pointers are reset at the next edge anyway, so push may use the register alone and keeps
  // the reset out of the clock gate enables.
  assign in_ready = accepting && rst_n;
  assign push = in_valid && accepting;
  assign pop = out_valid && out_ready;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] entry;

    ulgb_clock_gate u_clock_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (push && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= in_data;
    end

    assign storage[i] = entry;
  end

  assign out_data = storage[read_pointer];

  // entries ahead of the beat
  // A word pushed on the beat's own edge may already be of the slot seven later, so it is not early.
  assign early_now = slot_begun ? count - COUNT_BITS'(pushed) : early_count;
  assign out_early = early_now != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed <= 1'b0;
      early_count <= '0;
    end else begin
      pushed <= push;
      early_count <= early_now - COUNT_BITS'(pop && out_early);
    end
  end

  // pointers and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      accepting <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end

      if (push && !pop) begin
        count <= count + 1'b1;
        accepting <= count != ALMOST_FULL_COUNT;
        out_valid <= 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
        accepting <= 1'b1;
        out_valid <= count != COUNT_BITS'(1);
      end else begin
        accepting <= count != FULL_COUNT;
        out_valid <= count != '0;
      end
    end
  end

endmodule
