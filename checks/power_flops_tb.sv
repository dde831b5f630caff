// Supply cycle of power_x_tb with every always-on flop of the top watched for unknowns.
`timescale 1ns/1ps

module power_flops_tb;

  power_x_tb bench ();

  always_on_flops flops ();

  // WINDOW
  // It opens at the fall of pwr_ring_req, ahead of the stops' unknown outputs, and stays open
  // to the end of the run. Samples are taken a quarter cycle after the rising edge of clk,
  // clear of both clocks' edges and while the gated clocks show their latches.
  localparam real SAMPLE_DELAY_NS = 0.25;

  bit window = 0;
  int window_cycles = 0;
  int unknown_flops = 0;
  logic request_prev = 1'b0;
  bit reported[int];

  always @(posedge bench.clk) begin
    #(SAMPLE_DELAY_NS);
    if (!window && bench.x_check && request_prev === 1'b1 && bench.pwr_ring_req === 1'b0) begin
      window = 1;
      $display("always-on flops checked: %0d (%0d state and output bits) from %0.2f ns", flops.FLOPS,
               flops.BITS, $realtime);
      if (flops.FLOPS == 0)
        bench.env.error("no always-on flop to check");
    end
    request_prev = bench.pwr_ring_req;

    if (bench.stops_unknown && !window)
      bench.env.error("the stops are unknown, but the always-on flops are not watched");

    if (window) begin
      window_cycles++;
      if ($isunknown(flops.state))
        for (int i = 0; i < flops.BITS; i++)
          if ($isunknown(flops.state[i]) && !reported.exists(i)) begin
            reported[i] = 1;
            unknown_flops++;
            bench.env.error($sformatf("unknown at always-on flop %s, cycle %0d of the window", flops.name(i),
                                      window_cycles));
          end
    end
  end

  // The bench's verdict comes first, and this line must follow it.
  final
    $display("always-on flops: %0d cycles watched to the end of the run, %0d unknown", window_cycles, unknown_flops);

endmodule
