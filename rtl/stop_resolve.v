// Resolution of the stop's own combined responses and their queue to the agent.
module stop_resolve #(
    parameter N_OUT = 5
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire [2:0]             stop_id,

    // ARRIVING RESPONSE
    input  wire                   take,
    input  wire [27:11]           take_summary,
    input  wire [7:0]             take_tag,
    input  wire                   take_double,

    // OUTCOME
    output wire                   outcome_push,
    output wire                   outcome_granted,
    output wire [7:0]             outcome_tag,

    // AGENT
    output reg                    agt_cresp_valid,
    output reg  [15:0]            agt_cresp_data,
    input  wire                   agt_cresp_credit,

    output wire                   idle
);

    // RESOLUTION
    wire [7:0] lower_stops = (8'd1 << stop_id) - 8'd1;
    wire       error       = take_summary[26] || take_double;
    wire       granted     = !take_summary[16] && !take_summary[17] && !error
                             && ((take_summary[25:18] & lower_stops) == 8'd0);

    wire [15:0] word = {
        take_summary[27],
        error,
        take_summary[15:13],
        take_summary[12],
        take_summary[11],
        granted,
        take_tag
    };

    // QUEUE AND OUTPUT REGISTER
    // With an empty queue and a credit held, the output register is loaded in the cycle the
    // response arrives, through the corrector and the resolution.
    reg  [2:0]  credit;
    wire        queue_empty;
    wire [15:0] queue_head;

    wire has_credit = credit != 3'd0;
    wire direct     = take && queue_empty && has_credit;
    wire from_queue = !queue_empty && has_credit;

    stop_queue #(
        .WIDTH (16),
        .DEPTH (N_OUT)
    ) u_queue (
        .clk       (clk),
        .rst       (rst),
        .push      (take && !direct),
        .push_data (word),
        .pop       (from_queue),
        .empty     (queue_empty),
        .head      (queue_head)
    );

    always @(posedge clk) begin
        if (rst)
            credit <= 3'd4;
        else
            credit <= credit + {2'd0, agt_cresp_credit} - {2'd0, direct || from_queue};
    end

    always @(posedge clk) begin
        if (rst) begin
            agt_cresp_valid <= 1'b0;
            agt_cresp_data <= 16'd0;
        end else begin
            agt_cresp_valid <= direct || from_queue;
            if (from_queue)
                agt_cresp_data <= queue_head;
            else if (direct)
                agt_cresp_data <= word;
        end
    end

    assign outcome_push    = take;
    assign outcome_granted = granted;
    assign outcome_tag     = take_tag;

    assign idle = queue_empty && !agt_cresp_valid;

endmodule
