module snoop_ring (clk, rst_n, agt_ready);
  input clk;
  input rst_n;
  output agt_ready;
  ring_stop u_stop0 (.clk(clk), .stop_rst(rst_n));
  ring_stop u_stop1 (.clk(clk), .stop_rst(rst_n));
  ring_stop u_stop2 (.clk(clk), .stop_rst(rst_n));
  ring_stop u_stop3 (.clk(clk), .stop_rst(rst_n));
  ring_stop u_stop4 (.clk(clk), .stop_rst(rst_n));
  ring_stop u_stop5 (.clk(clk), .stop_rst(rst_n));
  ring_stop u_stop6 (.clk(clk), .stop_rst(rst_n));
  ring_stop u_stop7 (.clk(clk), .stop_rst(rst_n));
  BUFx2_ASAP7_75t_R u_ready (.A(rst_n), .Y(agt_ready));
endmodule
