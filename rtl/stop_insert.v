// Insert-and-bypass stage of one rail: slot register, injection queue and outcome side band.
module stop_insert #(
    parameter N_OUT = 5
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire [2:0]             stop_id,
    input  wire [2:0]             next_stop,
    input  wire                   home_slot,          // the arriving slot is this stop's home slot

    // RING
    input  wire                   req_in_valid,
    input  wire                   req_in_reserve,
    input  wire                   req_in_parity,
    input  wire [111:0]           req_in_data,
    input  wire [13:0]            req_in_outcome,
    output reg                    req_out_valid,
    output reg                    req_out_reserve,
    output reg                    req_out_parity,
    output reg  [111:0]           req_out_data,
    output reg  [13:0]            req_out_outcome,

    // AGENT
    input  wire                   agt_req_valid,
    input  wire [100:0]           agt_req_data,
    output reg                    agt_req_credit,
    output reg                    agt_ocm_valid,
    output reg  [11:0]            agt_ocm_data,

    // OWN REQUESTS
    input  wire                   insert_allowed,
    input  wire                   none_outstanding,
    output wire                   insert,
    output wire [7:0]             insert_tag,
    input  wire                   outcome_push,
    input  wire                   outcome_granted,
    input  wire [7:0]             outcome_tag,
    output wire                   outcome_sent,
    output wire [7:0]             outcome_sent_tag,

    // ERROR INJECTION
    input  wire                   inject_armed,
    input  wire [111:0]           inject_mask,
    input  wire                   inject_control,
    output wire                   inject_fired,

    // CHECKS
    output wire                   control_error,
    output wire                   outcome_error,
    output wire                   idle
);

    localparam [13:0] EMPTY_OUTCOME = 14'h2000;

    reg  [4:0] wait_count;
    wire       waited_lap = wait_count >= 5'd8;

    // SLOT DECISION
    // The hop uses the raw valid and originator bits, so no corrected value reaches it.
    // Another stop's empty slot is taken only with nothing outstanding or after the head has
    // waited a lap. Otherwise a stop released from the outstanding limit takes a run of empty
    // slots at once, and after staggered agent starts the rail locks into runs of N_OUT requests
    // per stop at five sixths of full rate.
    wire remove    = req_in_valid && (req_in_data[103:101] == next_stop);
    wire slot_free = (!req_in_valid || (remove && home_slot)) && (!req_in_reserve || home_slot)
                     && (home_slot || none_outstanding || waited_lap);

    // INJECTION QUEUE
    wire         queue_empty;
    wire [100:0] queue_head;

    wire         head_valid = !queue_empty || agt_req_valid;
    wire [100:0] head_data  = queue_empty ? agt_req_data : queue_head;

    assign insert     = head_valid && insert_allowed && slot_free;
    assign insert_tag = head_data[100:93];

    wire queue_push = agt_req_valid && !(queue_empty && insert);
    wire queue_pop  = insert && !queue_empty;

    stop_queue #(
        .WIDTH (101),
        .DEPTH (4)
    ) u_queue (
        .clk       (clk),
        .rst       (rst),
        .push      (queue_push),
        .push_data (agt_req_data),
        .pop       (queue_pop),
        .empty     (queue_empty),
        .head      (queue_head)
    );

    always @(posedge clk) begin
        if (rst)
            agt_req_credit <= 1'b0;
        else
            agt_req_credit <= insert;
    end

    // CHECK BITS AT INSERTION
    wire [103:0] message = {stop_id, head_data};
    wire [7:0]   message_check;

    secded_enc #(
        .DATA_WIDTH  (104),
        .CHECK_WIDTH (8)
    ) u_enc (
        .data  (message),
        .check (message_check)
    );

    // HOME SLOT RESERVATION
    wire starving = wait_count[4];

    always @(posedge clk) begin
        if (rst)
            wait_count <= 5'd0;
        else if (head_valid && insert_allowed && !insert)
            wait_count <= starving ? wait_count : wait_count + 5'd1;
        else
            wait_count <= 5'd0;
    end

    // SLOT REGISTER
    wire         slot_valid   = insert || (req_in_valid && !remove);
    wire         slot_reserve = home_slot ? (starving && !insert) : req_in_reserve;
    wire [111:0] slot_data    = insert ? {message_check, message} : req_in_data;

    assign inject_fired = inject_armed && slot_valid;

    always @(posedge clk) begin
        if (rst) begin
            req_out_valid   <= 1'b0;
            req_out_reserve <= 1'b0;
            req_out_parity  <= 1'b1;
            req_out_data    <= 112'd0;
        end else begin
            req_out_valid   <= slot_valid;
            req_out_reserve <= slot_reserve;
            req_out_parity  <= !(slot_valid ^ slot_reserve) ^ (inject_fired && inject_control);
            req_out_data    <= slot_data ^ (inject_mask & {112{inject_fired}});
        end
    end

    // OUTCOME SIDE BAND
    wire       outcome_in_valid = req_in_outcome[0];
    wire [2:0] outcome_in_stop  = req_in_outcome[4:2];
    wire       outcome_show     = outcome_in_valid && !outcome_error && (outcome_in_stop != stop_id);
    wire       outcome_drop     = outcome_in_valid && ((outcome_in_stop == next_stop) || (outcome_in_stop == stop_id));
    wire       outcome_free     = !outcome_in_valid || outcome_drop;

    wire                   outcome_queue_empty;
    wire [8:0]             outcome_head;

    assign outcome_sent     = !outcome_queue_empty && outcome_free;
    assign outcome_sent_tag = outcome_head[8:1];

    stop_queue #(
        .WIDTH (9),
        .DEPTH (N_OUT)
    ) u_outcome_queue (
        .clk       (clk),
        .rst       (rst),
        .push      (outcome_push),
        .push_data ({outcome_tag, outcome_granted}),
        .pop       (outcome_sent),
        .empty     (outcome_queue_empty),
        .head      (outcome_head)
    );

    wire [12:0] outcome_own  = {outcome_head[8:1], stop_id, outcome_head[0], 1'b1};
    wire [13:0] outcome_next = outcome_sent ? {!(^outcome_own), outcome_own} : (outcome_drop ? EMPTY_OUTCOME : req_in_outcome);

    always @(posedge clk) begin
        if (rst) begin
            req_out_outcome <= EMPTY_OUTCOME;
            agt_ocm_valid   <= 1'b0;
            agt_ocm_data    <= 12'd0;
        end else begin
            req_out_outcome <= outcome_next;
            agt_ocm_valid   <= outcome_show;
            if (outcome_show)
                agt_ocm_data <= {req_in_outcome[1], outcome_in_stop, req_in_outcome[12:5]};
        end
    end

    // CHECKS
    assign control_error = !(req_in_valid ^ req_in_reserve ^ req_in_parity);
    assign outcome_error = !(^req_in_outcome);

    assign idle = queue_empty && !agt_req_valid && outcome_queue_empty && !req_out_valid && !req_out_outcome[0];

endmodule
