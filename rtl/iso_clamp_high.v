// Isolation clamp that holds stop outputs at 1 while the ring supply is off.
module iso_clamp_high #(
    parameter WIDTH = 1
) (
    input  wire             iso_enable,
    input  wire [WIDTH-1:0] data_in,      // from a stop on VDD_RING
    output wire [WIDTH-1:0] data_out
);

    assign data_out = data_in | {WIDTH{iso_enable}};

endmodule
