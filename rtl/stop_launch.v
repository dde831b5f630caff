// Launch queue of the last snooper, holding the snoops whose partial response this stop starts.
module stop_launch #(
    parameter N_OUT = 5
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [2:0]   stop_id,
    input  wire [2:0]   next_stop,

    // CAPTURE
    input  wire         push,
    input  wire         push_has_entry,
    input  wire [5:0]   push_index,
    input  wire [7:0]   push_tag,
    input  wire         push_answered,
    input  wire [1:0]   push_code,
    input  wire         push_error,

    // ANSWERS
    input  wire         answer_write,
    input  wire [5:0]   answer_index,
    input  wire [1:0]   answer_code,
    input  wire [1:0]   answer_claim,
    input  wire         answer_error,
    input  wire         agt_lresp_valid,
    input  wire [5:0]   agt_lresp_handle,
    input  wire [11:0]  agt_lresp_data,
    output wire [7:0]   launch_tag,         // to the claim qualification
    input  wire [1:0]   launch_kind,

    // LAUNCH
    output wire         launch_ready,
    output wire [32:0]  launch_payload,
    input  wire         launch_taken,
    output wire         launch_free,
    output wire [5:0]   launch_index,

    output wire         idle
);

    localparam [1:0] CODE_SHARED = 2'd1;
    localparam [1:0] CODE_OWNER  = 2'd2;
    localparam [1:0] CODE_RETRY  = 2'd3;
    localparam [1:0] CLAIM_CROSSING = 2'd1;
    localparam [1:0] CLAIM_WIN      = 2'd2;
    localparam [2:0] WINDOW_END  = 3'd6;    // last cycle after capture in which an answer is taken
    localparam COUNT_BITS = $clog2(N_OUT + 1);

    reg [COUNT_BITS-1:0] count;
    reg       item_has_entry [0:N_OUT-1];
    reg [5:0] item_index     [0:N_OUT-1];
    reg [7:0] item_tag       [0:N_OUT-1];
    reg [2:0] item_age       [0:N_OUT-1];
    reg       item_answered  [0:N_OUT-1];
    reg [1:0] item_code      [0:N_OUT-1];
    reg [1:0] item_claim     [0:N_OUT-1];
    reg       item_error     [0:N_OUT-1];

    wire head_valid = count != {COUNT_BITS{1'b0}};
    wire pop        = launch_taken && head_valid;

    wire [COUNT_BITS-1:0] count_after_pop = count - {{(COUNT_BITS-1){1'b0}}, pop};
    wire                  accept_push     = push && (count_after_pop != N_OUT[COUNT_BITS-1:0]);

    // QUEUE
    integer j;
    integer k;

    always @(posedge clk) begin
        if (rst)
            count <= {COUNT_BITS{1'b0}};
        else
            count <= count_after_pop + {{(COUNT_BITS-1){1'b0}}, accept_push};
    end

    // Each item moves down one place on a launch, takes its own answer on the way, and ages
    // by one cycle, saturating past the end of the window.
    reg       next_has_entry [0:N_OUT-1];
    reg [5:0] next_index     [0:N_OUT-1];
    reg [7:0] next_tag       [0:N_OUT-1];
    reg [2:0] next_age       [0:N_OUT-1];
    reg       next_answered  [0:N_OUT-1];
    reg [1:0] next_code      [0:N_OUT-1];
    reg [1:0] next_claim     [0:N_OUT-1];
    reg       next_error     [0:N_OUT-1];
    reg       shift;
    reg       take_answer;

    always @(*) begin
        for (j = 0; j < N_OUT; j = j + 1) begin
            shift = pop && (j + 1 < N_OUT);
            next_has_entry[j] = shift ? item_has_entry[(j + 1) % N_OUT] : item_has_entry[j];
            next_index[j] = shift ? item_index[(j + 1) % N_OUT] : item_index[j];
            next_tag[j] = shift ? item_tag[(j + 1) % N_OUT] : item_tag[j];
            next_age[j] = shift ? item_age[(j + 1) % N_OUT] : item_age[j];
            next_answered[j] = shift ? item_answered[(j + 1) % N_OUT] : item_answered[j];
            next_code[j] = shift ? item_code[(j + 1) % N_OUT] : item_code[j];
            next_claim[j] = shift ? item_claim[(j + 1) % N_OUT] : item_claim[j];
            next_error[j] = shift ? item_error[(j + 1) % N_OUT] : item_error[j];
            take_answer = answer_write && next_has_entry[j] && !next_answered[j] && (answer_index == next_index[j]);
            if (next_age[j] != 3'd7)
                next_age[j] = next_age[j] + 3'd1;
            if (take_answer) begin
                next_answered[j] = 1'b1;
                next_code[j] = answer_code;
                next_claim[j] = answer_claim;
                next_error[j] = next_error[j] || answer_error;
            end
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < N_OUT; k = k + 1) begin
            if (rst) begin
                item_has_entry[k] <= 1'b0;
                item_index[k] <= 6'd0;
                item_tag[k] <= 8'd0;
                item_age[k] <= 3'd0;
                item_answered[k] <= 1'b0;
                item_code[k] <= 2'd0;
                item_claim[k] <= 2'd0;
                item_error[k] <= 1'b0;
            end else if (accept_push && count_after_pop == k[COUNT_BITS-1:0]) begin
                item_has_entry[k] <= push_has_entry;
                item_index[k] <= push_index;
                item_tag[k] <= push_tag;
                item_age[k] <= 3'd1;
                item_answered[k] <= push_answered;
                item_code[k] <= push_code;
                item_claim[k] <= 2'd0;
                item_error[k] <= push_error;
            end else begin
                item_has_entry[k] <= next_has_entry[k];
                item_index[k] <= next_index[k];
                item_tag[k] <= next_tag[k];
                item_age[k] <= next_age[k];
                item_answered[k] <= next_answered[k];
                item_code[k] <= next_code[k];
                item_claim[k] <= next_claim[k];
                item_error[k] <= next_error[k];
            end
        end
    end

    // LOCAL RESPONSE OF THE HEAD
    // The answer that reaches the stop in the last window cycle is taken straight from the
    // agent-port inputs, because it reaches the table only at the end of that cycle.
    wire live = agt_lresp_valid && item_has_entry[0] && !item_answered[0]
                && (item_age[0] == WINDOW_END) && (agt_lresp_handle == item_index[0]);

    reg [1:0] head_code;
    reg [1:0] head_claim;
    reg       head_error;
    reg       head_timeout;

    always @(*) begin
        head_code = item_code[0];
        head_claim = item_claim[0];
        head_error = item_error[0];
        head_timeout = 1'b0;
        if (!item_answered[0]) begin
            if (live) begin
                head_code = agt_lresp_data[1:0];
                head_claim = agt_lresp_data[2] ? launch_kind : 2'd0;
                head_error = item_error[0] || agt_lresp_data[11];
            end else begin
                head_code = CODE_RETRY;
                head_claim = 2'd0;
                head_timeout = 1'b1;
            end
        end
    end

    assign launch_tag = agt_lresp_data[10:3];

    // PARTIAL RESPONSE
    // An answer with a win claim loses its owner and shared bits, as in the fold.
    wire       win      = head_claim == CLAIM_WIN;
    wire       owner    = (head_code == CODE_OWNER) && !win;
    wire       shared   = (head_code == CODE_SHARED) && !win;
    wire [7:0] crossing = (head_claim == CLAIM_CROSSING) ? (8'd1 << stop_id) : 8'd0;

    assign launch_payload = {
        5'd0,
        head_timeout,
        head_error,
        crossing,
        win,
        head_code == CODE_RETRY,
        owner ? stop_id : 3'd0,
        owner,
        shared,
        next_stop,
        item_tag[0]
    };

    assign launch_ready = head_valid && (item_age[0] >= WINDOW_END);
    assign launch_free  = pop && item_has_entry[0];
    assign launch_index = item_index[0];

    assign idle = !head_valid;

endmodule
