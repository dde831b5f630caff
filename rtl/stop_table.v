// In-flight table of one rail, one entry for each snoop that passed this stop and is not yet merged.
module stop_table #(
    parameter IFT_DEPTH = 48
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 test_enable,
    input  wire [3:0]           now,

    // ALLOCATION
    input  wire                 alloc,
    input  wire [7:0]           alloc_tag,
    input  wire [2:0]           alloc_orig,
    input  wire                 alloc_answered,
    input  wire [1:0]           alloc_code,
    input  wire                 alloc_error,
    output wire                 alloc_ok,
    output wire [5:0]           alloc_index,

    // ANSWERS
    input  wire [5:0]           read_index,
    output wire                 read_waiting,
    output wire [3:0]           read_stamp,
    input  wire                 answer_write,
    input  wire [5:0]           answer_index,
    input  wire [1:0]           answer_code,
    input  wire [1:0]           answer_claim,
    input  wire                 answer_error,
    output wire                 timeout,

    // MERGE
    input  wire [2:0]           lookup_orig,
    input  wire [7:0]           lookup_tag,
    output wire [IFT_DEPTH-1:0] lookup_hit,
    input  wire [IFT_DEPTH-1:0] fold_select,        // one-hot, registered at merge stage 1
    input  wire                 fold_free,
    output wire [1:0]           fold_code,
    output wire [1:0]           fold_claim,
    output wire                 fold_error,
    output wire                 fold_timeout,

    // LAUNCH
    input  wire                 launch_free,
    input  wire [5:0]           launch_index,

    output wire                 idle
);

    localparam [1:0] CODE_RETRY = 2'd3;

    wire [IFT_DEPTH-1:0]   entry_valid;
    wire [IFT_DEPTH-1:0]   entry_answered;
    wire [IFT_DEPTH*2-1:0] entry_code;
    wire [IFT_DEPTH*2-1:0] entry_claim;
    wire [IFT_DEPTH-1:0]   entry_error;
    wire [IFT_DEPTH-1:0]   entry_timeout;
    wire [IFT_DEPTH*4-1:0] entry_stamp;

    wire [3:0] timeout_stamp = now - 4'd6;

    // ALLOCATION
    // Entries are taken next-fit from above the last one used, so that a handle is reused as
    // late as possible and a late answer rarely meets a new snoop under the same handle.
    reg  [IFT_DEPTH-1:1] search_above;      // entry 0 is never above the last one used
    reg  [IFT_DEPTH-1:0] pick;
    reg  [IFT_DEPTH-1:0] pick_above;
    reg  [IFT_DEPTH-1:0] pick_any;
    reg  [IFT_DEPTH-1:0] pick_prefix;
    reg  [5:0]           pick_index;
    reg                  seen_above;
    reg                  seen_any;
    integer e;
    integer f;

    wire [IFT_DEPTH-1:0] entry_free = ~entry_valid;
    wire [IFT_DEPTH-1:0] above      = {search_above, 1'b0};

    always @(*) begin
        seen_above = 1'b0;
        seen_any = 1'b0;
        pick_above = {IFT_DEPTH{1'b0}};
        pick_any = {IFT_DEPTH{1'b0}};
        for (e = 0; e < IFT_DEPTH; e = e + 1) begin
            pick_above[e] = entry_free[e] && above[e] && !seen_above;
            pick_any[e] = entry_free[e] && !seen_any;
            seen_above = seen_above || (entry_free[e] && above[e]);
            seen_any = seen_any || entry_free[e];
        end
        pick = seen_above ? pick_above : pick_any;
        pick_index = 6'd0;
        pick_prefix = {IFT_DEPTH{1'b0}};
        for (e = 0; e < IFT_DEPTH; e = e + 1) begin
            if (pick[e])
                pick_index = pick_index | e[5:0];
            if (e > 0)
                pick_prefix[e] = pick_prefix[e-1] || pick[e-1];
        end
    end

    assign alloc_ok    = seen_any;
    assign alloc_index = pick_index;

    always @(posedge clk) begin
        if (rst)
            search_above <= {(IFT_DEPTH-1){1'b0}};
        else if (alloc && seen_any)
            search_above <= pick_prefix[IFT_DEPTH-1:1] & ~pick[IFT_DEPTH-1:1];
    end

    // ENTRIES
    wire [IFT_DEPTH-1:0] timeout_hit;

    genvar i;
    generate
        for (i = 0; i < IFT_DEPTH; i = i + 1) begin : g_entry
            localparam [5:0] INDEX = i;

            reg       valid;
            reg       answered;
            reg [1:0] code;
            reg [1:0] claim;
            reg       error;
            reg       timed_out;
            reg [7:0] tag;
            reg [2:0] orig;
            reg [3:0] stamp;
            wire      gated_clk;

            wire alloc_hit  = alloc && pick[i];
            wire answer_hit = answer_write && (answer_index == INDEX);
            wire free_hit   = (fold_free && fold_select[i]) || (launch_free && (launch_index == INDEX));

            assign timeout_hit[i] = valid && !answered && (stamp == timeout_stamp) && !answer_hit;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (rst || alloc_hit || answer_hit || timeout_hit[i] || free_hit),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (rst) begin
                    valid <= 1'b0;
                    answered <= 1'b0;
                    code <= 2'd0;
                    claim <= 2'd0;
                    error <= 1'b0;
                    timed_out <= 1'b0;
                    tag <= 8'd0;
                    orig <= 3'd0;
                    stamp <= 4'd0;
                end else if (alloc_hit) begin
                    valid <= 1'b1;
                    answered <= alloc_answered;
                    code <= alloc_code;
                    claim <= 2'd0;
                    error <= alloc_error;
                    timed_out <= 1'b0;
                    tag <= alloc_tag;
                    orig <= alloc_orig;
                    stamp <= now;
                end else begin
                    if (free_hit)
                        valid <= 1'b0;
                    if (answer_hit) begin
                        answered <= 1'b1;
                        code <= answer_code;
                        claim <= answer_claim;
                        error <= error || answer_error;
                    end else if (timeout_hit[i]) begin
                        answered <= 1'b1;
                        code <= CODE_RETRY;
                        timed_out <= 1'b1;
                    end
                end
            end

            assign entry_valid[i]          = valid;
            assign entry_answered[i]       = answered;
            assign entry_code[i*2 +: 2]    = code;
            assign entry_claim[i*2 +: 2]   = claim;
            assign entry_error[i]          = error;
            assign entry_timeout[i]        = timed_out;
            assign entry_stamp[i*4 +: 4]   = stamp;

            assign lookup_hit[i] = valid && (orig == lookup_orig) && (tag == lookup_tag);
        end
    endgenerate

    assign timeout = |timeout_hit;

    // HANDLE READ
    // Handles above the table size read as free entries.
    wire [63:0]  waiting_padded = {{(64-IFT_DEPTH){1'b0}}, entry_valid & ~entry_answered};
    wire [255:0] stamp_padded   = {{(256-IFT_DEPTH*4){1'b0}}, entry_stamp};

    assign read_waiting = waiting_padded[read_index];
    assign read_stamp   = stamp_padded[read_index*4 +: 4];

    // FOLD READ
    reg [1:0] select_code;
    reg [1:0] select_claim;
    reg       select_error;
    reg       select_timeout;

    always @(*) begin
        select_code = 2'd0;
        select_claim = 2'd0;
        select_error = 1'b0;
        select_timeout = 1'b0;
        for (f = 0; f < IFT_DEPTH; f = f + 1) begin
            select_code = select_code | (entry_code[f*2 +: 2] & {2{fold_select[f]}});
            select_claim = select_claim | (entry_claim[f*2 +: 2] & {2{fold_select[f]}});
            select_error = select_error | (entry_error[f] & fold_select[f]);
            select_timeout = select_timeout | (entry_timeout[f] & fold_select[f]);
        end
    end

    assign fold_code    = select_code;
    assign fold_claim   = select_claim;
    assign fold_error   = select_error;
    assign fold_timeout = select_timeout;

    assign idle = entry_valid == {IFT_DEPTH{1'b0}};

endmodule
