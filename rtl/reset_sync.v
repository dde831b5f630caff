// Reset synchronizer, asserted at once and released on the second clock edge.
module reset_sync (
    input  wire clk,
    input  wire rst_n_in,                 // asynchronous, active low
    output wire rst_out                   // active high
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    assign rst_out = ~second_stage;

endmodule
