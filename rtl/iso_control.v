// Isolation enable and drain flags kept beside one stop's strip.
module iso_control (
    input  wire clk,
    input  wire rst,
    input  wire test_mode,
    input  wire isolate_next,                 // from the sequencer, one cycle ahead
    input  wire stop_idle,
    input  wire port_occupied,
    output wire iso_enable,
    output wire port_hold,
    output reg  stop_idle_seen,
    output reg  port_occupied_seen
);

    reg isolate;

    // One copy per stop, because a single enable register could not reach
    // the 2,300 clamp gates of the whole die within the agent output budget.
    always @(posedge clk) begin
        if (rst) begin
            isolate <= 1'b1;
            stop_idle_seen <= 1'b0;
            port_occupied_seen <= 1'b1;
        end else begin
            isolate <= isolate_next;
            stop_idle_seen <= stop_idle;
            port_occupied_seen <= port_occupied;
        end
    end

    assign port_hold = isolate;

    // TEST MODE OVERRIDE
    assign iso_enable = isolate & ~test_mode;

endmodule
