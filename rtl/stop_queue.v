// Small first-in first-out queue in flops, with the head always at entry 0.
module stop_queue #(
    parameter WIDTH = 8,
    parameter DEPTH = 4
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             empty,
    output wire [WIDTH-1:0] head
);

    localparam COUNT_BITS = $clog2(DEPTH + 1);

    reg [COUNT_BITS-1:0] count;
    reg [WIDTH-1:0]      store [0:DEPTH-1];

    wire [COUNT_BITS-1:0] count_after_pop = count - {{(COUNT_BITS-1){1'b0}}, pop};

    assign empty = count == {COUNT_BITS{1'b0}};
    assign head  = store[0];

    // OCCUPANCY
    always @(posedge clk) begin
        if (rst)
            count <= {COUNT_BITS{1'b0}};
        else
            count <= count_after_pop + {{(COUNT_BITS-1){1'b0}}, push};
    end

    // STORAGE
    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            localparam [COUNT_BITS-1:0] PLACE = i;
            wire [WIDTH-1:0] next_up;
            if (i == DEPTH - 1) begin : g_last
                assign next_up = {WIDTH{1'b0}};
            end else begin : g_inner
                assign next_up = store[i+1];
            end

            always @(posedge clk) begin
                if (rst)
                    store[i] <= {WIDTH{1'b0}};
                else if (push && count_after_pop == PLACE)
                    store[i] <= push_data;
                else if (pop)
                    store[i] <= next_up;
            end
        end
    endgenerate

endmodule
