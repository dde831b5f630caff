// Partial response stages of one rail: check and lookup, then fold or launch and forward.
module stop_merge #(
    parameter IFT_DEPTH = 48
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire [2:0]           stop_id,
    input  wire                 launch_home,        // the slot entering the output register is a home slot

    // RING
    input  wire                 presp_in_valid,
    input  wire                 presp_in_reserve,
    input  wire                 presp_in_parity,
    input  wire [39:0]          presp_in_data,
    output reg                  presp_out_valid,
    output reg                  presp_out_reserve,
    output reg                  presp_out_parity,
    output reg  [39:0]          presp_out_data,

    // TABLE
    output wire [2:0]           lookup_orig,
    output wire [7:0]           lookup_tag,
    input  wire [IFT_DEPTH-1:0] lookup_hit,
    output wire [IFT_DEPTH-1:0] fold_select,
    output wire                 fold_free,
    input  wire [1:0]           fold_code,
    input  wire [1:0]           fold_claim,
    input  wire                 fold_error,
    input  wire                 fold_timeout,

    // LAUNCH
    input  wire                 launch_ready,
    input  wire [32:0]          launch_payload,
    output wire                 launch_taken,

    // COMBINED RESPONSE
    output wire                 take,
    output wire [27:11]         take_summary,
    output wire [7:0]           take_tag,
    output wire                 take_double,

    // ERROR INJECTION
    input  wire                 inject_armed,
    input  wire [39:0]          inject_mask,
    input  wire                 inject_control,
    output wire                 inject_fired,

    // CHECKS
    output wire                 corrected,
    output wire                 machine_check,
    output wire                 idle
);

    localparam [1:0] CODE_SHARED = 2'd1;
    localparam [1:0] CODE_OWNER  = 2'd2;
    localparam [1:0] CODE_RETRY  = 2'd3;
    localparam [1:0] CLAIM_CROSSING = 2'd1;
    localparam [1:0] CLAIM_WIN      = 2'd2;

    // STAGE 1: CHECK, CORRECT AND LOOK UP
    // verilator lint_off UNUSEDSIGNAL
    wire [32:0] fixed;                      // reserved bits 32:28 are dropped and sent as zero
    // verilator lint_on UNUSEDSIGNAL
    wire        single;
    wire        field;
    wire        double;

    secded_dec #(
        .DATA_WIDTH  (33),
        .CHECK_WIDTH (7),
        .FIELD_LSB   (0),
        .FIELD_MSB   (10)
    ) u_dec (
        .data   (presp_in_data[32:0]),
        .check  (presp_in_data[39:33]),
        .fixed  (fixed),
        .single (single),
        .field  (field),
        .double (double)
    );

    assign take         = presp_in_valid && (fixed[10:8] == stop_id);
    assign take_summary = fixed[27:11];
    assign take_tag     = fixed[7:0];
    assign take_double  = double;
    assign lookup_orig  = fixed[10:8];
    assign lookup_tag   = fixed[7:0];

    wire control_error = !(presp_in_valid ^ presp_in_reserve ^ presp_in_parity);

    assign corrected     = presp_in_valid && single;
    assign machine_check = (presp_in_valid && (double || (single && field))) || control_error;

    reg                 stage_valid;
    reg                 stage_reserve;
    reg [27:0]          stage_payload;
    reg                 stage_double;
    reg [IFT_DEPTH-1:0] stage_hit;

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
            stage_reserve <= 1'b0;
            stage_payload <= 28'd0;
            stage_double <= 1'b0;
            stage_hit <= {IFT_DEPTH{1'b0}};
        end else begin
            stage_valid <= presp_in_valid && !take;
            stage_reserve <= presp_in_reserve;
            stage_payload <= fixed[27:0];
            stage_double <= double;
            stage_hit <= lookup_hit;
        end
    end

    // STAGE 2: FOLD
    // A response that found no entry here is made retry, since this agent never answered it.
    // An answer with a win claim retries the request through the win bit and loses its owner
    // and shared bits: the agent may be a new owner whose outcome has not yet reached the old
    // owner, which answers owner as well. Two owner answers are an error only without it.
    wire       miss        = stage_hit == {IFT_DEPTH{1'b0}};
    wire       win_now     = fold_claim == CLAIM_WIN;
    wire       owner_now   = (fold_code == CODE_OWNER) && !win_now;
    wire       shared_now  = (fold_code == CODE_SHARED) && !win_now;
    wire       owner_twice = owner_now && stage_payload[12];
    wire [7:0] crossing    = (fold_claim == CLAIM_CROSSING) ? (8'd1 << stop_id) : 8'd0;

    wire [32:0] folded = {
        5'd0,
        stage_payload[27] || fold_timeout,
        stage_payload[26] || fold_error || stage_double || owner_twice,
        stage_payload[25:18] | crossing,
        stage_payload[17] || win_now,
        stage_payload[16] || (fold_code == CODE_RETRY) || miss,
        stage_payload[12] ? stage_payload[15:13] : (owner_now ? stop_id : 3'd0),
        stage_payload[12] || owner_now,
        stage_payload[11] || shared_now,
        stage_payload[10:0]
    };

    assign fold_select = stage_hit;
    assign fold_free   = stage_valid && !miss;

    // LAUNCH
    reg  [4:0] wait_count;
    wire       starving = wait_count[4];

    assign launch_taken = launch_ready && !stage_valid && (!stage_reserve || launch_home);

    always @(posedge clk) begin
        if (rst)
            wait_count <= 5'd0;
        else if (launch_ready && !launch_taken)
            wait_count <= starving ? wait_count : wait_count + 5'd1;
        else
            wait_count <= 5'd0;
    end

    // STAGE 2: CHECK BITS AND OUTPUT REGISTER
    wire        out_valid   = stage_valid || launch_taken;
    wire        out_reserve = launch_home ? (starving && !launch_taken) : stage_reserve;
    wire [32:0] out_payload = launch_taken ? launch_payload : folded;
    wire [6:0]  out_check;

    secded_enc #(
        .DATA_WIDTH  (33),
        .CHECK_WIDTH (7)
    ) u_enc (
        .data  (out_payload),
        .check (out_check)
    );

    assign inject_fired = inject_armed && out_valid;

    always @(posedge clk) begin
        if (rst) begin
            presp_out_valid <= 1'b0;
            presp_out_reserve <= 1'b0;
            presp_out_parity <= 1'b1;
            presp_out_data <= 40'd0;
        end else begin
            presp_out_valid <= out_valid;
            presp_out_reserve <= out_reserve;
            presp_out_parity <= !(out_valid ^ out_reserve) ^ (inject_fired && inject_control);
            presp_out_data <= {out_check, out_payload} ^ (inject_mask & {40{inject_fired}});
        end
    end

    assign idle = !stage_valid && !presp_out_valid;

endmodule
