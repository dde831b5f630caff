// Check-bit generator of the extended Hamming code used on both ring rails.
module secded_enc #(
    parameter DATA_WIDTH  = 104,
    parameter CHECK_WIDTH = 8
) (
    input  wire [DATA_WIDTH-1:0]  data,
    output wire [CHECK_WIDTH-1:0] check
);

    localparam HAMMING_BITS = CHECK_WIDTH - 1;

    // Data bit index to codeword position, skipping the powers of two
    function integer code_position;
        input integer index;
        integer position;
        integer level;
        begin
            position = index + 1;
            for (level = 0; level < 16; level = level + 1)
                if (position >= (1 << level))
                    position = position + 1;
            code_position = position;
        end
    endfunction

    function [DATA_WIDTH-1:0] cover_mask;
        input integer check_index;
        integer index;
        begin
            cover_mask = {DATA_WIDTH{1'b0}};
            for (index = 0; index < DATA_WIDTH; index = index + 1)
                cover_mask[index] = ((code_position(index) >> check_index) & 1) == 1;
        end
    endfunction

    wire [HAMMING_BITS-1:0] hamming;

    genvar i;
    generate
        for (i = 0; i < HAMMING_BITS; i = i + 1) begin : g_check
            localparam [DATA_WIDTH-1:0] MASK = cover_mask(i);
            assign hamming[i] = ^(data & MASK);
        end
    endgenerate

    assign check = {^{data, hamming}, hamming};

endmodule
