// Four-state check of a ring supply cycle with every stop output unknown while VDD_RING is off.
`timescale 1ns/1ps

module power_x_tb;
  import ring_model_pkg::*;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  ring_env env;

  `include "snoop_ring_hookup.svh"

  initial forever #0.5 clk = ~clk;

  initial begin
    #3.217;
    forever #4.985 pclk = ~pclk;
  end

  // STOP OUTPUTS WITHOUT SUPPLY
  // Every output of a stop is unknown from the fall of pwr_ring_req until the end of the
  // stop reset that follows the next power-up, when a real stop would hold reset values.
  `define STOP_OUTPUTS_UNKNOWN(n) \
    force dut.u_stop``n``.req_out_valid = 'x; \
    force dut.u_stop``n``.req_out_reserve = 'x; \
    force dut.u_stop``n``.req_out_parity = 'x; \
    force dut.u_stop``n``.req_out_data = 'x; \
    force dut.u_stop``n``.req_out_outcome = 'x; \
    force dut.u_stop``n``.presp_out_valid = 'x; \
    force dut.u_stop``n``.presp_out_reserve = 'x; \
    force dut.u_stop``n``.presp_out_parity = 'x; \
    force dut.u_stop``n``.presp_out_data = 'x; \
    force dut.u_stop``n``.agt_req_credit = 'x; \
    force dut.u_stop``n``.agt_snoop_valid = 'x; \
    force dut.u_stop``n``.agt_snoop_data = 'x; \
    force dut.u_stop``n``.agt_snoop_handle = 'x; \
    force dut.u_stop``n``.agt_lresp_credit = 'x; \
    force dut.u_stop``n``.agt_lresp_claim = 'x; \
    force dut.u_stop``n``.agt_cresp_valid = 'x; \
    force dut.u_stop``n``.agt_cresp_data = 'x; \
    force dut.u_stop``n``.agt_ocm_valid = 'x; \
    force dut.u_stop``n``.agt_ocm_data = 'x; \
    force dut.u_stop``n``.agt_ocm_back = 'x; \
    force dut.u_stop``n``.sts_idle = 'x; \
    force dut.u_stop``n``.sts_ce = 'x; \
    force dut.u_stop``n``.sts_mce = 'x; \
    force dut.u_stop``n``.sts_timeout = 'x; \
    force dut.u_stop``n``.scan_out = 'x;

  `define STOP_OUTPUTS_RELEASED(n) \
    release dut.u_stop``n``.req_out_valid; \
    release dut.u_stop``n``.req_out_reserve; \
    release dut.u_stop``n``.req_out_parity; \
    release dut.u_stop``n``.req_out_data; \
    release dut.u_stop``n``.req_out_outcome; \
    release dut.u_stop``n``.presp_out_valid; \
    release dut.u_stop``n``.presp_out_reserve; \
    release dut.u_stop``n``.presp_out_parity; \
    release dut.u_stop``n``.presp_out_data; \
    release dut.u_stop``n``.agt_req_credit; \
    release dut.u_stop``n``.agt_snoop_valid; \
    release dut.u_stop``n``.agt_snoop_data; \
    release dut.u_stop``n``.agt_snoop_handle; \
    release dut.u_stop``n``.agt_lresp_credit; \
    release dut.u_stop``n``.agt_lresp_claim; \
    release dut.u_stop``n``.agt_cresp_valid; \
    release dut.u_stop``n``.agt_cresp_data; \
    release dut.u_stop``n``.agt_ocm_valid; \
    release dut.u_stop``n``.agt_ocm_data; \
    release dut.u_stop``n``.agt_ocm_back; \
    release dut.u_stop``n``.sts_idle; \
    release dut.u_stop``n``.sts_ce; \
    release dut.u_stop``n``.sts_mce; \
    release dut.u_stop``n``.sts_timeout; \
    release dut.u_stop``n``.scan_out;

  task automatic stops_unpowered();
    `STOP_OUTPUTS_UNKNOWN(0)
    `STOP_OUTPUTS_UNKNOWN(1)
    `STOP_OUTPUTS_UNKNOWN(2)
    `STOP_OUTPUTS_UNKNOWN(3)
    `STOP_OUTPUTS_UNKNOWN(4)
    `STOP_OUTPUTS_UNKNOWN(5)
    `STOP_OUTPUTS_UNKNOWN(6)
    `STOP_OUTPUTS_UNKNOWN(7)
  endtask

  task automatic stops_powered();
    `STOP_OUTPUTS_RELEASED(0)
    `STOP_OUTPUTS_RELEASED(1)
    `STOP_OUTPUTS_RELEASED(2)
    `STOP_OUTPUTS_RELEASED(3)
    `STOP_OUTPUTS_RELEASED(4)
    `STOP_OUTPUTS_RELEASED(5)
    `STOP_OUTPUTS_RELEASED(6)
    `STOP_OUTPUTS_RELEASED(7)
  endtask

  // BLOCK OUTPUTS WHILE THE STOPS ARE UNKNOWN
  // Every output must be known for the whole window, and the agent ports clamped to 0 until
  // the supply is back.
  bit stops_unknown = 0;
  int off_cycles = 0;

  always @(posedge clk)
    if (stops_unknown) begin
      off_cycles++;
      if ($isunknown({agt_ready, pwr_ring_req, apb_prdata, apb_pready, apb_pslverr, apb_irq, scan_out}))
        env.error("unknown value on a top-level output with the stops unknown");
      for (int s = 0; s < 8; s++)
        if ($isunknown({req_credit[s], snoop_valid[s], snoop_data[s], snoop_handle[s], lresp_credit[s], lresp_claim[s],
                        cresp_valid[s], cresp_data[s], ocm_valid[s], ocm_data[s], ocm_back[s]}))
          env.error($sformatf("unknown agent output at stop %0d with the stops unknown", s));
    end

  always @(posedge clk)
    if (stops_unknown && (pwr_ring_req !== 1'b1 || pwr_ring_good !== 1'b1)) begin
      if (agt_ready !== 1'b0)
        env.error("agt_ready high with the ring supply off");
      for (int s = 0; s < 8; s++)
        if ({req_credit[s], snoop_valid[s], snoop_data[s], snoop_handle[s], lresp_credit[s], lresp_claim[s],
             cresp_valid[s], cresp_data[s], ocm_valid[s], ocm_data[s], ocm_back[s]} !== '0)
          env.error($sformatf("agent outputs of stop %0d not clamped to 0 with the ring supply off", s));
    end

  task automatic read_all(input string when);
    logic [31:0] data;
    logic [11:0] addresses[10] = '{REG_RING_ID, REG_PWR_CTRL, REG_PWR_STATUS, REG_SNOOP_EN, REG_DRAIN_LIMIT,
                                   REG_SETTLE_COUNT, REG_MCHK_STATUS, REG_IRQ_ENABLE, REG_ERR_INJ, REG_ERR_INJ_GO};
    foreach (addresses[i]) begin
      apb_read(addresses[i], data);
      if ($isunknown(data))
        env.error($sformatf("register %03h reads unknown bits %s", addresses[i], when));
    end
    for (int s = 0; s < 8; s++) begin
      apb_read(REG_CE_COUNT + 12'(4 * s), data);
      if (data !== 32'h0)
        env.error($sformatf("CE_COUNT%0d reads %08h %s", s, data, when));
      apb_read(REG_TIMEOUT_COUNT + 12'(4 * s), data);
      if (data !== 32'h0)
        env.error($sformatf("TIMEOUT_COUNT%0d reads %08h %s", s, data, when));
    end
    apb_expect(REG_SNOOP_EN, 32'hF7, $sformatf("SNOOP_EN %s", when));
    apb_expect(REG_IRQ_ENABLE, 32'h1FF, $sformatf("IRQ_ENABLE %s", when));
    apb_expect(REG_MCHK_STATUS, 32'h0, $sformatf("MCHK_STATUS %s", when));
    if (apb_irq !== 1'b0)
      env.error($sformatf("apb_irq %b %s", apb_irq, when));
  endtask

  // Requests from every stop and rail
  task automatic traffic(input int first_id);
    ring_request q;
    for (int s = 0; s < 8; s++)
      for (int r = 0; r < 2; r++)
        env.schedule(first_id + 2 * s + r, s, r, env.now + 6 + 3 * s + r, -1, CMD_PRIVATE);
    for (int i = 0; i < 600 && !env.quiet(); i++)
      @(posedge clk);
    for (int i = 0; i < 16; i++) begin
      q = env.directed_request(first_id + i);
      if (q == null || !q.done || !q.granted)
        env.error($sformatf("request %0d not granted", first_id + i));
      else if (q.deliv_cycle[3] >= 0)
        env.error($sformatf("request %0d delivered at the disabled stop 3", first_id + i));
    end
  endtask

  initial begin
    bit reached;
    env = new(5);
    env.answer_delays(2, 2);
    regulator_off_ns = 300.0;
    regulator_on_ns = 400.0;

    // RING UP AND CONFIGURED
    wait_pclk(4);
    #1.37 presetn = 1'b1;
    wait_cycles(23);
    #0.41 rst_n = 1'b1;
    wait_ready(1'b1, 4000, reached);
    x_check = 1;
    apb_write(REG_SNOOP_EN, 32'hF7);
    apb_write(REG_IRQ_ENABLE, 32'h1FF);
    wait_pclk(14);
    env.set_snoop_enable(8'hF7);
    traffic(100);

    // SUPPLY OFF
    apb_write(REG_PWR_CTRL, 32'h1);
    for (int i = 0; i < 4000 && pwr_ring_req !== 1'b0; i++)
      @(posedge clk);
    if (pwr_ring_req !== 1'b0)
      env.error("pwr_ring_req never fell");
    stops_unpowered();
    stops_unknown = 1;
    for (int i = 0; i < 4000 && pwr_ring_good !== 1'b0; i++)
      @(posedge clk);
    wait_cycles(500);
    read_all("with the ring supply off");

    // SUPPLY ON
    // The stops stay unknown until their reset ends, since the clamps open only after it.
    apb_write(REG_PWR_CTRL, 32'h0);
    for (int i = 0; i < 4000 && pwr_ring_req !== 1'b1; i++)
      @(posedge clk);
    if (dut.u_stop0.stop_rst !== 1'b1)
      env.error("stop reset not held through the power-up");
    @(negedge dut.u_stop0.stop_rst);
    stops_powered();
    stops_unknown = 0;
    wait_ready(1'b1, 4000, reached);
    wait_pclk(14);
    read_all("after the power-up");
    traffic(200);

    $display("power cycle: %0d cycles with the stops unknown", off_cycles);
    if (off_cycles < 100)
      env.error("the stops were hardly unknown");
    if (env.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", env.errors);
      $error("power cycle failed");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
