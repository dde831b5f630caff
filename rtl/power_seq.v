// Power sequencer for the switched ring supply VDD_RING.
module power_seq #(
    parameter STOP_RESET_DEPTH = 2,           // registers between stop_reset and every stop
    parameter GRACE = 2                       // request cycles after agt_ready falls
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_mode,

    // REGULATOR
    output wire        pwr_ring_req,
    input  wire        pwr_ring_good,         // asynchronous

    // CONFIGURATION
    input  wire        pwr_off,
    input  wire [15:0] settle_count,
    input  wire [15:0] drain_limit,
    input  wire        shadows_loaded,

    // RING
    input  wire        stops_idle,
    input  wire        ports_empty,
    output wire        isolate_next,          // the clamp enables load this
    output wire        take_req,
    output reg         agt_ready,
    output reg         stop_reset,
    output reg         stop_clock_en,

    // STATUS
    output reg         drain_timeout,         // one cycle
    output wire        busy
);

    localparam [3:0] SUPPLY_DOWN = 4'd0;      // request dropped, waiting for good to fall
    localparam [3:0] OFF         = 4'd1;      // waits for the shadows after a reset, so PWR_CTRL is known
    localparam [3:0] SUPPLY_UP   = 4'd2;      // request raised, waiting for good to rise
    localparam [3:0] SETTLE      = 4'd3;
    localparam [3:0] STOP_RESET  = 4'd4;      // tile clocks on, stop reset held
    localparam [3:0] RELEASE     = 4'd5;      // stop reset on its way through the pipelines
    localparam [3:0] UP          = 4'd6;
    localparam [3:0] DRAIN       = 4'd7;
    localparam [3:0] HALT        = 4'd8;      // clamped, stop reset asserted, clocks still on
    localparam [3:0] GATE        = 4'd9;      // tile clocks off

    localparam [15:0] STOP_RESET_CYCLES = 16'd16;
    localparam [15:0] RELEASE_CYCLES = STOP_RESET_DEPTH;
    localparam [15:0] HALT_CYCLES = STOP_RESET_DEPTH + 2;
    localparam [1:0]  GRACE_CYCLES = GRACE;

    // Idle is judged only after the last grace request has passed the port
    // register and the stop's own idle flag, each seen two registers late.
    localparam [15:0] DRAIN_MIN = 16'd8;

    reg  [3:0]  state;
    reg  [3:0]  next_state;
    reg  [15:0] step_count;
    reg         supply_request;
    reg  [1:0]  grace_count;
    reg         stops_idle_seen;
    reg         ports_empty_seen;
    wire        good_seen;

    // REGULATOR GOOD
    sync_cell #(
        .RESET_VALUE (1'b1)
    ) u_good_sync (
        .clk      (clk),
        .rst      (rst),
        .data_in  (pwr_ring_good),
        .data_out (good_seen)
    );

    // NEXT STATE
    wire drained = stops_idle_seen & ports_empty_seen & (step_count >= DRAIN_MIN);
    wire drain_expired = step_count >= drain_limit;

    always @* begin
        next_state = state;
        case (state)
            SUPPLY_DOWN:
                if (!good_seen)
                    next_state = OFF;
            OFF:
                if (shadows_loaded & ~pwr_off)
                    next_state = SUPPLY_UP;
            SUPPLY_UP:
                if (good_seen)
                    next_state = SETTLE;
            SETTLE:
                if (step_count >= settle_count)
                    next_state = STOP_RESET;
            STOP_RESET:
                if (step_count == STOP_RESET_CYCLES - 16'd1)
                    next_state = RELEASE;
            RELEASE:
                if (step_count == RELEASE_CYCLES - 16'd1)
                    next_state = pwr_off ? DRAIN : UP;
            UP:
                if (pwr_off)
                    next_state = DRAIN;
            DRAIN:
                if (drained | drain_expired)
                    next_state = HALT;
            HALT:
                if (step_count == HALT_CYCLES - 16'd1)
                    next_state = GATE;
            GATE:
                next_state = SUPPLY_DOWN;
            default:
                next_state = SUPPLY_DOWN;
        endcase
    end

    wire counting = (state == SETTLE) | (state == STOP_RESET) | (state == RELEASE)
                  | (state == DRAIN) | (state == HALT);

    // OUTPUTS BY NEXT STATE
    wire next_open = (next_state == UP) | (next_state == DRAIN);
    wire next_supply = (next_state != SUPPLY_DOWN) & (next_state != OFF);
    wire next_clock = (next_state == STOP_RESET) | (next_state == RELEASE) | next_open | (next_state == HALT);
    wire next_stop_reset = ~next_open & (next_state != RELEASE);

    always @(posedge clk) begin
        if (rst) begin
            state <= SUPPLY_DOWN;
            step_count <= 16'd0;
            supply_request <= 1'b0;
            agt_ready <= 1'b0;
            stop_reset <= 1'b1;
            stop_clock_en <= 1'b0;
            drain_timeout <= 1'b0;
            grace_count <= 2'd0;
            stops_idle_seen <= 1'b0;
            ports_empty_seen <= 1'b0;
        end else begin
            state <= next_state;
            if (next_state != state)
                step_count <= 16'd0;
            else if (counting)
                step_count <= step_count + 16'd1;
            supply_request <= next_supply;
            agt_ready <= next_state == UP;
            stop_reset <= next_stop_reset;
            stop_clock_en <= next_clock;
            drain_timeout <= (state == DRAIN) & (next_state == HALT) & ~drained;
            if (agt_ready)
                grace_count <= GRACE_CYCLES;
            else if (grace_count != 2'd0)
                grace_count <= grace_count - 2'd1;
            stops_idle_seen <= stops_idle;
            ports_empty_seen <= ports_empty;
        end
    end

    assign isolate_next = ~next_open;
    assign take_req = agt_ready | (grace_count != 2'd0);
    assign busy = ~((state == UP) & ~pwr_off) & ~((state == OFF) & pwr_off);

    // TEST MODE OVERRIDES
    // A gate after the flop keeps the ring supply alive while the
    // sequencer's own flops are shifted. The clamp enables have theirs in
    // iso_control.
    assign pwr_ring_req = supply_request | test_mode;

endmodule
