// Property for ulgb_word_mapper: a framing error is raised only in the run state

module ulgb_word_mapper_unwind_check (
  input logic clk,
  input logic rst_n,
  input logic frame_error,
  input logic running
);

  logic reset_done = 1'b0;

  // every register starts anywhere, and the first cycle resets
  always_comb begin
    if (!reset_done) begin
      assume (!rst_n);
    end
  end

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  always_comb begin
    if (reset_done) begin
      assert (!frame_error || running);
    end
  end

endmodule

bind ulgb_word_mapper ulgb_word_mapper_unwind_check u_unwind_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .frame_error (evt_frame_error),
  .running     (state == MAPPER_RUN)
);
