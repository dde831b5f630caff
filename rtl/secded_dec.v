// Checker and single-bit corrector of the extended Hamming code.
module secded_dec #(
    parameter DATA_WIDTH  = 104,
    parameter CHECK_WIDTH = 8,
    parameter FIELD_LSB   = 0,
    parameter FIELD_MSB   = 0
) (
    input  wire [DATA_WIDTH-1:0]  data,
    input  wire [CHECK_WIDTH-1:0] check,
    output wire [DATA_WIDTH-1:0]  fixed,
    output wire                   single,   // one error, corrected
    output wire                   field,    // the corrected bit lies in FIELD_MSB:FIELD_LSB
    output wire                   double    // uncorrectable
);

    localparam HAMMING_BITS = CHECK_WIDTH - 1;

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

    wire [DATA_WIDTH-1:0] flip;

    // SYNDROME
    wire [HAMMING_BITS-1:0] syndrome;
    wire                    parity_wrong;

    genvar i;
    generate
        for (i = 0; i < HAMMING_BITS; i = i + 1) begin : g_syndrome
            localparam [DATA_WIDTH-1:0] MASK = cover_mask(i);
            assign syndrome[i] = check[i] ^ (^(data & MASK));
        end
    endgenerate

    assign parity_wrong = ^{data, check};

    // CORRECTION
    generate
        for (i = 0; i < DATA_WIDTH; i = i + 1) begin : g_flip
            localparam integer POSITION_VALUE = code_position(i);
            localparam [HAMMING_BITS-1:0] POSITION = POSITION_VALUE[HAMMING_BITS-1:0];
            assign flip[i] = parity_wrong & (syndrome == POSITION);
        end
    endgenerate

    wire check_position = (syndrome & (syndrome - 1'b1)) == {HAMMING_BITS{1'b0}};

    assign fixed  = data ^ flip;
    assign single = parity_wrong & (check_position | (|flip));
    assign field  = |flip[FIELD_MSB:FIELD_LSB];
    assign double = parity_wrong ? !(check_position | (|flip)) : (syndrome != {HAMMING_BITS{1'b0}});

endmodule
