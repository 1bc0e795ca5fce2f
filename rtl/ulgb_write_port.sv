// Output register of a mapper with a skid register behind it. The request holds until the crossbar grants it,
// and a word pushed while the output register is refused waits in the skid register, so the grant only steers
// the load of the output register.
module ulgb_write_port (
  input  logic         clk,
  input  logic         rst_n,

  // mapper side
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic [2:0]   push_bank,
  input  logic [7:0]   push_row,
  input  logic         push_last,
  output logic         space,
  output logic         last_stored,
  output logic         drained,

  // crossbar
  output logic         wr_req,
  output logic [2:0]   wr_bank,
  output logic [7:0]   wr_row,
  output logic [127:0] wr_data,
  input  logic         wr_grant
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic [2:0]   skid_bank;
  logic [7:0]   skid_row;
  logic         skid_last;
  logic         wr_last;
  logic         load;

  assign load = !wr_req || wr_grant;
  assign space = !skid_valid;
  assign last_stored = wr_req && wr_grant && wr_last;
  assign drained = !wr_req || (wr_grant && !skid_valid);

  // request and skid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_req <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load) begin
        wr_req <= skid_valid || push;
      end

      if (skid_valid) begin
        skid_valid <= !load;
      end else begin
        skid_valid <= push && !load;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (load) begin
      wr_data <= skid_valid ? skid_data : push_data;
      wr_bank <= skid_valid ? skid_bank : push_bank;
      wr_row <= skid_valid ? skid_row : push_row;
      wr_last <= skid_valid ? skid_last : push_last;
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= push_data;
      skid_bank <= push_bank;
      skid_row <= push_row;
      skid_last <= push_last;
    end
  end

endmodule
