// Two-flop synchronizer
module ulgb_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  // Neither stage is reset. A reset gate would sit on the asynchronous path ahead of the first stage, and a reset
  // stage would show a level that the other domain never drove, which a handshake could take for one of its
  // phases. The receiving domain's reset lasts at least two edges, so both stages are flushed before it ends.
  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= async_in;
    sync_out <= first_stage;
  end

endmodule
