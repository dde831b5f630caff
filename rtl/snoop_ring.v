// Snoop ring top level with eight ring stops on the switched supply.
module snoop_ring (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    // APB
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         apb_irq,

    // REGULATOR
    output wire         pwr_ring_req,
    input  wire         pwr_ring_good,        // asynchronous

    output wire         agt_ready,

    // AGENT 0
    input  wire [1:0]   agt0_req_valid,
    input  wire [201:0] agt0_req_data,
    output wire [1:0]   agt0_req_credit,
    output wire [1:0]   agt0_snoop_valid,
    output wire [207:0] agt0_snoop_data,
    output wire [11:0]  agt0_snoop_handle,
    input  wire [1:0]   agt0_snoop_credit,
    input  wire [1:0]   agt0_lresp_valid,
    input  wire [11:0]  agt0_lresp_handle,
    input  wire [23:0]  agt0_lresp_data,
    output wire [1:0]   agt0_lresp_credit,
    output wire [3:0]   agt0_lresp_claim,
    output wire [1:0]   agt0_cresp_valid,
    output wire [31:0]  agt0_cresp_data,
    input  wire [1:0]   agt0_cresp_credit,
    output wire [1:0]   agt0_ocm_valid,
    output wire [23:0]  agt0_ocm_data,
    output wire [1:0]   agt0_ocm_back,

    // AGENT 1
    input  wire [1:0]   agt1_req_valid,
    input  wire [201:0] agt1_req_data,
    output wire [1:0]   agt1_req_credit,
    output wire [1:0]   agt1_snoop_valid,
    output wire [207:0] agt1_snoop_data,
    output wire [11:0]  agt1_snoop_handle,
    input  wire [1:0]   agt1_snoop_credit,
    input  wire [1:0]   agt1_lresp_valid,
    input  wire [11:0]  agt1_lresp_handle,
    input  wire [23:0]  agt1_lresp_data,
    output wire [1:0]   agt1_lresp_credit,
    output wire [3:0]   agt1_lresp_claim,
    output wire [1:0]   agt1_cresp_valid,
    output wire [31:0]  agt1_cresp_data,
    input  wire [1:0]   agt1_cresp_credit,
    output wire [1:0]   agt1_ocm_valid,
    output wire [23:0]  agt1_ocm_data,
    output wire [1:0]   agt1_ocm_back,

    // AGENT 2
    input  wire [1:0]   agt2_req_valid,
    input  wire [201:0] agt2_req_data,
    output wire [1:0]   agt2_req_credit,
    output wire [1:0]   agt2_snoop_valid,
    output wire [207:0] agt2_snoop_data,
    output wire [11:0]  agt2_snoop_handle,
    input  wire [1:0]   agt2_snoop_credit,
    input  wire [1:0]   agt2_lresp_valid,
    input  wire [11:0]  agt2_lresp_handle,
    input  wire [23:0]  agt2_lresp_data,
    output wire [1:0]   agt2_lresp_credit,
    output wire [3:0]   agt2_lresp_claim,
    output wire [1:0]   agt2_cresp_valid,
    output wire [31:0]  agt2_cresp_data,
    input  wire [1:0]   agt2_cresp_credit,
    output wire [1:0]   agt2_ocm_valid,
    output wire [23:0]  agt2_ocm_data,
    output wire [1:0]   agt2_ocm_back,

    // AGENT 3
    input  wire [1:0]   agt3_req_valid,
    input  wire [201:0] agt3_req_data,
    output wire [1:0]   agt3_req_credit,
    output wire [1:0]   agt3_snoop_valid,
    output wire [207:0] agt3_snoop_data,
    output wire [11:0]  agt3_snoop_handle,
    input  wire [1:0]   agt3_snoop_credit,
    input  wire [1:0]   agt3_lresp_valid,
    input  wire [11:0]  agt3_lresp_handle,
    input  wire [23:0]  agt3_lresp_data,
    output wire [1:0]   agt3_lresp_credit,
    output wire [3:0]   agt3_lresp_claim,
    output wire [1:0]   agt3_cresp_valid,
    output wire [31:0]  agt3_cresp_data,
    input  wire [1:0]   agt3_cresp_credit,
    output wire [1:0]   agt3_ocm_valid,
    output wire [23:0]  agt3_ocm_data,
    output wire [1:0]   agt3_ocm_back,

    // AGENT 4
    input  wire [1:0]   agt4_req_valid,
    input  wire [201:0] agt4_req_data,
    output wire [1:0]   agt4_req_credit,
    output wire [1:0]   agt4_snoop_valid,
    output wire [207:0] agt4_snoop_data,
    output wire [11:0]  agt4_snoop_handle,
    input  wire [1:0]   agt4_snoop_credit,
    input  wire [1:0]   agt4_lresp_valid,
    input  wire [11:0]  agt4_lresp_handle,
    input  wire [23:0]  agt4_lresp_data,
    output wire [1:0]   agt4_lresp_credit,
    output wire [3:0]   agt4_lresp_claim,
    output wire [1:0]   agt4_cresp_valid,
    output wire [31:0]  agt4_cresp_data,
    input  wire [1:0]   agt4_cresp_credit,
    output wire [1:0]   agt4_ocm_valid,
    output wire [23:0]  agt4_ocm_data,
    output wire [1:0]   agt4_ocm_back,

    // AGENT 5
    input  wire [1:0]   agt5_req_valid,
    input  wire [201:0] agt5_req_data,
    output wire [1:0]   agt5_req_credit,
    output wire [1:0]   agt5_snoop_valid,
    output wire [207:0] agt5_snoop_data,
    output wire [11:0]  agt5_snoop_handle,
    input  wire [1:0]   agt5_snoop_credit,
    input  wire [1:0]   agt5_lresp_valid,
    input  wire [11:0]  agt5_lresp_handle,
    input  wire [23:0]  agt5_lresp_data,
    output wire [1:0]   agt5_lresp_credit,
    output wire [3:0]   agt5_lresp_claim,
    output wire [1:0]   agt5_cresp_valid,
    output wire [31:0]  agt5_cresp_data,
    input  wire [1:0]   agt5_cresp_credit,
    output wire [1:0]   agt5_ocm_valid,
    output wire [23:0]  agt5_ocm_data,
    output wire [1:0]   agt5_ocm_back,

    // AGENT 6
    input  wire [1:0]   agt6_req_valid,
    input  wire [201:0] agt6_req_data,
    output wire [1:0]   agt6_req_credit,
    output wire [1:0]   agt6_snoop_valid,
    output wire [207:0] agt6_snoop_data,
    output wire [11:0]  agt6_snoop_handle,
    input  wire [1:0]   agt6_snoop_credit,
    input  wire [1:0]   agt6_lresp_valid,
    input  wire [11:0]  agt6_lresp_handle,
    input  wire [23:0]  agt6_lresp_data,
    output wire [1:0]   agt6_lresp_credit,
    output wire [3:0]   agt6_lresp_claim,
    output wire [1:0]   agt6_cresp_valid,
    output wire [31:0]  agt6_cresp_data,
    input  wire [1:0]   agt6_cresp_credit,
    output wire [1:0]   agt6_ocm_valid,
    output wire [23:0]  agt6_ocm_data,
    output wire [1:0]   agt6_ocm_back,

    // AGENT 7
    input  wire [1:0]   agt7_req_valid,
    input  wire [201:0] agt7_req_data,
    output wire [1:0]   agt7_req_credit,
    output wire [1:0]   agt7_snoop_valid,
    output wire [207:0] agt7_snoop_data,
    output wire [11:0]  agt7_snoop_handle,
    input  wire [1:0]   agt7_snoop_credit,
    input  wire [1:0]   agt7_lresp_valid,
    input  wire [11:0]  agt7_lresp_handle,
    input  wire [23:0]  agt7_lresp_data,
    output wire [1:0]   agt7_lresp_credit,
    output wire [3:0]   agt7_lresp_claim,
    output wire [1:0]   agt7_cresp_valid,
    output wire [31:0]  agt7_cresp_data,
    input  wire [1:0]   agt7_cresp_credit,
    output wire [1:0]   agt7_ocm_valid,
    output wire [23:0]  agt7_ocm_data,
    output wire [1:0]   agt7_ocm_back,

    // TEST
    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [33:0]  scan_in,              // chains 32 and 33 are the top's own, stitched in layout
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [33:0]  scan_out
);

    localparam STOP_RESET_DEPTH = 2;
    localparam GRACE = 2;

    // RESETS
    wire rst;
    wire prst;

    reset_sync u_clk_reset_sync (
        .clk      (clk),
        .rst_n_in (rst_n),
        .rst_out  (rst)
    );

    reset_sync u_pclk_reset_sync (
        .clk      (pclk),
        .rst_n_in (presetn),
        .rst_out  (prst)
    );

    // RING HOPS, SLICE N DRIVEN BY STOP N
    wire [15:0]   req_hop_valid;
    wire [15:0]   req_hop_reserve;
    wire [15:0]   req_hop_parity;
    wire [1791:0] req_hop_data;
    wire [223:0]  req_hop_outcome;
    wire [15:0]   presp_hop_valid;
    wire [15:0]   presp_hop_reserve;
    wire [15:0]   presp_hop_parity;
    wire [639:0]  presp_hop_data;

    // AGENT PORT REGISTERS TO STOPS
    wire [15:0] port_req_valid;
    wire [1615:0] port_req_data;
    wire [15:0] port_snoop_credit;
    wire [15:0] port_lresp_valid;
    wire [95:0] port_lresp_handle;
    wire [191:0] port_lresp_data;
    wire [15:0] port_cresp_credit;
    wire [7:0] port_occupied;

    // STOP OUTPUTS AHEAD OF THE CLAMPS
    wire [15:0] stop_req_credit;
    wire [15:0] stop_snoop_valid;
    wire [1663:0] stop_snoop_data;
    wire [95:0] stop_snoop_handle;
    wire [15:0] stop_lresp_credit;
    wire [31:0] stop_lresp_claim;
    wire [15:0] stop_cresp_valid;
    wire [255:0] stop_cresp_data;
    wire [15:0] stop_ocm_valid;
    wire [191:0] stop_ocm_data;
    wire [15:0] stop_ocm_back;
    wire [7:0] stop_idle_raw;
    wire [15:0] stop_ce_raw;
    wire [15:0] stop_mce_raw;
    wire [15:0] stop_timeout_raw;
    wire [31:0] stop_scan_out;

    // CLAMPED STOP STATUS
    wire [7:0] stop_idle;
    wire [15:0] stop_ce;
    wire [15:0] stop_mce;
    wire [15:0] stop_timeout;

    // STOP CLOCKS AND RESETS
    wire [7:0] stop_clk;
    wire [7:0] stop_rst;
    wire clock_test_enable = scan_en | test_mode;

    // APB BLOCK
    wire         cfg_req;
    wire         cfg_ack;
    wire         need_load;
    wire         launch_pwr_off;
    wire [7:0]   launch_snoop_en;
    wire [15:0]  launch_drain_limit;
    wire [15:0]  launch_settle_count;
    wire [21:0]  launch_err_inj;
    wire         launch_inj_go;
    wire [8:0]   launch_mchk_clear;
    wire         snap_req;
    wire         snap_ack;
    wire [8:0]   snap_mchk;
    wire [1:0]   snap_pwr_status;
    wire [127:0] snap_ce_count;
    wire [127:0] snap_timeout_count;

    apb_regs u_apb_regs (
        .pclk                (pclk),
        .prst                (prst),
        .apb_psel            (apb_psel),
        .apb_penable         (apb_penable),
        .apb_pwrite          (apb_pwrite),
        .apb_paddr           (apb_paddr),
        .apb_pwdata          (apb_pwdata),
        .apb_prdata          (apb_prdata),
        .apb_pready          (apb_pready),
        .apb_pslverr         (apb_pslverr),
        .apb_irq             (apb_irq),
        .cfg_req             (cfg_req),
        .cfg_ack             (cfg_ack),
        .need_load           (need_load),
        .launch_pwr_off      (launch_pwr_off),
        .launch_snoop_en     (launch_snoop_en),
        .launch_drain_limit  (launch_drain_limit),
        .launch_settle_count (launch_settle_count),
        .launch_err_inj      (launch_err_inj),
        .launch_inj_go       (launch_inj_go),
        .launch_mchk_clear   (launch_mchk_clear),
        .snap_req            (snap_req),
        .snap_ack            (snap_ack),
        .snap_mchk           (snap_mchk),
        .snap_pwr_status     (snap_pwr_status),
        .snap_ce_count       (snap_ce_count),
        .snap_timeout_count  (snap_timeout_count)
    );

    // CONFIGURATION SHADOWS
    wire         pwr_off;
    wire [7:0]   snoop_en;
    wire [15:0]  drain_limit;
    wire [15:0]  settle_count;
    wire         inj_rail;
    wire         inj_presp;
    wire [6:0]   inj_bit_a;
    wire         inj_en_a;
    wire [6:0]   inj_bit_b;
    wire         inj_en_b;
    wire         inj_ctl;
    wire [7:0]   inj_arm;
    wire [8:0]   mchk_clear;

    cfg_shadow u_cfg_shadow (
        .clk                 (clk),
        .rst                 (rst),
        .cfg_req             (cfg_req),
        .cfg_ack             (cfg_ack),
        .need_load           (need_load),
        .launch_pwr_off      (launch_pwr_off),
        .launch_snoop_en     (launch_snoop_en),
        .launch_drain_limit  (launch_drain_limit),
        .launch_settle_count (launch_settle_count),
        .launch_err_inj      (launch_err_inj),
        .launch_inj_go       (launch_inj_go),
        .launch_mchk_clear   (launch_mchk_clear),
        .pwr_off             (pwr_off),
        .snoop_en            (snoop_en),
        .drain_limit         (drain_limit),
        .settle_count        (settle_count),
        .inj_rail            (inj_rail),
        .inj_presp           (inj_presp),
        .inj_bit_a           (inj_bit_a),
        .inj_en_a            (inj_en_a),
        .inj_bit_b           (inj_bit_b),
        .inj_en_b            (inj_en_b),
        .inj_ctl             (inj_ctl),
        .inj_arm             (inj_arm),
        .mchk_clear          (mchk_clear)
    );

    // POWER SEQUENCER
    wire       isolate_next;
    wire [7:0] iso_enable;
    wire [7:0] port_hold;
    wire [7:0] stop_idle_seen;
    wire [7:0] port_occupied_seen;
    wire       take_req;
    wire       stop_reset;
    wire       stop_clock_en;
    wire       drain_timeout;
    wire       seq_busy;

    power_seq #(
        .STOP_RESET_DEPTH (STOP_RESET_DEPTH),
        .GRACE            (GRACE)
    ) u_power_seq (
        .clk            (clk),
        .rst            (rst),
        .test_mode      (test_mode),
        .pwr_ring_req   (pwr_ring_req),
        .pwr_ring_good  (pwr_ring_good),
        .pwr_off        (pwr_off),
        .settle_count   (settle_count),
        .drain_limit    (drain_limit),
        .shadows_loaded (~need_load),
        .stops_idle     (&stop_idle_seen),
        .ports_empty    (~|port_occupied_seen),
        .isolate_next   (isolate_next),
        .take_req       (take_req),
        .agt_ready      (agt_ready),
        .stop_reset     (stop_reset),
        .stop_clock_en  (stop_clock_en),
        .drain_timeout  (drain_timeout),
        .busy           (seq_busy)
    );

    // ERROR COUNTERS AND MACHINE CHECK
    ring_status u_ring_status (
        .clk                (clk),
        .rst                (rst),
        .stop_ce            (stop_ce),
        .stop_mce           (stop_mce),
        .stop_timeout       (stop_timeout),
        .drain_timeout      (drain_timeout),
        .mchk_clear         (mchk_clear),
        .ring_up            (agt_ready),
        .seq_busy           (seq_busy),
        .snap_req           (snap_req),
        .snap_ack           (snap_ack),
        .snap_mchk          (snap_mchk),
        .snap_pwr_status    (snap_pwr_status),
        .snap_ce_count      (snap_ce_count),
        .snap_timeout_count (snap_timeout_count)
    );

    // STOP 0
    iso_control u_iso_control0 (
        .clk                (clk),
        .rst                (rst),
        .test_mode          (test_mode),
        .isolate_next       (isolate_next),
        .stop_idle          (stop_idle[0]),
        .port_occupied      (port_occupied[0]),
        .iso_enable         (iso_enable[0]),
        .port_hold          (port_hold[0]),
        .stop_idle_seen     (stop_idle_seen[0]),
        .port_occupied_seen (port_occupied_seen[0])
    );

    agent_port u_agent_port0 (
        .clk              (clk),
        .rst              (rst),
        .hold             (port_hold[0]),
        .take_req         (take_req),
        .agt_req_valid    (agt0_req_valid),
        .agt_req_data     (agt0_req_data),
        .agt_snoop_credit (agt0_snoop_credit),
        .agt_lresp_valid  (agt0_lresp_valid),
        .agt_lresp_handle (agt0_lresp_handle),
        .agt_lresp_data   (agt0_lresp_data),
        .agt_cresp_credit (agt0_cresp_credit),
        .req_valid        (port_req_valid[0*2 +: 2]),
        .req_data         (port_req_data[0*202 +: 202]),
        .snoop_credit     (port_snoop_credit[0*2 +: 2]),
        .lresp_valid      (port_lresp_valid[0*2 +: 2]),
        .lresp_handle     (port_lresp_handle[0*12 +: 12]),
        .lresp_data       (port_lresp_data[0*24 +: 24]),
        .cresp_credit     (port_cresp_credit[0*2 +: 2]),
        .occupied         (port_occupied[0])
    );

    reset_pipe #(
        .DEPTH (STOP_RESET_DEPTH)
    ) u_stop_reset_pipe0 (
        .clk       (clk),
        .rst       (rst),
        .reset_in  (stop_reset),
        .reset_out (stop_rst[0])
    );

    clock_gate u_stop_clock_gate0 (
        .clk         (clk),
        .enable      (stop_clock_en),
        .test_enable (clock_test_enable),
        .gated_clk   (stop_clk[0])
    );

    ring_stop u_stop0 (
        .clk               (stop_clk[0]),
        .stop_rst          (stop_rst[0]),
        .stop_id           (3'd0),
        .req_in_valid      (req_hop_valid[7*2 +: 2]),
        .req_in_reserve    (req_hop_reserve[7*2 +: 2]),
        .req_in_parity     (req_hop_parity[7*2 +: 2]),
        .req_in_data       (req_hop_data[7*224 +: 224]),
        .req_in_outcome    (req_hop_outcome[7*28 +: 28]),
        .presp_out_valid   (presp_hop_valid[0*2 +: 2]),
        .presp_out_reserve (presp_hop_reserve[0*2 +: 2]),
        .presp_out_parity  (presp_hop_parity[0*2 +: 2]),
        .presp_out_data    (presp_hop_data[0*80 +: 80]),
        .req_out_valid     (req_hop_valid[0*2 +: 2]),
        .req_out_reserve   (req_hop_reserve[0*2 +: 2]),
        .req_out_parity    (req_hop_parity[0*2 +: 2]),
        .req_out_data      (req_hop_data[0*224 +: 224]),
        .req_out_outcome   (req_hop_outcome[0*28 +: 28]),
        .presp_in_valid    (presp_hop_valid[1*2 +: 2]),
        .presp_in_reserve  (presp_hop_reserve[1*2 +: 2]),
        .presp_in_parity   (presp_hop_parity[1*2 +: 2]),
        .presp_in_data     (presp_hop_data[1*80 +: 80]),
        .agt_req_valid     (port_req_valid[0*2 +: 2]),
        .agt_req_data      (port_req_data[0*202 +: 202]),
        .agt_req_credit    (stop_req_credit[0*2 +: 2]),
        .agt_snoop_valid   (stop_snoop_valid[0*2 +: 2]),
        .agt_snoop_data    (stop_snoop_data[0*208 +: 208]),
        .agt_snoop_handle  (stop_snoop_handle[0*12 +: 12]),
        .agt_snoop_credit  (port_snoop_credit[0*2 +: 2]),
        .agt_lresp_valid   (port_lresp_valid[0*2 +: 2]),
        .agt_lresp_handle  (port_lresp_handle[0*12 +: 12]),
        .agt_lresp_data    (port_lresp_data[0*24 +: 24]),
        .agt_lresp_credit  (stop_lresp_credit[0*2 +: 2]),
        .agt_lresp_claim   (stop_lresp_claim[0*4 +: 4]),
        .agt_cresp_valid   (stop_cresp_valid[0*2 +: 2]),
        .agt_cresp_data    (stop_cresp_data[0*32 +: 32]),
        .agt_cresp_credit  (port_cresp_credit[0*2 +: 2]),
        .agt_ocm_valid     (stop_ocm_valid[0*2 +: 2]),
        .agt_ocm_data      (stop_ocm_data[0*24 +: 24]),
        .agt_ocm_back      (stop_ocm_back[0*2 +: 2]),
        .cfg_snoop_en      (snoop_en[0]),
        .cfg_inj_arm       (inj_arm[0]),
        .cfg_inj_rail      (inj_rail),
        .cfg_inj_presp     (inj_presp),
        .cfg_inj_bit_a     (inj_bit_a),
        .cfg_inj_en_a      (inj_en_a),
        .cfg_inj_bit_b     (inj_bit_b),
        .cfg_inj_en_b      (inj_en_b),
        .cfg_inj_ctl       (inj_ctl),
        .sts_idle          (stop_idle_raw[0]),
        .sts_ce            (stop_ce_raw[0*2 +: 2]),
        .sts_mce           (stop_mce_raw[0*2 +: 2]),
        .sts_timeout       (stop_timeout_raw[0*2 +: 2]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[0*4 +: 4]),
        .scan_out          (stop_scan_out[0*4 +: 4])
    );

    iso_clamp #(
        .WIDTH (292)
    ) u_port_clamp0 (
        .iso_enable (iso_enable[0]),
        .data_in    ({
            stop_req_credit[0*2 +: 2],
            stop_snoop_valid[0*2 +: 2],
            stop_snoop_data[0*208 +: 208],
            stop_snoop_handle[0*12 +: 12],
            stop_lresp_credit[0*2 +: 2],
            stop_lresp_claim[0*4 +: 4],
            stop_cresp_valid[0*2 +: 2],
            stop_cresp_data[0*32 +: 32],
            stop_ocm_valid[0*2 +: 2],
            stop_ocm_data[0*24 +: 24],
            stop_ocm_back[0*2 +: 2]
        }),
        .data_out   ({
            agt0_req_credit,
            agt0_snoop_valid,
            agt0_snoop_data,
            agt0_snoop_handle,
            agt0_lresp_credit,
            agt0_lresp_claim,
            agt0_cresp_valid,
            agt0_cresp_data,
            agt0_ocm_valid,
            agt0_ocm_data,
            agt0_ocm_back
        })
    );

    iso_clamp #(
        .WIDTH (10)
    ) u_status_clamp0 (
        .iso_enable (iso_enable[0]),
        .data_in    ({
            stop_ce_raw[0*2 +: 2],
            stop_mce_raw[0*2 +: 2],
            stop_timeout_raw[0*2 +: 2],
            stop_scan_out[0*4 +: 4]
        }),
        .data_out   ({
            stop_ce[0*2 +: 2],
            stop_mce[0*2 +: 2],
            stop_timeout[0*2 +: 2],
            scan_out[0*4 +: 4]
        })
    );

    iso_clamp_high u_idle_clamp0 (
        .iso_enable (iso_enable[0]),
        .data_in    (stop_idle_raw[0]),
        .data_out   (stop_idle[0])
    );

    // STOP 1
    iso_control u_iso_control1 (
        .clk                (clk),
        .rst                (rst),
        .test_mode          (test_mode),
        .isolate_next       (isolate_next),
        .stop_idle          (stop_idle[1]),
        .port_occupied      (port_occupied[1]),
        .iso_enable         (iso_enable[1]),
        .port_hold          (port_hold[1]),
        .stop_idle_seen     (stop_idle_seen[1]),
        .port_occupied_seen (port_occupied_seen[1])
    );

    agent_port u_agent_port1 (
        .clk              (clk),
        .rst              (rst),
        .hold             (port_hold[1]),
        .take_req         (take_req),
        .agt_req_valid    (agt1_req_valid),
        .agt_req_data     (agt1_req_data),
        .agt_snoop_credit (agt1_snoop_credit),
        .agt_lresp_valid  (agt1_lresp_valid),
        .agt_lresp_handle (agt1_lresp_handle),
        .agt_lresp_data   (agt1_lresp_data),
        .agt_cresp_credit (agt1_cresp_credit),
        .req_valid        (port_req_valid[1*2 +: 2]),
        .req_data         (port_req_data[1*202 +: 202]),
        .snoop_credit     (port_snoop_credit[1*2 +: 2]),
        .lresp_valid      (port_lresp_valid[1*2 +: 2]),
        .lresp_handle     (port_lresp_handle[1*12 +: 12]),
        .lresp_data       (port_lresp_data[1*24 +: 24]),
        .cresp_credit     (port_cresp_credit[1*2 +: 2]),
        .occupied         (port_occupied[1])
    );

    reset_pipe #(
        .DEPTH (STOP_RESET_DEPTH)
    ) u_stop_reset_pipe1 (
        .clk       (clk),
        .rst       (rst),
        .reset_in  (stop_reset),
        .reset_out (stop_rst[1])
    );

    clock_gate u_stop_clock_gate1 (
        .clk         (clk),
        .enable      (stop_clock_en),
        .test_enable (clock_test_enable),
        .gated_clk   (stop_clk[1])
    );

    ring_stop u_stop1 (
        .clk               (stop_clk[1]),
        .stop_rst          (stop_rst[1]),
        .stop_id           (3'd1),
        .req_in_valid      (req_hop_valid[0*2 +: 2]),
        .req_in_reserve    (req_hop_reserve[0*2 +: 2]),
        .req_in_parity     (req_hop_parity[0*2 +: 2]),
        .req_in_data       (req_hop_data[0*224 +: 224]),
        .req_in_outcome    (req_hop_outcome[0*28 +: 28]),
        .presp_out_valid   (presp_hop_valid[1*2 +: 2]),
        .presp_out_reserve (presp_hop_reserve[1*2 +: 2]),
        .presp_out_parity  (presp_hop_parity[1*2 +: 2]),
        .presp_out_data    (presp_hop_data[1*80 +: 80]),
        .req_out_valid     (req_hop_valid[1*2 +: 2]),
        .req_out_reserve   (req_hop_reserve[1*2 +: 2]),
        .req_out_parity    (req_hop_parity[1*2 +: 2]),
        .req_out_data      (req_hop_data[1*224 +: 224]),
        .req_out_outcome   (req_hop_outcome[1*28 +: 28]),
        .presp_in_valid    (presp_hop_valid[2*2 +: 2]),
        .presp_in_reserve  (presp_hop_reserve[2*2 +: 2]),
        .presp_in_parity   (presp_hop_parity[2*2 +: 2]),
        .presp_in_data     (presp_hop_data[2*80 +: 80]),
        .agt_req_valid     (port_req_valid[1*2 +: 2]),
        .agt_req_data      (port_req_data[1*202 +: 202]),
        .agt_req_credit    (stop_req_credit[1*2 +: 2]),
        .agt_snoop_valid   (stop_snoop_valid[1*2 +: 2]),
        .agt_snoop_data    (stop_snoop_data[1*208 +: 208]),
        .agt_snoop_handle  (stop_snoop_handle[1*12 +: 12]),
        .agt_snoop_credit  (port_snoop_credit[1*2 +: 2]),
        .agt_lresp_valid   (port_lresp_valid[1*2 +: 2]),
        .agt_lresp_handle  (port_lresp_handle[1*12 +: 12]),
        .agt_lresp_data    (port_lresp_data[1*24 +: 24]),
        .agt_lresp_credit  (stop_lresp_credit[1*2 +: 2]),
        .agt_lresp_claim   (stop_lresp_claim[1*4 +: 4]),
        .agt_cresp_valid   (stop_cresp_valid[1*2 +: 2]),
        .agt_cresp_data    (stop_cresp_data[1*32 +: 32]),
        .agt_cresp_credit  (port_cresp_credit[1*2 +: 2]),
        .agt_ocm_valid     (stop_ocm_valid[1*2 +: 2]),
        .agt_ocm_data      (stop_ocm_data[1*24 +: 24]),
        .agt_ocm_back      (stop_ocm_back[1*2 +: 2]),
        .cfg_snoop_en      (snoop_en[1]),
        .cfg_inj_arm       (inj_arm[1]),
        .cfg_inj_rail      (inj_rail),
        .cfg_inj_presp     (inj_presp),
        .cfg_inj_bit_a     (inj_bit_a),
        .cfg_inj_en_a      (inj_en_a),
        .cfg_inj_bit_b     (inj_bit_b),
        .cfg_inj_en_b      (inj_en_b),
        .cfg_inj_ctl       (inj_ctl),
        .sts_idle          (stop_idle_raw[1]),
        .sts_ce            (stop_ce_raw[1*2 +: 2]),
        .sts_mce           (stop_mce_raw[1*2 +: 2]),
        .sts_timeout       (stop_timeout_raw[1*2 +: 2]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[1*4 +: 4]),
        .scan_out          (stop_scan_out[1*4 +: 4])
    );

    iso_clamp #(
        .WIDTH (292)
    ) u_port_clamp1 (
        .iso_enable (iso_enable[1]),
        .data_in    ({
            stop_req_credit[1*2 +: 2],
            stop_snoop_valid[1*2 +: 2],
            stop_snoop_data[1*208 +: 208],
            stop_snoop_handle[1*12 +: 12],
            stop_lresp_credit[1*2 +: 2],
            stop_lresp_claim[1*4 +: 4],
            stop_cresp_valid[1*2 +: 2],
            stop_cresp_data[1*32 +: 32],
            stop_ocm_valid[1*2 +: 2],
            stop_ocm_data[1*24 +: 24],
            stop_ocm_back[1*2 +: 2]
        }),
        .data_out   ({
            agt1_req_credit,
            agt1_snoop_valid,
            agt1_snoop_data,
            agt1_snoop_handle,
            agt1_lresp_credit,
            agt1_lresp_claim,
            agt1_cresp_valid,
            agt1_cresp_data,
            agt1_ocm_valid,
            agt1_ocm_data,
            agt1_ocm_back
        })
    );

    iso_clamp #(
        .WIDTH (10)
    ) u_status_clamp1 (
        .iso_enable (iso_enable[1]),
        .data_in    ({
            stop_ce_raw[1*2 +: 2],
            stop_mce_raw[1*2 +: 2],
            stop_timeout_raw[1*2 +: 2],
            stop_scan_out[1*4 +: 4]
        }),
        .data_out   ({
            stop_ce[1*2 +: 2],
            stop_mce[1*2 +: 2],
            stop_timeout[1*2 +: 2],
            scan_out[1*4 +: 4]
        })
    );

    iso_clamp_high u_idle_clamp1 (
        .iso_enable (iso_enable[1]),
        .data_in    (stop_idle_raw[1]),
        .data_out   (stop_idle[1])
    );

    // STOP 2
    iso_control u_iso_control2 (
        .clk                (clk),
        .rst                (rst),
        .test_mode          (test_mode),
        .isolate_next       (isolate_next),
        .stop_idle          (stop_idle[2]),
        .port_occupied      (port_occupied[2]),
        .iso_enable         (iso_enable[2]),
        .port_hold          (port_hold[2]),
        .stop_idle_seen     (stop_idle_seen[2]),
        .port_occupied_seen (port_occupied_seen[2])
    );

    agent_port u_agent_port2 (
        .clk              (clk),
        .rst              (rst),
        .hold             (port_hold[2]),
        .take_req         (take_req),
        .agt_req_valid    (agt2_req_valid),
        .agt_req_data     (agt2_req_data),
        .agt_snoop_credit (agt2_snoop_credit),
        .agt_lresp_valid  (agt2_lresp_valid),
        .agt_lresp_handle (agt2_lresp_handle),
        .agt_lresp_data   (agt2_lresp_data),
        .agt_cresp_credit (agt2_cresp_credit),
        .req_valid        (port_req_valid[2*2 +: 2]),
        .req_data         (port_req_data[2*202 +: 202]),
        .snoop_credit     (port_snoop_credit[2*2 +: 2]),
        .lresp_valid      (port_lresp_valid[2*2 +: 2]),
        .lresp_handle     (port_lresp_handle[2*12 +: 12]),
        .lresp_data       (port_lresp_data[2*24 +: 24]),
        .cresp_credit     (port_cresp_credit[2*2 +: 2]),
        .occupied         (port_occupied[2])
    );

    reset_pipe #(
        .DEPTH (STOP_RESET_DEPTH)
    ) u_stop_reset_pipe2 (
        .clk       (clk),
        .rst       (rst),
        .reset_in  (stop_reset),
        .reset_out (stop_rst[2])
    );

    clock_gate u_stop_clock_gate2 (
        .clk         (clk),
        .enable      (stop_clock_en),
        .test_enable (clock_test_enable),
        .gated_clk   (stop_clk[2])
    );

    ring_stop u_stop2 (
        .clk               (stop_clk[2]),
        .stop_rst          (stop_rst[2]),
        .stop_id           (3'd2),
        .req_in_valid      (req_hop_valid[1*2 +: 2]),
        .req_in_reserve    (req_hop_reserve[1*2 +: 2]),
        .req_in_parity     (req_hop_parity[1*2 +: 2]),
        .req_in_data       (req_hop_data[1*224 +: 224]),
        .req_in_outcome    (req_hop_outcome[1*28 +: 28]),
        .presp_out_valid   (presp_hop_valid[2*2 +: 2]),
        .presp_out_reserve (presp_hop_reserve[2*2 +: 2]),
        .presp_out_parity  (presp_hop_parity[2*2 +: 2]),
        .presp_out_data    (presp_hop_data[2*80 +: 80]),
        .req_out_valid     (req_hop_valid[2*2 +: 2]),
        .req_out_reserve   (req_hop_reserve[2*2 +: 2]),
        .req_out_parity    (req_hop_parity[2*2 +: 2]),
        .req_out_data      (req_hop_data[2*224 +: 224]),
        .req_out_outcome   (req_hop_outcome[2*28 +: 28]),
        .presp_in_valid    (presp_hop_valid[3*2 +: 2]),
        .presp_in_reserve  (presp_hop_reserve[3*2 +: 2]),
        .presp_in_parity   (presp_hop_parity[3*2 +: 2]),
        .presp_in_data     (presp_hop_data[3*80 +: 80]),
        .agt_req_valid     (port_req_valid[2*2 +: 2]),
        .agt_req_data      (port_req_data[2*202 +: 202]),
        .agt_req_credit    (stop_req_credit[2*2 +: 2]),
        .agt_snoop_valid   (stop_snoop_valid[2*2 +: 2]),
        .agt_snoop_data    (stop_snoop_data[2*208 +: 208]),
        .agt_snoop_handle  (stop_snoop_handle[2*12 +: 12]),
        .agt_snoop_credit  (port_snoop_credit[2*2 +: 2]),
        .agt_lresp_valid   (port_lresp_valid[2*2 +: 2]),
        .agt_lresp_handle  (port_lresp_handle[2*12 +: 12]),
        .agt_lresp_data    (port_lresp_data[2*24 +: 24]),
        .agt_lresp_credit  (stop_lresp_credit[2*2 +: 2]),
        .agt_lresp_claim   (stop_lresp_claim[2*4 +: 4]),
        .agt_cresp_valid   (stop_cresp_valid[2*2 +: 2]),
        .agt_cresp_data    (stop_cresp_data[2*32 +: 32]),
        .agt_cresp_credit  (port_cresp_credit[2*2 +: 2]),
        .agt_ocm_valid     (stop_ocm_valid[2*2 +: 2]),
        .agt_ocm_data      (stop_ocm_data[2*24 +: 24]),
        .agt_ocm_back      (stop_ocm_back[2*2 +: 2]),
        .cfg_snoop_en      (snoop_en[2]),
        .cfg_inj_arm       (inj_arm[2]),
        .cfg_inj_rail      (inj_rail),
        .cfg_inj_presp     (inj_presp),
        .cfg_inj_bit_a     (inj_bit_a),
        .cfg_inj_en_a      (inj_en_a),
        .cfg_inj_bit_b     (inj_bit_b),
        .cfg_inj_en_b      (inj_en_b),
        .cfg_inj_ctl       (inj_ctl),
        .sts_idle          (stop_idle_raw[2]),
        .sts_ce            (stop_ce_raw[2*2 +: 2]),
        .sts_mce           (stop_mce_raw[2*2 +: 2]),
        .sts_timeout       (stop_timeout_raw[2*2 +: 2]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[2*4 +: 4]),
        .scan_out          (stop_scan_out[2*4 +: 4])
    );

    iso_clamp #(
        .WIDTH (292)
    ) u_port_clamp2 (
        .iso_enable (iso_enable[2]),
        .data_in    ({
            stop_req_credit[2*2 +: 2],
            stop_snoop_valid[2*2 +: 2],
            stop_snoop_data[2*208 +: 208],
            stop_snoop_handle[2*12 +: 12],
            stop_lresp_credit[2*2 +: 2],
            stop_lresp_claim[2*4 +: 4],
            stop_cresp_valid[2*2 +: 2],
            stop_cresp_data[2*32 +: 32],
            stop_ocm_valid[2*2 +: 2],
            stop_ocm_data[2*24 +: 24],
            stop_ocm_back[2*2 +: 2]
        }),
        .data_out   ({
            agt2_req_credit,
            agt2_snoop_valid,
            agt2_snoop_data,
            agt2_snoop_handle,
            agt2_lresp_credit,
            agt2_lresp_claim,
            agt2_cresp_valid,
            agt2_cresp_data,
            agt2_ocm_valid,
            agt2_ocm_data,
            agt2_ocm_back
        })
    );

    iso_clamp #(
        .WIDTH (10)
    ) u_status_clamp2 (
        .iso_enable (iso_enable[2]),
        .data_in    ({
            stop_ce_raw[2*2 +: 2],
            stop_mce_raw[2*2 +: 2],
            stop_timeout_raw[2*2 +: 2],
            stop_scan_out[2*4 +: 4]
        }),
        .data_out   ({
            stop_ce[2*2 +: 2],
            stop_mce[2*2 +: 2],
            stop_timeout[2*2 +: 2],
            scan_out[2*4 +: 4]
        })
    );

    iso_clamp_high u_idle_clamp2 (
        .iso_enable (iso_enable[2]),
        .data_in    (stop_idle_raw[2]),
        .data_out   (stop_idle[2])
    );

    // STOP 3
    iso_control u_iso_control3 (
        .clk                (clk),
        .rst                (rst),
        .test_mode          (test_mode),
        .isolate_next       (isolate_next),
        .stop_idle          (stop_idle[3]),
        .port_occupied      (port_occupied[3]),
        .iso_enable         (iso_enable[3]),
        .port_hold          (port_hold[3]),
        .stop_idle_seen     (stop_idle_seen[3]),
        .port_occupied_seen (port_occupied_seen[3])
    );

    agent_port u_agent_port3 (
        .clk              (clk),
        .rst              (rst),
        .hold             (port_hold[3]),
        .take_req         (take_req),
        .agt_req_valid    (agt3_req_valid),
        .agt_req_data     (agt3_req_data),
        .agt_snoop_credit (agt3_snoop_credit),
        .agt_lresp_valid  (agt3_lresp_valid),
        .agt_lresp_handle (agt3_lresp_handle),
        .agt_lresp_data   (agt3_lresp_data),
        .agt_cresp_credit (agt3_cresp_credit),
        .req_valid        (port_req_valid[3*2 +: 2]),
        .req_data         (port_req_data[3*202 +: 202]),
        .snoop_credit     (port_snoop_credit[3*2 +: 2]),
        .lresp_valid      (port_lresp_valid[3*2 +: 2]),
        .lresp_handle     (port_lresp_handle[3*12 +: 12]),
        .lresp_data       (port_lresp_data[3*24 +: 24]),
        .cresp_credit     (port_cresp_credit[3*2 +: 2]),
        .occupied         (port_occupied[3])
    );

    reset_pipe #(
        .DEPTH (STOP_RESET_DEPTH)
    ) u_stop_reset_pipe3 (
        .clk       (clk),
        .rst       (rst),
        .reset_in  (stop_reset),
        .reset_out (stop_rst[3])
    );

    clock_gate u_stop_clock_gate3 (
        .clk         (clk),
        .enable      (stop_clock_en),
        .test_enable (clock_test_enable),
        .gated_clk   (stop_clk[3])
    );

    ring_stop u_stop3 (
        .clk               (stop_clk[3]),
        .stop_rst          (stop_rst[3]),
        .stop_id           (3'd3),
        .req_in_valid      (req_hop_valid[2*2 +: 2]),
        .req_in_reserve    (req_hop_reserve[2*2 +: 2]),
        .req_in_parity     (req_hop_parity[2*2 +: 2]),
        .req_in_data       (req_hop_data[2*224 +: 224]),
        .req_in_outcome    (req_hop_outcome[2*28 +: 28]),
        .presp_out_valid   (presp_hop_valid[3*2 +: 2]),
        .presp_out_reserve (presp_hop_reserve[3*2 +: 2]),
        .presp_out_parity  (presp_hop_parity[3*2 +: 2]),
        .presp_out_data    (presp_hop_data[3*80 +: 80]),
        .req_out_valid     (req_hop_valid[3*2 +: 2]),
        .req_out_reserve   (req_hop_reserve[3*2 +: 2]),
        .req_out_parity    (req_hop_parity[3*2 +: 2]),
        .req_out_data      (req_hop_data[3*224 +: 224]),
        .req_out_outcome   (req_hop_outcome[3*28 +: 28]),
        .presp_in_valid    (presp_hop_valid[4*2 +: 2]),
        .presp_in_reserve  (presp_hop_reserve[4*2 +: 2]),
        .presp_in_parity   (presp_hop_parity[4*2 +: 2]),
        .presp_in_data     (presp_hop_data[4*80 +: 80]),
        .agt_req_valid     (port_req_valid[3*2 +: 2]),
        .agt_req_data      (port_req_data[3*202 +: 202]),
        .agt_req_credit    (stop_req_credit[3*2 +: 2]),
        .agt_snoop_valid   (stop_snoop_valid[3*2 +: 2]),
        .agt_snoop_data    (stop_snoop_data[3*208 +: 208]),
        .agt_snoop_handle  (stop_snoop_handle[3*12 +: 12]),
        .agt_snoop_credit  (port_snoop_credit[3*2 +: 2]),
        .agt_lresp_valid   (port_lresp_valid[3*2 +: 2]),
        .agt_lresp_handle  (port_lresp_handle[3*12 +: 12]),
        .agt_lresp_data    (port_lresp_data[3*24 +: 24]),
        .agt_lresp_credit  (stop_lresp_credit[3*2 +: 2]),
        .agt_lresp_claim   (stop_lresp_claim[3*4 +: 4]),
        .agt_cresp_valid   (stop_cresp_valid[3*2 +: 2]),
        .agt_cresp_data    (stop_cresp_data[3*32 +: 32]),
        .agt_cresp_credit  (port_cresp_credit[3*2 +: 2]),
        .agt_ocm_valid     (stop_ocm_valid[3*2 +: 2]),
        .agt_ocm_data      (stop_ocm_data[3*24 +: 24]),
        .agt_ocm_back      (stop_ocm_back[3*2 +: 2]),
        .cfg_snoop_en      (snoop_en[3]),
        .cfg_inj_arm       (inj_arm[3]),
        .cfg_inj_rail      (inj_rail),
        .cfg_inj_presp     (inj_presp),
        .cfg_inj_bit_a     (inj_bit_a),
        .cfg_inj_en_a      (inj_en_a),
        .cfg_inj_bit_b     (inj_bit_b),
        .cfg_inj_en_b      (inj_en_b),
        .cfg_inj_ctl       (inj_ctl),
        .sts_idle          (stop_idle_raw[3]),
        .sts_ce            (stop_ce_raw[3*2 +: 2]),
        .sts_mce           (stop_mce_raw[3*2 +: 2]),
        .sts_timeout       (stop_timeout_raw[3*2 +: 2]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[3*4 +: 4]),
        .scan_out          (stop_scan_out[3*4 +: 4])
    );

    iso_clamp #(
        .WIDTH (292)
    ) u_port_clamp3 (
        .iso_enable (iso_enable[3]),
        .data_in    ({
            stop_req_credit[3*2 +: 2],
            stop_snoop_valid[3*2 +: 2],
            stop_snoop_data[3*208 +: 208],
            stop_snoop_handle[3*12 +: 12],
            stop_lresp_credit[3*2 +: 2],
            stop_lresp_claim[3*4 +: 4],
            stop_cresp_valid[3*2 +: 2],
            stop_cresp_data[3*32 +: 32],
            stop_ocm_valid[3*2 +: 2],
            stop_ocm_data[3*24 +: 24],
            stop_ocm_back[3*2 +: 2]
        }),
        .data_out   ({
            agt3_req_credit,
            agt3_snoop_valid,
            agt3_snoop_data,
            agt3_snoop_handle,
            agt3_lresp_credit,
            agt3_lresp_claim,
            agt3_cresp_valid,
            agt3_cresp_data,
            agt3_ocm_valid,
            agt3_ocm_data,
            agt3_ocm_back
        })
    );

    iso_clamp #(
        .WIDTH (10)
    ) u_status_clamp3 (
        .iso_enable (iso_enable[3]),
        .data_in    ({
            stop_ce_raw[3*2 +: 2],
            stop_mce_raw[3*2 +: 2],
            stop_timeout_raw[3*2 +: 2],
            stop_scan_out[3*4 +: 4]
        }),
        .data_out   ({
            stop_ce[3*2 +: 2],
            stop_mce[3*2 +: 2],
            stop_timeout[3*2 +: 2],
            scan_out[3*4 +: 4]
        })
    );

    iso_clamp_high u_idle_clamp3 (
        .iso_enable (iso_enable[3]),
        .data_in    (stop_idle_raw[3]),
        .data_out   (stop_idle[3])
    );

    // STOP 4
    iso_control u_iso_control4 (
        .clk                (clk),
        .rst                (rst),
        .test_mode          (test_mode),
        .isolate_next       (isolate_next),
        .stop_idle          (stop_idle[4]),
        .port_occupied      (port_occupied[4]),
        .iso_enable         (iso_enable[4]),
        .port_hold          (port_hold[4]),
        .stop_idle_seen     (stop_idle_seen[4]),
        .port_occupied_seen (port_occupied_seen[4])
    );

    agent_port u_agent_port4 (
        .clk              (clk),
        .rst              (rst),
        .hold             (port_hold[4]),
        .take_req         (take_req),
        .agt_req_valid    (agt4_req_valid),
        .agt_req_data     (agt4_req_data),
        .agt_snoop_credit (agt4_snoop_credit),
        .agt_lresp_valid  (agt4_lresp_valid),
        .agt_lresp_handle (agt4_lresp_handle),
        .agt_lresp_data   (agt4_lresp_data),
        .agt_cresp_credit (agt4_cresp_credit),
        .req_valid        (port_req_valid[4*2 +: 2]),
        .req_data         (port_req_data[4*202 +: 202]),
        .snoop_credit     (port_snoop_credit[4*2 +: 2]),
        .lresp_valid      (port_lresp_valid[4*2 +: 2]),
        .lresp_handle     (port_lresp_handle[4*12 +: 12]),
        .lresp_data       (port_lresp_data[4*24 +: 24]),
        .cresp_credit     (port_cresp_credit[4*2 +: 2]),
        .occupied         (port_occupied[4])
    );

    reset_pipe #(
        .DEPTH (STOP_RESET_DEPTH)
    ) u_stop_reset_pipe4 (
        .clk       (clk),
        .rst       (rst),
        .reset_in  (stop_reset),
        .reset_out (stop_rst[4])
    );

    clock_gate u_stop_clock_gate4 (
        .clk         (clk),
        .enable      (stop_clock_en),
        .test_enable (clock_test_enable),
        .gated_clk   (stop_clk[4])
    );

    ring_stop u_stop4 (
        .clk               (stop_clk[4]),
        .stop_rst          (stop_rst[4]),
        .stop_id           (3'd4),
        .req_in_valid      (req_hop_valid[3*2 +: 2]),
        .req_in_reserve    (req_hop_reserve[3*2 +: 2]),
        .req_in_parity     (req_hop_parity[3*2 +: 2]),
        .req_in_data       (req_hop_data[3*224 +: 224]),
        .req_in_outcome    (req_hop_outcome[3*28 +: 28]),
        .presp_out_valid   (presp_hop_valid[4*2 +: 2]),
        .presp_out_reserve (presp_hop_reserve[4*2 +: 2]),
        .presp_out_parity  (presp_hop_parity[4*2 +: 2]),
        .presp_out_data    (presp_hop_data[4*80 +: 80]),
        .req_out_valid     (req_hop_valid[4*2 +: 2]),
        .req_out_reserve   (req_hop_reserve[4*2 +: 2]),
        .req_out_parity    (req_hop_parity[4*2 +: 2]),
        .req_out_data      (req_hop_data[4*224 +: 224]),
        .req_out_outcome   (req_hop_outcome[4*28 +: 28]),
        .presp_in_valid    (presp_hop_valid[5*2 +: 2]),
        .presp_in_reserve  (presp_hop_reserve[5*2 +: 2]),
        .presp_in_parity   (presp_hop_parity[5*2 +: 2]),
        .presp_in_data     (presp_hop_data[5*80 +: 80]),
        .agt_req_valid     (port_req_valid[4*2 +: 2]),
        .agt_req_data      (port_req_data[4*202 +: 202]),
        .agt_req_credit    (stop_req_credit[4*2 +: 2]),
        .agt_snoop_valid   (stop_snoop_valid[4*2 +: 2]),
        .agt_snoop_data    (stop_snoop_data[4*208 +: 208]),
        .agt_snoop_handle  (stop_snoop_handle[4*12 +: 12]),
        .agt_snoop_credit  (port_snoop_credit[4*2 +: 2]),
        .agt_lresp_valid   (port_lresp_valid[4*2 +: 2]),
        .agt_lresp_handle  (port_lresp_handle[4*12 +: 12]),
        .agt_lresp_data    (port_lresp_data[4*24 +: 24]),
        .agt_lresp_credit  (stop_lresp_credit[4*2 +: 2]),
        .agt_lresp_claim   (stop_lresp_claim[4*4 +: 4]),
        .agt_cresp_valid   (stop_cresp_valid[4*2 +: 2]),
        .agt_cresp_data    (stop_cresp_data[4*32 +: 32]),
        .agt_cresp_credit  (port_cresp_credit[4*2 +: 2]),
        .agt_ocm_valid     (stop_ocm_valid[4*2 +: 2]),
        .agt_ocm_data      (stop_ocm_data[4*24 +: 24]),
        .agt_ocm_back      (stop_ocm_back[4*2 +: 2]),
        .cfg_snoop_en      (snoop_en[4]),
        .cfg_inj_arm       (inj_arm[4]),
        .cfg_inj_rail      (inj_rail),
        .cfg_inj_presp     (inj_presp),
        .cfg_inj_bit_a     (inj_bit_a),
        .cfg_inj_en_a      (inj_en_a),
        .cfg_inj_bit_b     (inj_bit_b),
        .cfg_inj_en_b      (inj_en_b),
        .cfg_inj_ctl       (inj_ctl),
        .sts_idle          (stop_idle_raw[4]),
        .sts_ce            (stop_ce_raw[4*2 +: 2]),
        .sts_mce           (stop_mce_raw[4*2 +: 2]),
        .sts_timeout       (stop_timeout_raw[4*2 +: 2]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[4*4 +: 4]),
        .scan_out          (stop_scan_out[4*4 +: 4])
    );

    iso_clamp #(
        .WIDTH (292)
    ) u_port_clamp4 (
        .iso_enable (iso_enable[4]),
        .data_in    ({
            stop_req_credit[4*2 +: 2],
            stop_snoop_valid[4*2 +: 2],
            stop_snoop_data[4*208 +: 208],
            stop_snoop_handle[4*12 +: 12],
            stop_lresp_credit[4*2 +: 2],
            stop_lresp_claim[4*4 +: 4],
            stop_cresp_valid[4*2 +: 2],
            stop_cresp_data[4*32 +: 32],
            stop_ocm_valid[4*2 +: 2],
            stop_ocm_data[4*24 +: 24],
            stop_ocm_back[4*2 +: 2]
        }),
        .data_out   ({
            agt4_req_credit,
            agt4_snoop_valid,
            agt4_snoop_data,
            agt4_snoop_handle,
            agt4_lresp_credit,
            agt4_lresp_claim,
            agt4_cresp_valid,
            agt4_cresp_data,
            agt4_ocm_valid,
            agt4_ocm_data,
            agt4_ocm_back
        })
    );

    iso_clamp #(
        .WIDTH (10)
    ) u_status_clamp4 (
        .iso_enable (iso_enable[4]),
        .data_in    ({
            stop_ce_raw[4*2 +: 2],
            stop_mce_raw[4*2 +: 2],
            stop_timeout_raw[4*2 +: 2],
            stop_scan_out[4*4 +: 4]
        }),
        .data_out   ({
            stop_ce[4*2 +: 2],
            stop_mce[4*2 +: 2],
            stop_timeout[4*2 +: 2],
            scan_out[4*4 +: 4]
        })
    );

    iso_clamp_high u_idle_clamp4 (
        .iso_enable (iso_enable[4]),
        .data_in    (stop_idle_raw[4]),
        .data_out   (stop_idle[4])
    );

    // STOP 5
    iso_control u_iso_control5 (
        .clk                (clk),
        .rst                (rst),
        .test_mode          (test_mode),
        .isolate_next       (isolate_next),
        .stop_idle          (stop_idle[5]),
        .port_occupied      (port_occupied[5]),
        .iso_enable         (iso_enable[5]),
        .port_hold          (port_hold[5]),
        .stop_idle_seen     (stop_idle_seen[5]),
        .port_occupied_seen (port_occupied_seen[5])
    );

    agent_port u_agent_port5 (
        .clk              (clk),
        .rst              (rst),
        .hold             (port_hold[5]),
        .take_req         (take_req),
        .agt_req_valid    (agt5_req_valid),
        .agt_req_data     (agt5_req_data),
        .agt_snoop_credit (agt5_snoop_credit),
        .agt_lresp_valid  (agt5_lresp_valid),
        .agt_lresp_handle (agt5_lresp_handle),
        .agt_lresp_data   (agt5_lresp_data),
        .agt_cresp_credit (agt5_cresp_credit),
        .req_valid        (port_req_valid[5*2 +: 2]),
        .req_data         (port_req_data[5*202 +: 202]),
        .snoop_credit     (port_snoop_credit[5*2 +: 2]),
        .lresp_valid      (port_lresp_valid[5*2 +: 2]),
        .lresp_handle     (port_lresp_handle[5*12 +: 12]),
        .lresp_data       (port_lresp_data[5*24 +: 24]),
        .cresp_credit     (port_cresp_credit[5*2 +: 2]),
        .occupied         (port_occupied[5])
    );

    reset_pipe #(
        .DEPTH (STOP_RESET_DEPTH)
    ) u_stop_reset_pipe5 (
        .clk       (clk),
        .rst       (rst),
        .reset_in  (stop_reset),
        .reset_out (stop_rst[5])
    );

    clock_gate u_stop_clock_gate5 (
        .clk         (clk),
        .enable      (stop_clock_en),
        .test_enable (clock_test_enable),
        .gated_clk   (stop_clk[5])
    );

    ring_stop u_stop5 (
        .clk               (stop_clk[5]),
        .stop_rst          (stop_rst[5]),
        .stop_id           (3'd5),
        .req_in_valid      (req_hop_valid[4*2 +: 2]),
        .req_in_reserve    (req_hop_reserve[4*2 +: 2]),
        .req_in_parity     (req_hop_parity[4*2 +: 2]),
        .req_in_data       (req_hop_data[4*224 +: 224]),
        .req_in_outcome    (req_hop_outcome[4*28 +: 28]),
        .presp_out_valid   (presp_hop_valid[5*2 +: 2]),
        .presp_out_reserve (presp_hop_reserve[5*2 +: 2]),
        .presp_out_parity  (presp_hop_parity[5*2 +: 2]),
        .presp_out_data    (presp_hop_data[5*80 +: 80]),
        .req_out_valid     (req_hop_valid[5*2 +: 2]),
        .req_out_reserve   (req_hop_reserve[5*2 +: 2]),
        .req_out_parity    (req_hop_parity[5*2 +: 2]),
        .req_out_data      (req_hop_data[5*224 +: 224]),
        .req_out_outcome   (req_hop_outcome[5*28 +: 28]),
        .presp_in_valid    (presp_hop_valid[6*2 +: 2]),
        .presp_in_reserve  (presp_hop_reserve[6*2 +: 2]),
        .presp_in_parity   (presp_hop_parity[6*2 +: 2]),
        .presp_in_data     (presp_hop_data[6*80 +: 80]),
        .agt_req_valid     (port_req_valid[5*2 +: 2]),
        .agt_req_data      (port_req_data[5*202 +: 202]),
        .agt_req_credit    (stop_req_credit[5*2 +: 2]),
        .agt_snoop_valid   (stop_snoop_valid[5*2 +: 2]),
        .agt_snoop_data    (stop_snoop_data[5*208 +: 208]),
        .agt_snoop_handle  (stop_snoop_handle[5*12 +: 12]),
        .agt_snoop_credit  (port_snoop_credit[5*2 +: 2]),
        .agt_lresp_valid   (port_lresp_valid[5*2 +: 2]),
        .agt_lresp_handle  (port_lresp_handle[5*12 +: 12]),
        .agt_lresp_data    (port_lresp_data[5*24 +: 24]),
        .agt_lresp_credit  (stop_lresp_credit[5*2 +: 2]),
        .agt_lresp_claim   (stop_lresp_claim[5*4 +: 4]),
        .agt_cresp_valid   (stop_cresp_valid[5*2 +: 2]),
        .agt_cresp_data    (stop_cresp_data[5*32 +: 32]),
        .agt_cresp_credit  (port_cresp_credit[5*2 +: 2]),
        .agt_ocm_valid     (stop_ocm_valid[5*2 +: 2]),
        .agt_ocm_data      (stop_ocm_data[5*24 +: 24]),
        .agt_ocm_back      (stop_ocm_back[5*2 +: 2]),
        .cfg_snoop_en      (snoop_en[5]),
        .cfg_inj_arm       (inj_arm[5]),
        .cfg_inj_rail      (inj_rail),
        .cfg_inj_presp     (inj_presp),
        .cfg_inj_bit_a     (inj_bit_a),
        .cfg_inj_en_a      (inj_en_a),
        .cfg_inj_bit_b     (inj_bit_b),
        .cfg_inj_en_b      (inj_en_b),
        .cfg_inj_ctl       (inj_ctl),
        .sts_idle          (stop_idle_raw[5]),
        .sts_ce            (stop_ce_raw[5*2 +: 2]),
        .sts_mce           (stop_mce_raw[5*2 +: 2]),
        .sts_timeout       (stop_timeout_raw[5*2 +: 2]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[5*4 +: 4]),
        .scan_out          (stop_scan_out[5*4 +: 4])
    );

    iso_clamp #(
        .WIDTH (292)
    ) u_port_clamp5 (
        .iso_enable (iso_enable[5]),
        .data_in    ({
            stop_req_credit[5*2 +: 2],
            stop_snoop_valid[5*2 +: 2],
            stop_snoop_data[5*208 +: 208],
            stop_snoop_handle[5*12 +: 12],
            stop_lresp_credit[5*2 +: 2],
            stop_lresp_claim[5*4 +: 4],
            stop_cresp_valid[5*2 +: 2],
            stop_cresp_data[5*32 +: 32],
            stop_ocm_valid[5*2 +: 2],
            stop_ocm_data[5*24 +: 24],
            stop_ocm_back[5*2 +: 2]
        }),
        .data_out   ({
            agt5_req_credit,
            agt5_snoop_valid,
            agt5_snoop_data,
            agt5_snoop_handle,
            agt5_lresp_credit,
            agt5_lresp_claim,
            agt5_cresp_valid,
            agt5_cresp_data,
            agt5_ocm_valid,
            agt5_ocm_data,
            agt5_ocm_back
        })
    );

    iso_clamp #(
        .WIDTH (10)
    ) u_status_clamp5 (
        .iso_enable (iso_enable[5]),
        .data_in    ({
            stop_ce_raw[5*2 +: 2],
            stop_mce_raw[5*2 +: 2],
            stop_timeout_raw[5*2 +: 2],
            stop_scan_out[5*4 +: 4]
        }),
        .data_out   ({
            stop_ce[5*2 +: 2],
            stop_mce[5*2 +: 2],
            stop_timeout[5*2 +: 2],
            scan_out[5*4 +: 4]
        })
    );

    iso_clamp_high u_idle_clamp5 (
        .iso_enable (iso_enable[5]),
        .data_in    (stop_idle_raw[5]),
        .data_out   (stop_idle[5])
    );

    // STOP 6
    iso_control u_iso_control6 (
        .clk                (clk),
        .rst                (rst),
        .test_mode          (test_mode),
        .isolate_next       (isolate_next),
        .stop_idle          (stop_idle[6]),
        .port_occupied      (port_occupied[6]),
        .iso_enable         (iso_enable[6]),
        .port_hold          (port_hold[6]),
        .stop_idle_seen     (stop_idle_seen[6]),
        .port_occupied_seen (port_occupied_seen[6])
    );

    agent_port u_agent_port6 (
        .clk              (clk),
        .rst              (rst),
        .hold             (port_hold[6]),
        .take_req         (take_req),
        .agt_req_valid    (agt6_req_valid),
        .agt_req_data     (agt6_req_data),
        .agt_snoop_credit (agt6_snoop_credit),
        .agt_lresp_valid  (agt6_lresp_valid),
        .agt_lresp_handle (agt6_lresp_handle),
        .agt_lresp_data   (agt6_lresp_data),
        .agt_cresp_credit (agt6_cresp_credit),
        .req_valid        (port_req_valid[6*2 +: 2]),
        .req_data         (port_req_data[6*202 +: 202]),
        .snoop_credit     (port_snoop_credit[6*2 +: 2]),
        .lresp_valid      (port_lresp_valid[6*2 +: 2]),
        .lresp_handle     (port_lresp_handle[6*12 +: 12]),
        .lresp_data       (port_lresp_data[6*24 +: 24]),
        .cresp_credit     (port_cresp_credit[6*2 +: 2]),
        .occupied         (port_occupied[6])
    );

    reset_pipe #(
        .DEPTH (STOP_RESET_DEPTH)
    ) u_stop_reset_pipe6 (
        .clk       (clk),
        .rst       (rst),
        .reset_in  (stop_reset),
        .reset_out (stop_rst[6])
    );

    clock_gate u_stop_clock_gate6 (
        .clk         (clk),
        .enable      (stop_clock_en),
        .test_enable (clock_test_enable),
        .gated_clk   (stop_clk[6])
    );

    ring_stop u_stop6 (
        .clk               (stop_clk[6]),
        .stop_rst          (stop_rst[6]),
        .stop_id           (3'd6),
        .req_in_valid      (req_hop_valid[5*2 +: 2]),
        .req_in_reserve    (req_hop_reserve[5*2 +: 2]),
        .req_in_parity     (req_hop_parity[5*2 +: 2]),
        .req_in_data       (req_hop_data[5*224 +: 224]),
        .req_in_outcome    (req_hop_outcome[5*28 +: 28]),
        .presp_out_valid   (presp_hop_valid[6*2 +: 2]),
        .presp_out_reserve (presp_hop_reserve[6*2 +: 2]),
        .presp_out_parity  (presp_hop_parity[6*2 +: 2]),
        .presp_out_data    (presp_hop_data[6*80 +: 80]),
        .req_out_valid     (req_hop_valid[6*2 +: 2]),
        .req_out_reserve   (req_hop_reserve[6*2 +: 2]),
        .req_out_parity    (req_hop_parity[6*2 +: 2]),
        .req_out_data      (req_hop_data[6*224 +: 224]),
        .req_out_outcome   (req_hop_outcome[6*28 +: 28]),
        .presp_in_valid    (presp_hop_valid[7*2 +: 2]),
        .presp_in_reserve  (presp_hop_reserve[7*2 +: 2]),
        .presp_in_parity   (presp_hop_parity[7*2 +: 2]),
        .presp_in_data     (presp_hop_data[7*80 +: 80]),
        .agt_req_valid     (port_req_valid[6*2 +: 2]),
        .agt_req_data      (port_req_data[6*202 +: 202]),
        .agt_req_credit    (stop_req_credit[6*2 +: 2]),
        .agt_snoop_valid   (stop_snoop_valid[6*2 +: 2]),
        .agt_snoop_data    (stop_snoop_data[6*208 +: 208]),
        .agt_snoop_handle  (stop_snoop_handle[6*12 +: 12]),
        .agt_snoop_credit  (port_snoop_credit[6*2 +: 2]),
        .agt_lresp_valid   (port_lresp_valid[6*2 +: 2]),
        .agt_lresp_handle  (port_lresp_handle[6*12 +: 12]),
        .agt_lresp_data    (port_lresp_data[6*24 +: 24]),
        .agt_lresp_credit  (stop_lresp_credit[6*2 +: 2]),
        .agt_lresp_claim   (stop_lresp_claim[6*4 +: 4]),
        .agt_cresp_valid   (stop_cresp_valid[6*2 +: 2]),
        .agt_cresp_data    (stop_cresp_data[6*32 +: 32]),
        .agt_cresp_credit  (port_cresp_credit[6*2 +: 2]),
        .agt_ocm_valid     (stop_ocm_valid[6*2 +: 2]),
        .agt_ocm_data      (stop_ocm_data[6*24 +: 24]),
        .agt_ocm_back      (stop_ocm_back[6*2 +: 2]),
        .cfg_snoop_en      (snoop_en[6]),
        .cfg_inj_arm       (inj_arm[6]),
        .cfg_inj_rail      (inj_rail),
        .cfg_inj_presp     (inj_presp),
        .cfg_inj_bit_a     (inj_bit_a),
        .cfg_inj_en_a      (inj_en_a),
        .cfg_inj_bit_b     (inj_bit_b),
        .cfg_inj_en_b      (inj_en_b),
        .cfg_inj_ctl       (inj_ctl),
        .sts_idle          (stop_idle_raw[6]),
        .sts_ce            (stop_ce_raw[6*2 +: 2]),
        .sts_mce           (stop_mce_raw[6*2 +: 2]),
        .sts_timeout       (stop_timeout_raw[6*2 +: 2]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[6*4 +: 4]),
        .scan_out          (stop_scan_out[6*4 +: 4])
    );

    iso_clamp #(
        .WIDTH (292)
    ) u_port_clamp6 (
        .iso_enable (iso_enable[6]),
        .data_in    ({
            stop_req_credit[6*2 +: 2],
            stop_snoop_valid[6*2 +: 2],
            stop_snoop_data[6*208 +: 208],
            stop_snoop_handle[6*12 +: 12],
            stop_lresp_credit[6*2 +: 2],
            stop_lresp_claim[6*4 +: 4],
            stop_cresp_valid[6*2 +: 2],
            stop_cresp_data[6*32 +: 32],
            stop_ocm_valid[6*2 +: 2],
            stop_ocm_data[6*24 +: 24],
            stop_ocm_back[6*2 +: 2]
        }),
        .data_out   ({
            agt6_req_credit,
            agt6_snoop_valid,
            agt6_snoop_data,
            agt6_snoop_handle,
            agt6_lresp_credit,
            agt6_lresp_claim,
            agt6_cresp_valid,
            agt6_cresp_data,
            agt6_ocm_valid,
            agt6_ocm_data,
            agt6_ocm_back
        })
    );

    iso_clamp #(
        .WIDTH (10)
    ) u_status_clamp6 (
        .iso_enable (iso_enable[6]),
        .data_in    ({
            stop_ce_raw[6*2 +: 2],
            stop_mce_raw[6*2 +: 2],
            stop_timeout_raw[6*2 +: 2],
            stop_scan_out[6*4 +: 4]
        }),
        .data_out   ({
            stop_ce[6*2 +: 2],
            stop_mce[6*2 +: 2],
            stop_timeout[6*2 +: 2],
            scan_out[6*4 +: 4]
        })
    );

    iso_clamp_high u_idle_clamp6 (
        .iso_enable (iso_enable[6]),
        .data_in    (stop_idle_raw[6]),
        .data_out   (stop_idle[6])
    );

    // STOP 7
    iso_control u_iso_control7 (
        .clk                (clk),
        .rst                (rst),
        .test_mode          (test_mode),
        .isolate_next       (isolate_next),
        .stop_idle          (stop_idle[7]),
        .port_occupied      (port_occupied[7]),
        .iso_enable         (iso_enable[7]),
        .port_hold          (port_hold[7]),
        .stop_idle_seen     (stop_idle_seen[7]),
        .port_occupied_seen (port_occupied_seen[7])
    );

    agent_port u_agent_port7 (
        .clk              (clk),
        .rst              (rst),
        .hold             (port_hold[7]),
        .take_req         (take_req),
        .agt_req_valid    (agt7_req_valid),
        .agt_req_data     (agt7_req_data),
        .agt_snoop_credit (agt7_snoop_credit),
        .agt_lresp_valid  (agt7_lresp_valid),
        .agt_lresp_handle (agt7_lresp_handle),
        .agt_lresp_data   (agt7_lresp_data),
        .agt_cresp_credit (agt7_cresp_credit),
        .req_valid        (port_req_valid[7*2 +: 2]),
        .req_data         (port_req_data[7*202 +: 202]),
        .snoop_credit     (port_snoop_credit[7*2 +: 2]),
        .lresp_valid      (port_lresp_valid[7*2 +: 2]),
        .lresp_handle     (port_lresp_handle[7*12 +: 12]),
        .lresp_data       (port_lresp_data[7*24 +: 24]),
        .cresp_credit     (port_cresp_credit[7*2 +: 2]),
        .occupied         (port_occupied[7])
    );

    reset_pipe #(
        .DEPTH (STOP_RESET_DEPTH)
    ) u_stop_reset_pipe7 (
        .clk       (clk),
        .rst       (rst),
        .reset_in  (stop_reset),
        .reset_out (stop_rst[7])
    );

    clock_gate u_stop_clock_gate7 (
        .clk         (clk),
        .enable      (stop_clock_en),
        .test_enable (clock_test_enable),
        .gated_clk   (stop_clk[7])
    );

    ring_stop u_stop7 (
        .clk               (stop_clk[7]),
        .stop_rst          (stop_rst[7]),
        .stop_id           (3'd7),
        .req_in_valid      (req_hop_valid[6*2 +: 2]),
        .req_in_reserve    (req_hop_reserve[6*2 +: 2]),
        .req_in_parity     (req_hop_parity[6*2 +: 2]),
        .req_in_data       (req_hop_data[6*224 +: 224]),
        .req_in_outcome    (req_hop_outcome[6*28 +: 28]),
        .presp_out_valid   (presp_hop_valid[7*2 +: 2]),
        .presp_out_reserve (presp_hop_reserve[7*2 +: 2]),
        .presp_out_parity  (presp_hop_parity[7*2 +: 2]),
        .presp_out_data    (presp_hop_data[7*80 +: 80]),
        .req_out_valid     (req_hop_valid[7*2 +: 2]),
        .req_out_reserve   (req_hop_reserve[7*2 +: 2]),
        .req_out_parity    (req_hop_parity[7*2 +: 2]),
        .req_out_data      (req_hop_data[7*224 +: 224]),
        .req_out_outcome   (req_hop_outcome[7*28 +: 28]),
        .presp_in_valid    (presp_hop_valid[0*2 +: 2]),
        .presp_in_reserve  (presp_hop_reserve[0*2 +: 2]),
        .presp_in_parity   (presp_hop_parity[0*2 +: 2]),
        .presp_in_data     (presp_hop_data[0*80 +: 80]),
        .agt_req_valid     (port_req_valid[7*2 +: 2]),
        .agt_req_data      (port_req_data[7*202 +: 202]),
        .agt_req_credit    (stop_req_credit[7*2 +: 2]),
        .agt_snoop_valid   (stop_snoop_valid[7*2 +: 2]),
        .agt_snoop_data    (stop_snoop_data[7*208 +: 208]),
        .agt_snoop_handle  (stop_snoop_handle[7*12 +: 12]),
        .agt_snoop_credit  (port_snoop_credit[7*2 +: 2]),
        .agt_lresp_valid   (port_lresp_valid[7*2 +: 2]),
        .agt_lresp_handle  (port_lresp_handle[7*12 +: 12]),
        .agt_lresp_data    (port_lresp_data[7*24 +: 24]),
        .agt_lresp_credit  (stop_lresp_credit[7*2 +: 2]),
        .agt_lresp_claim   (stop_lresp_claim[7*4 +: 4]),
        .agt_cresp_valid   (stop_cresp_valid[7*2 +: 2]),
        .agt_cresp_data    (stop_cresp_data[7*32 +: 32]),
        .agt_cresp_credit  (port_cresp_credit[7*2 +: 2]),
        .agt_ocm_valid     (stop_ocm_valid[7*2 +: 2]),
        .agt_ocm_data      (stop_ocm_data[7*24 +: 24]),
        .agt_ocm_back      (stop_ocm_back[7*2 +: 2]),
        .cfg_snoop_en      (snoop_en[7]),
        .cfg_inj_arm       (inj_arm[7]),
        .cfg_inj_rail      (inj_rail),
        .cfg_inj_presp     (inj_presp),
        .cfg_inj_bit_a     (inj_bit_a),
        .cfg_inj_en_a      (inj_en_a),
        .cfg_inj_bit_b     (inj_bit_b),
        .cfg_inj_en_b      (inj_en_b),
        .cfg_inj_ctl       (inj_ctl),
        .sts_idle          (stop_idle_raw[7]),
        .sts_ce            (stop_ce_raw[7*2 +: 2]),
        .sts_mce           (stop_mce_raw[7*2 +: 2]),
        .sts_timeout       (stop_timeout_raw[7*2 +: 2]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[7*4 +: 4]),
        .scan_out          (stop_scan_out[7*4 +: 4])
    );

    iso_clamp #(
        .WIDTH (292)
    ) u_port_clamp7 (
        .iso_enable (iso_enable[7]),
        .data_in    ({
            stop_req_credit[7*2 +: 2],
            stop_snoop_valid[7*2 +: 2],
            stop_snoop_data[7*208 +: 208],
            stop_snoop_handle[7*12 +: 12],
            stop_lresp_credit[7*2 +: 2],
            stop_lresp_claim[7*4 +: 4],
            stop_cresp_valid[7*2 +: 2],
            stop_cresp_data[7*32 +: 32],
            stop_ocm_valid[7*2 +: 2],
            stop_ocm_data[7*24 +: 24],
            stop_ocm_back[7*2 +: 2]
        }),
        .data_out   ({
            agt7_req_credit,
            agt7_snoop_valid,
            agt7_snoop_data,
            agt7_snoop_handle,
            agt7_lresp_credit,
            agt7_lresp_claim,
            agt7_cresp_valid,
            agt7_cresp_data,
            agt7_ocm_valid,
            agt7_ocm_data,
            agt7_ocm_back
        })
    );

    iso_clamp #(
        .WIDTH (10)
    ) u_status_clamp7 (
        .iso_enable (iso_enable[7]),
        .data_in    ({
            stop_ce_raw[7*2 +: 2],
            stop_mce_raw[7*2 +: 2],
            stop_timeout_raw[7*2 +: 2],
            stop_scan_out[7*4 +: 4]
        }),
        .data_out   ({
            stop_ce[7*2 +: 2],
            stop_mce[7*2 +: 2],
            stop_timeout[7*2 +: 2],
            scan_out[7*4 +: 4]
        })
    );

    iso_clamp_high u_idle_clamp7 (
        .iso_enable (iso_enable[7]),
        .data_in    (stop_idle_raw[7]),
        .data_out   (stop_idle[7])
    );

    // TOP SCAN CHAINS
    assign scan_out[33:32] = 2'b00;

endmodule
