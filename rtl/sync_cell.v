// Two-flop synchronizer for one level signal.
module sync_cell #(
    parameter [0:0] RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst,
    input  wire data_in,                  // from another clock domain or an outside pin
    output wire data_out
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        if (rst) begin
            first_stage <= RESET_VALUE;
            second_stage <= RESET_VALUE;
        end else begin
            first_stage <= data_in;
            second_stage <= first_stage;
        end
    end

    assign data_out = second_stage;

endmodule
