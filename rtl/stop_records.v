// Records of the stop's own requests on one rail, for the outstanding limit and claim qualification.
module stop_records #(
    parameter N_OUT = 5
) (
    input  wire       clk,
    input  wire       rst,

    // INSERTION
    input  wire       insert,
    input  wire [7:0] insert_tag,
    output wire       insert_allowed,
    output wire       none_outstanding,

    // COMBINED RESPONSE AND OUTCOME
    input  wire       retire,                   // the combined response is at the agent port
    input  wire [7:0] retire_tag,
    input  wire       retire_granted,
    input  wire       outcome_sent,
    input  wire [7:0] outcome_tag,

    // CLAIM QUALIFICATION
    input  wire [7:0] answer_tag,
    input  wire [3:0] answer_delay,             // cycles since the snoop passed
    output wire [1:0] answer_kind,
    input  wire [7:0] launch_tag,
    output wire [1:0] launch_kind,

    // AGENT
    output reg        agt_ocm_back,             // an own outcome has gone once round the rail

    output wire       idle
);

    localparam RECORDS = 2 * N_OUT;
    localparam [3:0] OUT_LIMIT = N_OUT[3:0];

    localparam [1:0] CLAIM_NONE     = 2'd0;
    localparam [1:0] CLAIM_CROSSING = 2'd1;
    localparam [1:0] CLAIM_WIN      = 2'd2;

    // An outcome sent into the side band reaches the stop before this one seven cycles later,
    // since the side band moves one stop every cycle and never waits. One lap after it was sent
    // every other stop has shown it to its agent, and the outcome counts as back here, although
    // the stop before this one has already freed the side band.
    localparam [3:0] LAP = 4'd8;

    // A record stays this many cycles after its claim interval closed, so that a claim on a
    // snoop that passed before the close is judged against it within the answer window.
    localparam [3:0] AGE_LIMIT = 4'd15;

    // The claim interval of a request runs from its insertion until its combined response has
    // left the block and, when it was granted, its outcome is back, whichever is later.
    reg [RECORDS-1:0] record_valid;
    reg [RECORDS-1:0] record_retired;
    reg [RECORDS-1:0] record_granted;
    reg [RECORDS-1:0] record_outcome_sent;
    reg [RECORDS-1:0] record_back;
    reg [RECORDS-1:0] record_closed;
    reg [7:0]         record_tag       [0:RECORDS-1];
    reg [3:0]         record_ins_age   [0:RECORDS-1];
    reg [3:0]         record_sent_age  [0:RECORDS-1];
    reg [3:0]         record_close_age [0:RECORDS-1];

    integer f;
    integer r;
    integer l;
    integer c;

    // Claim kind of one record, judged at the cycle the snoop passed
    function [1:0] qualify;
        input [3:0] ins_age;
        input       closed;
        input [3:0] close_age;
        input [3:0] delay;
        begin
            if ({1'b0, ins_age} <= {1'b0, delay})
                qualify = CLAIM_NONE;
            else if (closed && (close_age > delay))
                qualify = CLAIM_NONE;
            else if ({1'b0, ins_age} >= {1'b0, delay} + 5'd8)
                qualify = CLAIM_WIN;
            else
                qualify = CLAIM_CROSSING;
        end
    endfunction

    // ALLOCATION
    reg [RECORDS-1:0] free_pick;
    reg               free_found;

    always @(*) begin
        free_pick = {RECORDS{1'b0}};
        free_found = 1'b0;
        for (f = 0; f < RECORDS; f = f + 1) begin
            if (!record_valid[f] && !free_found) begin
                free_pick[f] = 1'b1;
                free_found = 1'b1;
            end
        end
    end

    // RECORD LOOKUP
    // Only one record whose claim interval is open can hold a tag. The outcome of a retried
    // request may still be waiting when the agent has reused its tag, so the closed record is
    // taken first.
    reg [RECORDS-1:0] retire_hit;
    reg [RECORDS-1:0] sent_retired;
    reg [RECORDS-1:0] sent_live;
    reg [RECORDS-1:0] back_now;
    reg [RECORDS-1:0] closing;

    always @(*) begin
        for (l = 0; l < RECORDS; l = l + 1) begin
            retire_hit[l] = retire && record_valid[l] && !record_retired[l] && (record_tag[l] == retire_tag);
            sent_retired[l] = record_valid[l] && !record_outcome_sent[l] && record_retired[l] && (record_tag[l] == outcome_tag);
            sent_live[l] = record_valid[l] && !record_outcome_sent[l] && !record_retired[l] && (record_tag[l] == outcome_tag);
            back_now[l] = record_valid[l] && record_outcome_sent[l] && !record_back[l] && (record_sent_age[l] == LAP);
            closing[l] = record_valid[l] && !record_closed[l] && (record_retired[l] || retire_hit[l])
                         && !((record_retired[l] ? record_granted[l] : retire_granted) && !(record_back[l] || back_now[l]));
        end
    end

    wire [RECORDS-1:0] sent_hit = {RECORDS{outcome_sent}} & ((sent_retired != {RECORDS{1'b0}}) ? sent_retired : sent_live);

    // OUTSTANDING COUNT
    reg  [3:0] outstanding;
    wire       close_by_retire = (retire_hit & record_outcome_sent) != {RECORDS{1'b0}};
    wire       close_by_sent   = (sent_hit & (record_retired | retire_hit)) != {RECORDS{1'b0}};

    assign insert_allowed   = (outstanding < OUT_LIMIT) && free_found;
    assign none_outstanding = outstanding == 4'd0;

    always @(posedge clk) begin
        if (rst)
            outstanding <= 4'd0;
        else
            outstanding <= outstanding + {3'd0, insert} - {3'd0, close_by_retire} - {3'd0, close_by_sent};
    end

    // RECORD STATE
    always @(posedge clk) begin
        for (r = 0; r < RECORDS; r = r + 1) begin
            if (rst) begin
                record_valid[r] <= 1'b0;
                record_retired[r] <= 1'b0;
                record_granted[r] <= 1'b0;
                record_outcome_sent[r] <= 1'b0;
                record_back[r] <= 1'b0;
                record_closed[r] <= 1'b0;
                record_tag[r] <= 8'd0;
                record_ins_age[r] <= 4'd0;
                record_sent_age[r] <= 4'd0;
                record_close_age[r] <= 4'd0;
            end else if (insert && free_pick[r]) begin
                record_valid[r] <= 1'b1;
                record_retired[r] <= 1'b0;
                record_granted[r] <= 1'b0;
                record_outcome_sent[r] <= 1'b0;
                record_back[r] <= 1'b0;
                record_closed[r] <= 1'b0;
                record_tag[r] <= insert_tag;
                record_ins_age[r] <= 4'd1;
                record_sent_age[r] <= 4'd0;
                record_close_age[r] <= 4'd0;
            end else if (record_valid[r]) begin
                if (record_closed[r] && record_back[r] && record_close_age[r] == AGE_LIMIT)
                    record_valid[r] <= 1'b0;
                if (retire_hit[r])
                    record_retired[r] <= 1'b1;
                if (retire_hit[r])
                    record_granted[r] <= retire_granted;
                if (sent_hit[r])
                    record_outcome_sent[r] <= 1'b1;
                if (back_now[r])
                    record_back[r] <= 1'b1;
                if (closing[r])
                    record_closed[r] <= 1'b1;
                if (record_ins_age[r] != AGE_LIMIT)
                    record_ins_age[r] <= record_ins_age[r] + 4'd1;
                if (sent_hit[r])
                    record_sent_age[r] <= 4'd1;
                else if (record_outcome_sent[r] && record_sent_age[r] != LAP)
                    record_sent_age[r] <= record_sent_age[r] + 4'd1;
                if (closing[r])
                    record_close_age[r] <= 4'd1;
                else if (record_closed[r] && record_close_age[r] != AGE_LIMIT)
                    record_close_age[r] <= record_close_age[r] + 4'd1;
            end
        end
    end

    // CLAIM QUALIFICATION
    // An open record takes precedence over a closed one with the same tag, which the agent may
    // have reused as soon as the older claim interval closed.
    reg [1:0] answer_live;
    reg [1:0] answer_old;
    reg [1:0] launch_live;
    reg [1:0] launch_old;

    always @(*) begin
        answer_live = CLAIM_NONE;
        answer_old = CLAIM_NONE;
        launch_live = CLAIM_NONE;
        launch_old = CLAIM_NONE;
        for (c = 0; c < RECORDS; c = c + 1) begin
            if (record_valid[c] && record_tag[c] == answer_tag) begin
                if (record_closed[c])
                    answer_old = answer_old | qualify(record_ins_age[c], 1'b1, record_close_age[c], answer_delay);
                else
                    answer_live = answer_live | qualify(record_ins_age[c], 1'b0, record_close_age[c], answer_delay);
            end
            if (record_valid[c] && record_tag[c] == launch_tag) begin
                if (record_closed[c])
                    launch_old = launch_old | qualify(record_ins_age[c], 1'b1, record_close_age[c], 4'd6);
                else
                    launch_live = launch_live | qualify(record_ins_age[c], 1'b0, record_close_age[c], 4'd6);
            end
        end
    end

    assign answer_kind = (answer_live != CLAIM_NONE) ? answer_live : answer_old;
    assign launch_kind = (launch_live != CLAIM_NONE) ? launch_live : launch_old;

    // OUTCOME BACK
    // Outcomes leave in the order of the combined responses, at most one a cycle, so at most
    // one record comes back in a cycle, and the agent matches the pulses to its responses in turn.
    always @(posedge clk) begin
        if (rst)
            agt_ocm_back <= 1'b0;
        else
            agt_ocm_back <= back_now != {RECORDS{1'b0}};
    end

    assign idle = record_valid == {RECORDS{1'b0}} && !agt_ocm_back;

endmodule
