// Configuration shadows on clk, loaded from the APB block by a four-phase handshake.
module cfg_shadow (
    input  wire        clk,
    input  wire        rst,

    // HANDSHAKE
    input  wire        cfg_req,               // from pclk
    output reg         cfg_ack,
    output reg         need_load,             // to pclk, set by reset until every shadow is loaded

    // LAUNCH REGISTERS ON PCLK
    input  wire        launch_pwr_off,
    input  wire [7:0]  launch_snoop_en,
    input  wire [15:0] launch_drain_limit,
    input  wire [15:0] launch_settle_count,
    input  wire [21:0] launch_err_inj,
    input  wire        launch_inj_go,
    input  wire [8:0]  launch_mchk_clear,

    // SHADOWS
    output reg         pwr_off,
    output reg  [7:0]  snoop_en,
    output reg  [15:0] drain_limit,
    output reg  [15:0] settle_count,
    output reg         inj_rail,
    output reg         inj_presp,
    output reg  [6:0]  inj_bit_a,
    output reg         inj_en_a,
    output reg  [6:0]  inj_bit_b,
    output reg         inj_en_b,
    output reg         inj_ctl,
    output reg  [7:0]  inj_arm,               // one cycle, to the chosen stop
    output reg  [8:0]  mchk_clear             // one cycle
);

    wire req_seen;

    sync_cell #(
        .RESET_VALUE (1'b0)
    ) u_req_sync (
        .clk      (clk),
        .rst      (rst),
        .data_in  (cfg_req),
        .data_out (req_seen)
    );

    wire capture = req_seen & ~cfg_ack;

    // INJECTION TARGET
    wire [7:0] inj_target = 8'd1 << launch_err_inj[2:0];

    // HANDSHAKE AND EVENTS
    always @(posedge clk) begin
        if (rst) begin
            cfg_ack <= 1'b0;
            need_load <= 1'b1;
            inj_arm <= 8'd0;
            mchk_clear <= 9'd0;
        end else begin
            cfg_ack <= req_seen;
            need_load <= need_load & ~capture;
            inj_arm <= {8{capture & launch_inj_go}} & inj_target;
            mchk_clear <= {9{capture}} & launch_mchk_clear;
        end
    end

    // SHADOW REGISTERS
    always @(posedge clk) begin
        if (rst) begin
            pwr_off <= 1'b0;
            snoop_en <= 8'hff;
            drain_limit <= 16'h0400;
            settle_count <= 16'h0040;
            inj_rail <= 1'b0;
            inj_presp <= 1'b0;
            inj_bit_a <= 7'd0;
            inj_en_a <= 1'b0;
            inj_bit_b <= 7'd0;
            inj_en_b <= 1'b0;
            inj_ctl <= 1'b0;
        end else if (capture) begin
            pwr_off <= launch_pwr_off;
            snoop_en <= launch_snoop_en;
            drain_limit <= launch_drain_limit;
            settle_count <= launch_settle_count;
            inj_rail <= launch_err_inj[3];
            inj_presp <= launch_err_inj[4];
            inj_bit_a <= launch_err_inj[11:5];
            inj_en_a <= launch_err_inj[12];
            inj_bit_b <= launch_err_inj[19:13];
            inj_en_b <= launch_err_inj[20];
            inj_ctl <= launch_err_inj[21];
        end
    end

endmodule
