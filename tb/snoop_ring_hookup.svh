// Snoop ring instance, regulator model and APB master shared by the testbenches.

// The including module declares clk, pclk, rst_n, presetn and env before this point.

// AGENT PORTS, ONE ELEMENT PER STOP
logic [1:0] req_valid[8];
logic [201:0] req_data[8];
wire [1:0] req_credit[8];
wire [1:0] snoop_valid[8];
wire [207:0] snoop_data[8];
wire [11:0] snoop_handle[8];
logic [1:0] snoop_credit[8];
logic [1:0] lresp_valid[8];
logic [11:0] lresp_handle[8];
logic [23:0] lresp_data[8];
wire [1:0] lresp_credit[8];
wire [3:0] lresp_claim[8];
wire [1:0] cresp_valid[8];
wire [31:0] cresp_data[8];
logic [1:0] cresp_credit[8];
wire [1:0] ocm_valid[8];
wire [23:0] ocm_data[8];
wire [1:0] ocm_back[8];

// APB, REGULATOR AND TEST PORTS
logic apb_psel;
logic apb_penable;
logic apb_pwrite;
logic [11:0] apb_paddr;
logic [31:0] apb_pwdata;
wire [31:0] apb_prdata;
wire apb_pready;
wire apb_pslverr;
wire apb_irq;
wire pwr_ring_req;
logic pwr_ring_good;
wire agt_ready;
logic scan_en;
logic test_mode;
logic [33:0] scan_in;
wire [33:0] scan_out;

`define SNOOP_RING_AGENT(n) \
  .agt``n``_req_valid(req_valid[n]), \
  .agt``n``_req_data(req_data[n]), \
  .agt``n``_req_credit(req_credit[n]), \
  .agt``n``_snoop_valid(snoop_valid[n]), \
  .agt``n``_snoop_data(snoop_data[n]), \
  .agt``n``_snoop_handle(snoop_handle[n]), \
  .agt``n``_snoop_credit(snoop_credit[n]), \
  .agt``n``_lresp_valid(lresp_valid[n]), \
  .agt``n``_lresp_handle(lresp_handle[n]), \
  .agt``n``_lresp_data(lresp_data[n]), \
  .agt``n``_lresp_credit(lresp_credit[n]), \
  .agt``n``_lresp_claim(lresp_claim[n]), \
  .agt``n``_cresp_valid(cresp_valid[n]), \
  .agt``n``_cresp_data(cresp_data[n]), \
  .agt``n``_cresp_credit(cresp_credit[n]), \
  .agt``n``_ocm_valid(ocm_valid[n]), \
  .agt``n``_ocm_data(ocm_data[n]), \
  .agt``n``_ocm_back(ocm_back[n])

snoop_ring dut (
  .clk(clk),
  .rst_n(rst_n),
  .pclk(pclk),
  .presetn(presetn),
  .apb_psel(apb_psel),
  .apb_penable(apb_penable),
  .apb_pwrite(apb_pwrite),
  .apb_paddr(apb_paddr),
  .apb_pwdata(apb_pwdata),
  .apb_prdata(apb_prdata),
  .apb_pready(apb_pready),
  .apb_pslverr(apb_pslverr),
  .apb_irq(apb_irq),
  .pwr_ring_req(pwr_ring_req),
  .pwr_ring_good(pwr_ring_good),
  .agt_ready(agt_ready),
  `SNOOP_RING_AGENT(0),
  `SNOOP_RING_AGENT(1),
  `SNOOP_RING_AGENT(2),
  `SNOOP_RING_AGENT(3),
  `SNOOP_RING_AGENT(4),
  `SNOOP_RING_AGENT(5),
  `SNOOP_RING_AGENT(6),
  `SNOOP_RING_AGENT(7),
  .scan_en(scan_en),
  .test_mode(test_mode),
  .scan_in(scan_in),
  .scan_out(scan_out)
);

`undef SNOOP_RING_AGENT

initial begin
  for (int s = 0; s < 8; s++) begin
    req_valid[s] = '0;
    req_data[s] = '0;
    snoop_credit[s] = '0;
    lresp_valid[s] = '0;
    lresp_handle[s] = '0;
    lresp_data[s] = '0;
    cresp_credit[s] = '0;
  end
  apb_psel = 0;
  apb_penable = 0;
  apb_pwrite = 0;
  apb_paddr = '0;
  apb_pwdata = '0;
  scan_en = 0;
  test_mode = 0;
  scan_in = '0;
