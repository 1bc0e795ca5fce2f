// Rest of the configuration ring: drives ring_in and collects what comes out of ring_out

module ulgb_tb_ring_agent (
  input  logic        ring_clk,
  input  logic        enable,
  output logic        ring_in_valid,
  output logic [45:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [45:0] ring_out_data
);

  localparam int REPLY_TIMEOUT = 16;

  // beats sent that owe a beat back, and beats seen on ring_out
  int owed = 0;
  int seen = 0;
  logic [45:0] last_beat = '0;
  logic [45:0] reply_log [0:15];
  int last_latency = 0;
  longint ring_cycle = 0;
  longint sent_cycle = 0;

  // a beat that nothing asked for, read by the bench
  int unexpected = 0;
  logic [45:0] unexpected_beat = '0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (enable && ring_out_valid === 1'b1) begin
      if (seen >= owed) begin
        unexpected <= unexpected + 1;
        unexpected_beat <= ring_out_data;
      end else begin
        seen <= seen + 1;
        last_beat <= ring_out_data;
        reply_log[seen % 16] <= ring_out_data;
        last_latency <= int'(ring_cycle - sent_cycle);
      end
    end
  end

  // One beat, driven from a falling edge for one ring cycle, away from the edge that samples it. owes_reply is
  // clear for a beat that the node must ignore.
  task automatic drive(input logic [45:0] data, input bit owes_reply);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = data;
    sent_cycle = ring_cycle;
    if (owes_reply) begin
      owed = owed + 1;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic wait_reply(output logic [45:0] reply, output int latency, output bit ok);
    int waited;

    waited = 0;
    while (seen < owed && waited < REPLY_TIMEOUT) begin
      @(negedge ring_clk);
      waited = waited + 1;
    end
    ok = (seen >= owed);
    reply = last_beat;
    latency = last_latency;
    if (!ok) begin
      owed = seen;
    end
  endtask

  // Beats on consecutive ring cycles, then their replies in order. The ring has no flow control, so a node
  // must take a beat in every cycle. The first ignored beats owe no reply, for a node still in reset.
  task automatic burst(input logic [45:0] data [0:7], input int count, input int ignored,
                       output logic [45:0] replies [0:7], output bit ok);
    int first;
    int waited;

    first = owed;
    @(negedge ring_clk);
    for (int i = 0; i < count; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = data[i];
      if (i >= ignored) begin
        owed = owed + 1;
      end
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    waited = 0;
    while (seen < owed && waited < REPLY_TIMEOUT) begin
      @(negedge ring_clk);
      waited = waited + 1;
    end
    ok = (seen >= owed);
    for (int i = ignored; i < count; i++) begin
      replies[i] = reply_log[(first + i - ignored) % 16];
    end
    if (!ok) begin
      owed = seen;
    end
  endtask

  // a beat that the node must answer or pass on, and what comes out of ring_out
  task automatic exchange(input logic [45:0] data, output logic [45:0] reply, output int latency, output bit ok);
    drive(data, 1'b1);
    wait_reply(reply, latency, ok);
  endtask

endmodule
