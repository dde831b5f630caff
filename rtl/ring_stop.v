// Ring stop tile with both rails of the snoop ring.
module ring_stop #(
    parameter IFT_DEPTH = 48
) (
    input  wire         clk,
    input  wire         stop_rst,
    input  wire [2:0]   stop_id,

    // REQUEST RAIL
    input  wire [1:0]   req_in_valid,
    input  wire [1:0]   req_in_reserve,
    input  wire [1:0]   req_in_parity,
    input  wire [223:0] req_in_data,
    input  wire [27:0]  req_in_outcome,
    output wire [1:0]   req_out_valid,
    output wire [1:0]   req_out_reserve,
    output wire [1:0]   req_out_parity,
    output wire [223:0] req_out_data,
    output wire [27:0]  req_out_outcome,

    // PARTIAL RESPONSE RAIL
    input  wire [1:0]   presp_in_valid,
    input  wire [1:0]   presp_in_reserve,
    input  wire [1:0]   presp_in_parity,
    input  wire [79:0]  presp_in_data,
    output wire [1:0]   presp_out_valid,
    output wire [1:0]   presp_out_reserve,
    output wire [1:0]   presp_out_parity,
    output wire [79:0]  presp_out_data,

    // AGENT
    input  wire [1:0]   agt_req_valid,
    input  wire [201:0] agt_req_data,
    output wire [1:0]   agt_req_credit,
    output wire [1:0]   agt_snoop_valid,
    output wire [207:0] agt_snoop_data,
    output wire [11:0]  agt_snoop_handle,
    input  wire [1:0]   agt_snoop_credit,
    input  wire [1:0]   agt_lresp_valid,
    input  wire [11:0]  agt_lresp_handle,
    input  wire [23:0]  agt_lresp_data,
    output wire [1:0]   agt_lresp_credit,
    output wire [3:0]   agt_lresp_claim,
    output wire [1:0]   agt_cresp_valid,
    output wire [31:0]  agt_cresp_data,
    input  wire [1:0]   agt_cresp_credit,
    output wire [1:0]   agt_ocm_valid,
    output wire [23:0]  agt_ocm_data,
    output wire [1:0]   agt_ocm_back,

    // CONFIGURATION
    input  wire         cfg_snoop_en,
    input  wire         cfg_inj_arm,
    input  wire         cfg_inj_rail,
    input  wire         cfg_inj_presp,
    input  wire [6:0]   cfg_inj_bit_a,
    input  wire         cfg_inj_en_a,
    input  wire [6:0]   cfg_inj_bit_b,
    input  wire         cfg_inj_en_b,
    input  wire         cfg_inj_ctl,

    // STATUS
    output reg          sts_idle,
    output wire [1:0]   sts_ce,
    output wire [1:0]   sts_mce,
    output wire [1:0]   sts_timeout,

    // TEST
    input  wire         scan_en,
    input  wire         test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [3:0]   scan_in,            // chains are stitched in layout
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]   scan_out
);

    wire       test_enable = scan_en || test_mode;
    wire [1:0] rail_idle;

    genvar r;
    generate
        for (r = 0; r < 2; r = r + 1) begin : g_rail
            stop_rail #(
                .IFT_DEPTH (IFT_DEPTH)
            ) u_rail (
                .clk               (clk),
                .rst               (stop_rst),
                .test_enable       (test_enable),
                .stop_id           (stop_id),
                .req_in_valid      (req_in_valid[r]),
                .req_in_reserve    (req_in_reserve[r]),
                .req_in_parity     (req_in_parity[r]),
                .req_in_data       (req_in_data[r*112 +: 112]),
                .req_in_outcome    (req_in_outcome[r*14 +: 14]),
                .req_out_valid     (req_out_valid[r]),
                .req_out_reserve   (req_out_reserve[r]),
                .req_out_parity    (req_out_parity[r]),
                .req_out_data      (req_out_data[r*112 +: 112]),
                .req_out_outcome   (req_out_outcome[r*14 +: 14]),
                .presp_in_valid    (presp_in_valid[r]),
                .presp_in_reserve  (presp_in_reserve[r]),
                .presp_in_parity   (presp_in_parity[r]),
                .presp_in_data     (presp_in_data[r*40 +: 40]),
                .presp_out_valid   (presp_out_valid[r]),
                .presp_out_reserve (presp_out_reserve[r]),
                .presp_out_parity  (presp_out_parity[r]),
                .presp_out_data    (presp_out_data[r*40 +: 40]),
                .agt_req_valid     (agt_req_valid[r]),
                .agt_req_data      (agt_req_data[r*101 +: 101]),
                .agt_req_credit    (agt_req_credit[r]),
                .agt_snoop_valid   (agt_snoop_valid[r]),
                .agt_snoop_data    (agt_snoop_data[r*104 +: 104]),
                .agt_snoop_handle  (agt_snoop_handle[r*6 +: 6]),
                .agt_snoop_credit  (agt_snoop_credit[r]),
                .agt_lresp_valid   (agt_lresp_valid[r]),
                .agt_lresp_handle  (agt_lresp_handle[r*6 +: 6]),
                .agt_lresp_data    (agt_lresp_data[r*12 +: 12]),
                .agt_lresp_credit  (agt_lresp_credit[r]),
                .agt_lresp_claim   (agt_lresp_claim[r*2 +: 2]),
                .agt_cresp_valid   (agt_cresp_valid[r]),
                .agt_cresp_data    (agt_cresp_data[r*16 +: 16]),
                .agt_cresp_credit  (agt_cresp_credit[r]),
                .agt_ocm_valid     (agt_ocm_valid[r]),
                .agt_ocm_data      (agt_ocm_data[r*12 +: 12]),
                .agt_ocm_back      (agt_ocm_back[r]),
                .cfg_snoop_en      (cfg_snoop_en),
                .inject_arm        (cfg_inj_arm && (cfg_inj_rail == r)),
                .cfg_inj_presp     (cfg_inj_presp),
                .cfg_inj_bit_a     (cfg_inj_bit_a),
                .cfg_inj_en_a      (cfg_inj_en_a),
                .cfg_inj_bit_b     (cfg_inj_bit_b),
                .cfg_inj_en_b      (cfg_inj_en_b),
                .cfg_inj_ctl       (cfg_inj_ctl),
                .sts_ce            (sts_ce[r]),
                .sts_mce           (sts_mce[r]),
                .sts_timeout       (sts_timeout[r]),
                .idle              (rail_idle[r])
            );
        end
    endgenerate

    // IDLE
    always @(posedge clk) begin
        if (stop_rst)
            sts_idle <= 1'b0;
        else
            sts_idle <= &rail_idle;
    end

    assign scan_out = 4'd0;

endmodule
