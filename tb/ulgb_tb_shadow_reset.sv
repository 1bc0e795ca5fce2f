// Ring reset that reaches the configuration shadow one edge before cfg_req, for +test=shadow_reset on RTL only

// Zero-delay simulation resets every flop of the ring node at the same edge. In silicon the reset net's delay
// differs across flops, and at the edge that raises cfg_req the reset can reach the shadow and miss the request
// flop. We assert ring_rst_n 4 ns ahead of that edge and force cfg_req to 1 across it, released at the next
// falling edge, so the request flop holds 1 until the reset takes it at the edge after.
module ulgb_tb_shadow_reset;

  import ulgb_pkg::*;

  initial begin
    udine_ulgb_tb.shadow_reset_present = 1'b1;
  end

  initial begin : ring_reset_late_request
    cfg_t shadow;

    wait (udine_ulgb_tb.shadow_reset_armed);
    @(posedge udine_ulgb_tb.dut.u_ring_node.cfg_setup);
    shadow = udine_ulgb_tb.dut.u_ring_node.cfg_shadow;
    #6.0;
    udine_ulgb_tb.ring_rst_n = 1'b0;
    @(posedge udine_ulgb_tb.ring_clk);
    force udine_ulgb_tb.dut.u_ring_node.cfg_req = 1'b1;
    @(negedge udine_ulgb_tb.ring_clk);
    release udine_ulgb_tb.dut.u_ring_node.cfg_req;
    #0.1;
    $display("SHADOW RESET: shadow %h loaded, after the reset edge shadow %h and cfg_req %b", shadow,
             udine_ulgb_tb.dut.u_ring_node.cfg_shadow, udine_ulgb_tb.dut.u_ring_node.cfg_req);
    if (udine_ulgb_tb.dut.u_ring_node.cfg_req !== 1'b1) begin
      udine_ulgb_tb.fail("shadow_reset: cfg_req did not hold 1 after its release");
    end
    @(posedge udine_ulgb_tb.ring_clk);
    #0.1;
    if (udine_ulgb_tb.dut.u_ring_node.cfg_req !== 1'b0) begin
      udine_ulgb_tb.fail("shadow_reset: the ring reset did not take cfg_req at the edge after");
    end
    repeat (4) @(posedge udine_ulgb_tb.ring_clk);
    udine_ulgb_tb.shadow_reset_done = 1'b1;
  end

endmodule

bind udine_ulgb_tb ulgb_tb_shadow_reset u_shadow_reset ();
