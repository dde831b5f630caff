// Snoop delivery and answer intake of one rail.
module stop_snoop (
    input  wire         clk,
    input  wire         rst,
    input  wire [2:0]   stop_id,
    input  wire         cfg_snoop_en,
    input  wire [3:0]   now,

    // ARRIVING REQUEST
    input  wire         req_in_valid,
    input  wire [2:0]   req_in_orig,        // raw originator bits
    input  wire [103:0] request_fixed,

    // TABLE
    output wire         alloc,
    output wire         alloc_answered,
    output wire [1:0]   alloc_code,
    input  wire         alloc_ok,
    input  wire [5:0]   alloc_index,
    output wire [5:0]   read_index,
    input  wire         read_waiting,
    input  wire [3:0]   read_stamp,
    output wire         answer_write,
    output wire [1:0]   answer_code,
    output wire [1:0]   answer_claim,
    output wire         answer_error,

    // CLAIM QUALIFICATION
    output wire [7:0]   answer_tag,
    output wire [3:0]   answer_delay,
    input  wire [1:0]   answer_kind,

    // AGENT
    output reg          agt_snoop_valid,
    output reg  [103:0] agt_snoop_data,
    output reg  [5:0]   agt_snoop_handle,
    input  wire         agt_snoop_credit,
    input  wire         agt_lresp_valid,
    input  wire [5:0]   agt_lresp_handle,
    input  wire [11:0]  agt_lresp_data,
    output reg          agt_lresp_credit,
    output reg  [1:0]   agt_lresp_claim,

    output wire         idle
);

    localparam [1:0] CODE_NULL  = 2'd0;
    localparam [1:0] CODE_RETRY = 2'd3;

    // DELIVERY
    reg  [2:0] credit;
    wire       capture = req_in_valid && (req_in_orig != stop_id);
    wire       deliver = capture && cfg_snoop_en && (credit != 3'd0) && alloc_ok;

    assign alloc          = capture;
    assign alloc_answered = !deliver;
    assign alloc_code     = cfg_snoop_en ? CODE_RETRY : CODE_NULL;

    always @(posedge clk) begin
        if (rst)
            credit <= 3'd4;
        else
            credit <= credit + {2'd0, agt_snoop_credit} - {2'd0, deliver};
    end

    // The delivery register is loaded from the arriving hop through the corrector in the same
    // cycle, so the last snooper's answer window closes in time for its launch.
    always @(posedge clk) begin
        if (rst) begin
            agt_snoop_valid <= 1'b0;
            agt_snoop_data <= 104'd0;
            agt_snoop_handle <= 6'd0;
        end else begin
            agt_snoop_valid <= deliver;
            if (deliver) begin
                agt_snoop_data <= request_fixed;
                agt_snoop_handle <= alloc_index;
            end
        end
    end

    // ANSWERS
    wire accept     = agt_lresp_valid && read_waiting;
    wire claim_flag = agt_lresp_data[2];

    assign read_index   = agt_lresp_handle;
    assign answer_tag   = agt_lresp_data[10:3];
    assign answer_delay = now - read_stamp;
    assign answer_write = accept;
    assign answer_code  = agt_lresp_data[1:0];
    assign answer_claim = claim_flag ? answer_kind : 2'd0;
    assign answer_error = agt_lresp_data[11];

    // Every answer returns its credit, a discarded one with no claim.
    always @(posedge clk) begin
        if (rst) begin
            agt_lresp_credit <= 1'b0;
            agt_lresp_claim <= 2'd0;
        end else begin
            agt_lresp_credit <= agt_lresp_valid;
            agt_lresp_claim <= accept ? answer_claim : 2'd0;
        end
    end

    assign idle = !agt_snoop_valid && !agt_lresp_credit;

endmodule
