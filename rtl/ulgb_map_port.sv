// PRB map port of a mapper. It marks each PRB as the first of its words is pushed, and on an abort
// it unmarks the PRBs marked in the symbol, from the last one down to the first, one per cycle.
module ulgb_map_port (
  input  logic       clk,
  input  logic       rst_n,

  // mapper side
  input  logic       clear,
  input  logic       buffer,
  input  logic [8:0] range_start,
  input  logic       mark,
  input  logic [8:0] mark_prb,
  input  logic       unwind,
  output logic       unwinding,

  // PRB map
  output logic       map_valid,
  output logic       map_value,
  output logic       map_buffer,
  output logic [8:0] map_prb
);

  logic       marked;
  logic [8:0] first_prb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked <= 1'b0;
      unwinding <= 1'b0;
      map_valid <= 1'b0;
      map_value <= 1'b0;
      map_buffer <= 1'b0;
    end else begin
      if (clear) begin
        marked <= 1'b0;
        map_buffer <= buffer;
      end

      if (unwind && marked) begin
        unwinding <= 1'b1;
        map_valid <= 1'b1;
        map_value <= 1'b0;
      end else if (unwinding) begin
        if (map_prb == first_prb) begin
          unwinding <= 1'b0;
          marked <= 1'b0;
          map_valid <= 1'b0;
        end else begin
          map_valid <= 1'b1;
        end
      end else begin
        map_valid <= mark;
        map_value <= 1'b1;
        if (mark) begin
          marked <= 1'b1;
        end
      end
    end
  end

  // PRB number, held between marks so that an unwind starts from the last one
  always_ff @(posedge clk) begin
    if (clear) begin
      first_prb <= range_start;
    end

    if (unwinding && map_prb != first_prb) begin
      map_prb <= map_prb - 1'b1;
    end else if (!unwinding && mark) begin
      map_prb <= mark_prb;
    end
  end

endmodule
