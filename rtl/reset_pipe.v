// Register pipeline that carries the stop reset from the spine to one stop.
module reset_pipe #(
    parameter DEPTH = 2
) (
    input  wire clk,
    input  wire rst,
    input  wire reset_in,
    output wire reset_out
);

    reg [DEPTH-1:0] stages;

    always @(posedge clk) begin
        if (rst)
            stages <= {DEPTH{1'b1}};
        else
            stages <= {stages[DEPTH-2:0], reset_in};
    end

    assign reset_out = stages[DEPTH-1];

endmodule
