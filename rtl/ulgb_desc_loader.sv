// Descriptor table loader. It waits for a start of slot on the descriptor stream, checks the header and the
// framing of the entries, and writes the entries into the free table memory. A checked table stays complete
// until the engine takes it, and the stream is held meanwhile.
module ulgb_desc_loader (
  input  logic        clk,
  input  logic        rst_n,

  // descriptor FIFO output
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [10:0] desc_header,
  input  logic        desc_last,
  input  logic [4:0]  desc_user,

  // free table memory
  output logic        table_write,
  output logic [6:0]  table_index,

  // complete table
  output logic        table_complete,
  output logic [3:0]  table_slot,
  output logic [6:0]  table_count,
  input  logic        table_taken,

  output logic        evt_table_error
);

  logic       in_table;
  logic       take;
  logic       header;
  logic [3:0] header_slot;
  logic [6:0] header_count;
  logic       slot_match;
  logic [6:0] next_index;
  logic       final_entry;
  logic       start_inside;

  // A start of slot inside a table is refused, so that it begins the next table.
  assign desc_ready = !table_complete && !(in_table && desc_user[0]);
  assign take = desc_valid && desc_ready;
  assign start_inside = in_table && desc_valid && desc_user[0];

  // header
  assign header = take && !in_table && desc_user[0];
  assign header_slot = desc_header[3:0];
  assign header_count = desc_header[10:4];
  assign slot_match = header_slot == desc_user[4:1];

  // entries
  assign table_write = take && in_table;
  assign next_index = table_index + 7'd1;
  assign final_entry = next_index == table_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_table <= 1'b0;
      table_complete <= 1'b0;
      evt_table_error <= 1'b0;
    end else begin
      evt_table_error <= 1'b0;

      if (table_taken) begin
        table_complete <= 1'b0;
      end

      if (header) begin
        if (!slot_match) begin
          evt_table_error <= 1'b1;
        end else if (header_count == 7'd0) begin
          table_complete <= desc_last;
          evt_table_error <= !desc_last;
        end else if (desc_last) begin
          evt_table_error <= 1'b1;
        end else begin
          in_table <= 1'b1;
        end
      end

      if (table_write) begin
        if (desc_last != final_entry) begin
          in_table <= 1'b0;
          evt_table_error <= 1'b1;
        end else if (final_entry) begin
          in_table <= 1'b0;
          table_complete <= 1'b1;
        end
      end

      if (start_inside) begin
        in_table <= 1'b0;
        evt_table_error <= 1'b1;
      end
    end
  end

  // table fields
  always_ff @(posedge clk) begin
    if (header) begin
      table_slot <= header_slot;
      table_count <= header_count;
      table_index <= 7'd0;
    end else if (table_write) begin
      table_index <= next_index;
    end
  end

endmodule
