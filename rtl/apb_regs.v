// APB register block on pclk, with the pclk side of both crossings to clk.
module apb_regs (
    input  wire         pclk,
    input  wire         prst,

    // APB
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  apb_pwdata,           // bits 31:22 are reserved in every register
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         apb_irq,

    // CONFIGURATION TO CLK
    output reg          cfg_req,
    input  wire         cfg_ack,              // from clk
    input  wire         need_load,            // from clk
    output reg          launch_pwr_off,
    output reg  [7:0]   launch_snoop_en,
    output reg  [15:0]  launch_drain_limit,
    output reg  [15:0]  launch_settle_count,
    output reg  [21:0]  launch_err_inj,
    output reg          launch_inj_go,
    output reg  [8:0]   launch_mchk_clear,

    // STATUS FROM CLK
    input  wire         snap_req,             // from clk
    output reg          snap_ack,
    input  wire [8:0]   snap_mchk,
    input  wire [1:0]   snap_pwr_status,
    input  wire [127:0] snap_ce_count,
    input  wire [127:0] snap_timeout_count
);

    localparam [31:0] ID_VALUE = 32'h52490828;

    // REGISTER MAP
    localparam [11:0] RING_ID        = 12'h000;
    localparam [11:0] PWR_CTRL       = 12'h004;
    localparam [11:0] PWR_STATUS     = 12'h008;
    localparam [11:0] SNOOP_EN       = 12'h00c;
    localparam [11:0] DRAIN_LIMIT    = 12'h010;
    localparam [11:0] SETTLE_COUNT   = 12'h014;
    localparam [11:0] MCHK_STATUS    = 12'h018;
    localparam [11:0] IRQ_ENABLE     = 12'h01c;
    localparam [11:0] ERR_INJ        = 12'h020;
    localparam [11:0] ERR_INJ_GO     = 12'h024;
    localparam [11:0] CE_COUNT0      = 12'h040;  // eight words, one per stop
    localparam [11:0] TIMEOUT_COUNT0 = 12'h060;  // eight words, one per stop

    // REGISTERS
    reg         pwr_off;
    reg  [7:0]  snoop_en;
    reg  [15:0] drain_limit;
    reg  [15:0] settle_count;
    reg  [8:0]  irq_enable;
    reg  [21:0] err_inj;
    reg  [8:0]  mchk;
    reg  [1:0]  pwr_status;
    reg  [127:0] ce_count;
    reg  [127:0] timeout_count;

    // ADDRESS DECODE
    wire aligned = apb_paddr[1:0] == 2'b00;
    wire counter_ce = aligned & (apb_paddr[11:5] == CE_COUNT0[11:5]);
    wire counter_timeout = aligned & (apb_paddr[11:5] == TIMEOUT_COUNT0[11:5]);
    wire [6:0] counter_base = {apb_paddr[4:2], 4'd0};
    wire [15:0] ce_value = ce_count[counter_base +: 16];
    wire [15:0] timeout_value = timeout_count[counter_base +: 16];

    reg [31:0] read_value;
    reg        known;

    always @* begin
        read_value = 32'd0;
        known = 1'b1;
        case (apb_paddr)
            RING_ID:      read_value = ID_VALUE;
            PWR_CTRL:     read_value = {31'd0, pwr_off};
            PWR_STATUS:   read_value = {30'd0, pwr_status};
            SNOOP_EN:     read_value = {24'd0, snoop_en};
            DRAIN_LIMIT:  read_value = {16'd0, drain_limit};
            SETTLE_COUNT: read_value = {16'd0, settle_count};
            MCHK_STATUS:  read_value = {23'd0, mchk};
            IRQ_ENABLE:   read_value = {23'd0, irq_enable};
            ERR_INJ:      read_value = {10'd0, err_inj};
            ERR_INJ_GO:   read_value = 32'd0;
            default: begin
                if (counter_ce)
                    read_value = {16'd0, ce_value};
                else if (counter_timeout)
                    read_value = {16'd0, timeout_value};
                else
                    known = 1'b0;
            end
        endcase
    end

    wire access = apb_psel & apb_penable;
    wire write = access & apb_pwrite & known & ~prst;

    // APB RESPONSE
    // pready is taken straight from the reset synchronizer, so that it falls
    // as soon as presetn is asserted.
    assign apb_pready = ~prst;
    assign apb_pslverr = access & ~known;
    assign apb_irq = |(mchk & irq_enable);

    assign apb_prdata = read_value;

    // WRITES
    always @(posedge pclk) begin
        if (prst) begin
            pwr_off <= 1'b0;
            snoop_en <= 8'hff;
            drain_limit <= 16'h0400;
            settle_count <= 16'h0040;
            irq_enable <= 9'd0;
            err_inj <= 22'd0;
        end else if (write) begin
            if (apb_paddr == PWR_CTRL)
                pwr_off <= apb_pwdata[0];
            if (apb_paddr == SNOOP_EN)
                snoop_en <= apb_pwdata[7:0];
            if (apb_paddr == DRAIN_LIMIT)
                drain_limit <= apb_pwdata[15:0];
            if (apb_paddr == SETTLE_COUNT)
                settle_count <= apb_pwdata[15:0];
            if (apb_paddr == IRQ_ENABLE)
                irq_enable <= apb_pwdata[8:0];
            if (apb_paddr == ERR_INJ)
                err_inj <= apb_pwdata[21:0];
        end
    end

    // CONFIGURATION HANDSHAKE
    wire ack_seen;
    wire reload_seen;

    sync_cell #(
        .RESET_VALUE (1'b0)
    ) u_cfg_ack_sync (
        .clk      (pclk),
        .rst      (prst),
        .data_in  (cfg_ack),
        .data_out (ack_seen)
    );

    // A reload is asked for only by the clk side, and this synchronizer
    // resets to 0, so that presetn alone starts no transfer.
    sync_cell #(
        .RESET_VALUE (1'b0)
    ) u_reload_sync (
        .clk      (pclk),
        .rst      (prst),
        .data_in  (need_load),
        .data_out (reload_seen)
    );

    reg        dirty;
    reg [8:0]  clear_pending;
    reg        go_pending;
    reg [21:0] go_fields;                     // ERR_INJ as it stood when GO was written

    wire start = ~cfg_req & ~ack_seen & (dirty | reload_seen);
    wire [8:0] clear_write = {9{write & (apb_paddr == MCHK_STATUS)}} & apb_pwdata[8:0];
    wire go_write = write & (apb_paddr == ERR_INJ_GO) & apb_pwdata[0];

    always @(posedge pclk) begin
        if (prst) begin
            cfg_req <= 1'b0;
            dirty <= 1'b0;
            clear_pending <= 9'd0;
            go_pending <= 1'b0;
            go_fields <= 22'd0;
        end else begin
            if (start)
                cfg_req <= 1'b1;
            else if (ack_seen)
                cfg_req <= 1'b0;
            dirty <= write | (dirty & ~start) | (start & go_pending);
            clear_pending <= (clear_pending & {9{~start}}) | clear_write;
            go_pending <= (go_pending & ~start) | go_write;
            if (go_write)
                go_fields <= err_inj;
        end
    end

    // An armed injection carries the fields of its own GO write. Another
    // transfer always follows it with the current ERR_INJ.
    always @(posedge pclk) begin
        if (prst) begin
            launch_pwr_off <= 1'b0;
            launch_snoop_en <= 8'hff;
            launch_drain_limit <= 16'h0400;
            launch_settle_count <= 16'h0040;
            launch_err_inj <= 22'd0;
            launch_inj_go <= 1'b0;
            launch_mchk_clear <= 9'd0;
        end else if (start) begin
            launch_pwr_off <= pwr_off;
            launch_snoop_en <= snoop_en;
            launch_drain_limit <= drain_limit;
            launch_settle_count <= settle_count;
            launch_err_inj <= go_pending ? go_fields : err_inj;
            launch_inj_go <= go_pending;
            launch_mchk_clear <= clear_pending;
        end
    end

    // STATUS SNAPSHOT
    wire snap_seen;

    sync_cell #(
        .RESET_VALUE (1'b0)
    ) u_snap_req_sync (
        .clk      (pclk),
        .rst      (prst),
        .data_in  (snap_req),
        .data_out (snap_seen)
    );

    wire snap_capture = snap_seen & ~snap_ack;

    always @(posedge pclk) begin
        if (prst)
            snap_ack <= 1'b0;
        else
            snap_ack <= snap_seen;
    end

    always @(posedge pclk) begin
        if (prst) begin
            mchk <= 9'd0;
            pwr_status <= 2'd0;
            ce_count <= 128'd0;
            timeout_count <= 128'd0;
        end else if (snap_capture) begin
            mchk <= snap_mchk;
            pwr_status <= snap_pwr_status;
            ce_count <= snap_ce_count;
            timeout_count <= snap_timeout_count;
        end
    end

endmodule
