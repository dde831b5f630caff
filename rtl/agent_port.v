// Input registers between one agent and its stop.
module agent_port (
    input  wire         clk,
    input  wire         rst,
    input  wire         hold,                 // ring isolated, every input held inactive
    input  wire         take_req,             // requests are taken in this cycle

    // AGENT
    input  wire [1:0]   agt_req_valid,
    input  wire [201:0] agt_req_data,
    input  wire [1:0]   agt_snoop_credit,
    input  wire [1:0]   agt_lresp_valid,
    input  wire [11:0]  agt_lresp_handle,
    input  wire [23:0]  agt_lresp_data,
    input  wire [1:0]   agt_cresp_credit,

    // STOP
    output reg  [1:0]   req_valid,
    output reg  [201:0] req_data,
    output reg  [1:0]   snoop_credit,
    output reg  [1:0]   lresp_valid,
    output reg  [11:0]  lresp_handle,
    output reg  [23:0]  lresp_data,
    output reg  [1:0]   cresp_credit,

    output wire         occupied              // a request or an answer is on its way to the stop
);

    wire clear = rst | hold;

    // VALIDS AND CREDITS
    always @(posedge clk) begin
        if (clear) begin
            req_valid <= 2'b00;
            snoop_credit <= 2'b00;
            lresp_valid <= 2'b00;
            cresp_credit <= 2'b00;
        end else begin
            req_valid <= agt_req_valid & {2{take_req}};
            snoop_credit <= agt_snoop_credit;
            lresp_valid <= agt_lresp_valid;
            cresp_credit <= agt_cresp_credit;
        end
    end

    // DATA
    // The data registers clear one cycle after the valids, from a copy of the clear kept in
    // this port, so that the reset and hold nets from the spine reach only the valid and credit
    // registers. No data is read in that cycle, since every valid is then low.
    reg data_clear;

    always @(posedge clk) begin
        data_clear <= clear;
    end

    always @(posedge clk) begin
        if (data_clear) begin
            req_data <= 202'd0;
            lresp_handle <= 12'd0;
            lresp_data <= 24'd0;
        end else begin
            req_data <= agt_req_data;
            lresp_handle <= agt_lresp_handle;
            lresp_data <= agt_lresp_data;
        end
    end

    assign occupied = |{req_valid, lresp_valid};

endmodule
