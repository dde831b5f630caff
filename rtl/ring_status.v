// Error counters and machine-check status on clk, offered to the APB block as a snapshot.
module ring_status (
    input  wire         clk,
    input  wire         rst,

    // STOP EVENTS, TWO RAILS PER STOP
    input  wire [15:0]  stop_ce,
    input  wire [15:0]  stop_mce,
    input  wire [15:0]  stop_timeout,
    input  wire         drain_timeout,
    input  wire [8:0]   mchk_clear,
    input  wire         ring_up,
    input  wire         seq_busy,

    // SNAPSHOT
    output reg          snap_req,             // to pclk
    input  wire         snap_ack,             // from pclk
    output reg  [8:0]   snap_mchk,
    output reg  [1:0]   snap_pwr_status,
    output reg  [127:0] snap_ce_count,
    output reg  [127:0] snap_timeout_count
);

    reg  [8:0]   mchk;
    wire [127:0] ce_count;
    wire [127:0] timeout_count;
    wire [7:0]   mchk_stop;

    // COUNTERS PER STOP
    genvar stop;
    generate
        for (stop = 0; stop < 8; stop = stop + 1) begin : gen_stop
            reg  [15:0] ce_total;
            reg  [15:0] timeout_total;
            wire [1:0]  ce_step = {1'b0, stop_ce[2*stop+1]} + {1'b0, stop_ce[2*stop]};
            wire [1:0]  timeout_step = {1'b0, stop_timeout[2*stop+1]} + {1'b0, stop_timeout[2*stop]};
            wire [16:0] ce_sum = {1'b0, ce_total} + {15'd0, ce_step};
            wire [16:0] timeout_sum = {1'b0, timeout_total} + {15'd0, timeout_step};

            always @(posedge clk) begin
                if (rst) begin
                    ce_total <= 16'd0;
                    timeout_total <= 16'd0;
                end else begin
                    ce_total <= ce_sum[16] ? 16'hffff : ce_sum[15:0];
                    timeout_total <= timeout_sum[16] ? 16'hffff : timeout_sum[15:0];
                end
            end

            assign ce_count[16*stop +: 16] = ce_total;
            assign timeout_count[16*stop +: 16] = timeout_total;
            assign mchk_stop[stop] = |stop_mce[2*stop +: 2];
        end
    endgenerate

    // MACHINE CHECK
    always @(posedge clk) begin
        if (rst)
            mchk <= 9'd0;
        else
            mchk <= (mchk & ~mchk_clear) | {drain_timeout, mchk_stop};
    end

    // SNAPSHOT HANDSHAKE
    wire ack_seen;

    sync_cell #(
        .RESET_VALUE (1'b0)
    ) u_snap_ack_sync (
        .clk      (clk),
        .rst      (rst),
        .data_in  (snap_ack),
        .data_out (ack_seen)
    );

    wire snap_start = ~snap_req & ~ack_seen;

    always @(posedge clk) begin
        if (rst)
            snap_req <= 1'b0;
        else if (snap_start)
            snap_req <= 1'b1;
        else if (ack_seen)
            snap_req <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst) begin
            snap_mchk <= 9'd0;
            snap_pwr_status <= 2'd0;
            snap_ce_count <= 128'd0;
            snap_timeout_count <= 128'd0;
        end else if (snap_start) begin
            snap_mchk <= mchk;
            snap_pwr_status <= {seq_busy, ring_up};
            snap_ce_count <= ce_count;
            snap_timeout_count <= timeout_count;
        end
    end

endmodule
