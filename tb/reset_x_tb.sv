// Four-state check that no control output is unknown once reset has acted, from an unknown start.
`timescale 1ns/1ps

module reset_x_tb;
  import ring_model_pkg::*;

  localparam int RESET_CYCLES = 60;
  localparam int SETTLE_CYCLES = 12;      // reset synchronizers and the reset pipeline to the stops
  localparam int SETTLE_PCLK = 4;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  ring_env env;
  int cycle = 0;
  bit checking = 0;
  int unknown_cycles = 0;
  int checked_cycles = 0;

  `include "snoop_ring_hookup.svh"

  initial forever #0.5 clk = ~clk;

  initial begin
    #3.217;
    forever #4.985 pclk = ~pclk;
  end

  // CONTROL OUTPUTS
  always @(posedge clk) begin
    logic [5:0] unknown;
    cycle++;
    if (checking) begin
      checked_cycles++;
      unknown = {$isunknown(agt_ready), $isunknown(pwr_ring_req), $isunknown(apb_pready),
                 $isunknown(apb_pslverr), $isunknown(apb_irq), 1'b0};
      for (int s = 0; s < 8; s++)
        if ($isunknown({req_credit[s], snoop_valid[s], lresp_credit[s], cresp_valid[s], ocm_valid[s], ocm_back[s]})) begin
          unknown[0] = 1'b1;
          if (unknown_cycles < 4)
            env.error($sformatf("unknown valid or credit output at stop %0d in cycle %0d", s, cycle));
        end
      if (unknown[5:1] != '0 && unknown_cycles < 4)
        env.error($sformatf("unknown agt_ready, pwr_ring_req, apb_pready, apb_pslverr or apb_irq in cycle %0d (%b)",
                            cycle, unknown[5:1]));
      if (unknown != '0)
        unknown_cycles++;
    end
  end

  initial begin
    bit reached;
    ring_request q;
    env = new(7);
    env.answer_delays(2, 2);

    // Both resets are low from time 0, with every register unknown.
    wait_cycles(SETTLE_CYCLES);
    wait_pclk(SETTLE_PCLK);
    checking = 1;
    wait_cycles(RESET_CYCLES);
    #0.37 presetn = 1'b1;
    wait_cycles(7);
    #0.41 rst_n = 1'b1;
    wait_ready(1'b1, 4000, reached);
    x_check = 1;

    for (int s = 0; s < 8; s++)
      env.schedule(10 + s, s, s % 2, env.now + 5 + 2 * s, -1, CMD_PRIVATE);
    for (int i = 0; i < 400 && !env.quiet(); i++)
      @(posedge clk);
    for (int s = 0; s < 8; s++) begin
      q = env.directed_request(10 + s);
      if (q == null || !q.done || !q.granted)
        env.error($sformatf("request from stop %0d not granted after reset", s));
    end

    $display("checked %0d cycles, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (env.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", env.errors);
      $error("reset check failed");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