end

// REGULATOR MODEL
// VDD_RING follows pwr_ring_req after a ramp. The good flag changes on its own time grid,
// off the clock edges, because the port is asynchronous.
real regulator_on_ns = 150.0;
real regulator_off_ns = 90.0;
real regulator_due = 0.0;
bit regulator_target = 0;

initial pwr_ring_good = 1'b0;

always @(pwr_ring_req) begin
  regulator_target = (pwr_ring_req === 1'b1);
  regulator_due = $realtime + (regulator_target ? regulator_on_ns : regulator_off_ns);
end

always #0.731 begin
  if (pwr_ring_good !== regulator_target && $realtime >= regulator_due)
    pwr_ring_good = regulator_target;
end

// PER-CYCLE AGENTS AND SCOREBOARD
// Nothing is judged until rst_n has been low for a few cycles, because a netlist starts from
// a random state. Clamps take a synchronous reset, so outputs may still move in the cycle
// after rst_n falls.
localparam int RESET_ACTED_CYCLES = 8;

bit ring_down;
bit reset_acted = 0;
int rst_low_samples = 0;

always @(posedge clk) begin
  rst_low_samples <= (rst_n === 1'b1) ? 0 : rst_low_samples + 1;
  if (rst_low_samples >= RESET_ACTED_CYCLES)
    reset_acted <= 1'b1;
end

assign ring_down = (pwr_ring_req !== 1'b1) || (rst_low_samples >= 2);

always @(posedge clk) begin
  if (env != null && reset_acted) begin
    env.begin_cycle(agt_ready === 1'b1, ring_down);
    for (int s = 0; s < 8; s++)
      env.sample(s, req_credit[s], snoop_valid[s], snoop_data[s], snoop_handle[s], lresp_credit[s],
                 lresp_claim[s], cresp_valid[s], cresp_data[s], ocm_valid[s], ocm_data[s], ocm_back[s]);
    env.process();
  end
end

// Outputs are sampled on the rising edge and inputs change on the falling edge. Inputs that
// change on the rising edge itself race the ring's registers, and the two simulators were
// seen to take them in different cycles.
always @(negedge clk) begin
  if (env != null && reset_acted)
    for (int s = 0; s < 8; s++) begin
      req_valid[s] = env.d_req_valid[s];
      req_data[s] = env.d_req_data[s];
      snoop_credit[s] = env.d_snoop_credit[s];
      lresp_valid[s] = env.d_lresp_valid[s];
      lresp_handle[s] = env.d_lresp_handle[s];
      lresp_data[s] = env.d_lresp_data[s];
      cresp_credit[s] = env.d_cresp_credit[s];
    end
end

// SEQUENCER AND CONTROL OUTPUT MONITORS
int settle_count = 'h40;
bit x_check = 0;
int monitor_cycle = 0;
int good_low_samples = 0;
int good_rise_cycle = -100000;
bit ready_dropped = 0;
logic req_prev = 1'b0;
logic good_prev = 1'b0;
logic ready_prev = 1'b0;

always @(posedge clk) begin
  monitor_cycle++;
  if (reset_acted) begin
    if (pwr_ring_req === 1'b0 && req_prev === 1'b1)
      good_low_samples = 0;
    if (pwr_ring_req === 1'b0 && pwr_ring_good === 1'b0)
      good_low_samples++;
    if (pwr_ring_req === 1'b1 && req_prev !== 1'b1 && good_low_samples < 2)
      env.error("pwr_ring_req rose before pwr_ring_good was seen low");
    if (pwr_ring_good === 1'b1 && good_prev !== 1'b1)
      good_rise_cycle = monitor_cycle;
    if (agt_ready === 1'b1 && ready_prev !== 1'b1 && monitor_cycle - good_rise_cycle < settle_count + STOP_RESET_CYCLES)
      env.error($sformatf("agt_ready rose %0d cycles after pwr_ring_good, settling needs %0d",
                          monitor_cycle - good_rise_cycle, settle_count + STOP_RESET_CYCLES));
    if (agt_ready === 1'b0 && ready_prev === 1'b1)
      ready_dropped = 1;
    if (agt_ready === 1'b1 && (pwr_ring_req !== 1'b1 || pwr_ring_good !== 1'b1))
      env.error("agt_ready high while the ring supply is not up");
    if (pwr_ring_req === 1'b0 && req_prev === 1'b1 && ready_prev === 1'b1 && rst_n === 1'b1)
      env.error("pwr_ring_req fell while agt_ready was high");
  end
  if (x_check) begin
    if ($isunknown({agt_ready, pwr_ring_req, apb_pready, apb_pslverr, apb_irq}))
      env.error("unknown value on agt_ready, pwr_ring_req or an APB output");
    for (int s = 0; s < 8; s++) begin
      if ($isunknown({req_credit[s], snoop_valid[s], lresp_credit[s], cresp_valid[s], ocm_valid[s], ocm_back[s]}))
        env.error($sformatf("unknown value on a valid or credit output of stop %0d", s));
      for (int r = 0; r < 2; r++) begin
        if (snoop_valid[s][r] === 1'b1 && $isunknown({snoop_data[s][104*r +: 104], snoop_handle[s][6*r +: 6]}))
          env.error($sformatf("unknown snoop data at stop %0d rail %0d", s, r));
        if (lresp_credit[s][r] === 1'b1 && $isunknown(lresp_claim[s][2*r +: 2]))
          env.error($sformatf("unknown claim at stop %0d rail %0d", s, r));
        if (cresp_valid[s][r] === 1'b1 && $isunknown(cresp_data[s][16*r +: 16]))
          env.error($sformatf("unknown combined response at stop %0d rail %0d", s, r));
        if (ocm_valid[s][r] === 1'b1 && $isunknown(ocm_data[s][12*r +: 12]))
          env.error($sformatf("unknown outcome at stop %0d rail %0d", s, r));
      end
    end
  end
  req_prev = pwr_ring_req;
  good_prev = pwr_ring_good;
  ready_prev = agt_ready;
end

// APB MASTER
int apb_waits_allowed = 0;

// The master drives 1 ns after the rising edge of pclk and samples on the falling edge, so
// that a procedural drive never races the slave's own edge.
localparam real APB_DRIVE_NS = 1.0;

task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic slverr);
  int waits = 0;
  @(posedge pclk);
  #(APB_DRIVE_NS);
  apb_psel = 1'b1;
  apb_penable = 1'b0;
  apb_pwrite = write;
  apb_paddr = addr;
  apb_pwdata = wdata;
  @(posedge pclk);
  #(APB_DRIVE_NS);
  apb_penable = 1'b1;
  forever begin
    @(negedge pclk);
    if (apb_pready === 1'b1)
      break;
    waits++;
    if (waits > 64) begin
      env.error($sformatf("APB access to %03h never completed", addr));
      break;
    end
  end
  rdata = apb_prdata;
  slverr = apb_pslverr;
  @(posedge pclk);
  #(APB_DRIVE_NS);
  apb_psel = 1'b0;
  apb_penable = 1'b0;
  if (waits > apb_waits_allowed)
    env.error($sformatf("APB access to %03h took %0d wait states", addr, waits));
  if ($isunknown(slverr) || (!write && $isunknown(rdata)))
    env.error($sformatf("APB access to %03h returned unknown bits", addr));
endtask

task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 0);
  logic [31:0] rdata;
  logic slverr;
  apb_access(1'b1, addr, data, rdata, slverr);
  if (slverr !== expect_error)
    env.error($sformatf("APB write to %03h: pslverr %b, expected %b", addr, slverr, expect_error));
endtask

task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
  logic slverr;
  apb_access(1'b0, addr, 32'h0, data, slverr);
  if (slverr !== expect_error)
    env.error($sformatf("APB read of %03h: pslverr %b, expected %b", addr, slverr, expect_error));
endtask

task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
  logic [31:0] data;
  apb_read(addr, data);
  if (data !== expected)
    env.error($sformatf("%s reads %08h, expected %08h", name, data, expected));
endtask

task automatic wait_pclk(input int count);
  repeat (count) @(posedge pclk);
endtask

task automatic wait_cycles(input int count);
  repeat (count) @(posedge clk);
endtask

// Wait for a level of agt_ready
task automatic wait_ready(input logic level, input int limit, output bit reached);
  reached = 0;
  for (int i = 0; i < limit; i++) begin
    @(posedge clk);
    if (agt_ready === level) begin
      reached = 1;
      break;
    end
  end
  if (!reached)
    env.error($sformatf("agt_ready did not reach %b within %0d cycles", level, limit));
endtask
