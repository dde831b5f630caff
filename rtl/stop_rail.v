// One rail of a ring stop: request slot, snoop delivery, in-flight table and response merge.
module stop_rail #(
    parameter IFT_DEPTH = 48
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_enable,
    input  wire [2:0]   stop_id,

    // REQUEST RAIL
    input  wire         req_in_valid,
    input  wire         req_in_reserve,
    input  wire         req_in_parity,
    input  wire [111:0] req_in_data,
    input  wire [13:0]  req_in_outcome,
    output wire         req_out_valid,
    output wire         req_out_reserve,
    output wire         req_out_parity,
    output wire [111:0] req_out_data,
    output wire [13:0]  req_out_outcome,

    // PARTIAL RESPONSE RAIL
    input  wire         presp_in_valid,
    input  wire         presp_in_reserve,
    input  wire         presp_in_parity,
    input  wire [39:0]  presp_in_data,
    output wire         presp_out_valid,
    output wire         presp_out_reserve,
    output wire         presp_out_parity,
    output wire [39:0]  presp_out_data,

    // AGENT
    input  wire         agt_req_valid,
    input  wire [100:0] agt_req_data,
    output wire         agt_req_credit,
    output wire         agt_snoop_valid,
    output wire [103:0] agt_snoop_data,
    output wire [5:0]   agt_snoop_handle,
    input  wire         agt_snoop_credit,
    input  wire         agt_lresp_valid,
    input  wire [5:0]   agt_lresp_handle,
    input  wire [11:0]  agt_lresp_data,
    output wire         agt_lresp_credit,
    output wire [1:0]   agt_lresp_claim,
    output wire         agt_cresp_valid,
    output wire [15:0]  agt_cresp_data,
    input  wire         agt_cresp_credit,
    output wire         agt_ocm_valid,
    output wire [11:0]  agt_ocm_data,
    output wire         agt_ocm_back,

    // CONFIGURATION AND STATUS
    input  wire         cfg_snoop_en,
    input  wire         inject_arm,
    input  wire         cfg_inj_presp,
    input  wire [6:0]   cfg_inj_bit_a,
    input  wire         cfg_inj_en_a,
    input  wire [6:0]   cfg_inj_bit_b,
    input  wire         cfg_inj_en_b,
    input  wire         cfg_inj_ctl,
    output reg          sts_ce,
    output reg          sts_mce,
    output reg          sts_timeout,
    output wire         idle
);

    localparam N_OUT = IFT_DEPTH / 8;

    localparam [1:0] CODE_RETRY = 2'd3;

    wire [2:0] next_stop = stop_id + 3'd1;

    // SLOT COUNTER
    // All stops leave reset in the same cycle, so this count names the slots alike around the
    // ring. Every stop sees its own home slots arrive at the same count values.
    reg [3:0] cycle_count;

    always @(posedge clk) begin
        if (rst)
            cycle_count <= 4'd0;
        else
            cycle_count <= cycle_count + 4'd1;
    end

    wire home_slot   = cycle_count[2:0] == 3'd7;
    wire launch_home = (cycle_count == 4'd15) || (cycle_count == 4'd0);

    // ERROR INJECTION
    reg       inject_armed;
    reg       inject_presp;
    reg [6:0] inject_bit_a;
    reg       inject_en_a;
    reg [6:0] inject_bit_b;
    reg       inject_en_b;
    reg       inject_control;
    wire      request_fired;
    wire      presp_fired;

    always @(posedge clk) begin
        if (rst) begin
            inject_armed <= 1'b0;
            inject_presp <= 1'b0;
            inject_bit_a <= 7'd0;
            inject_en_a <= 1'b0;
            inject_bit_b <= 7'd0;
            inject_en_b <= 1'b0;
            inject_control <= 1'b0;
        end else if (inject_arm) begin
            inject_armed <= 1'b1;
            inject_presp <= cfg_inj_presp;
            inject_bit_a <= cfg_inj_bit_a;
            inject_en_a <= cfg_inj_en_a;
            inject_bit_b <= cfg_inj_bit_b;
            inject_en_b <= cfg_inj_en_b;
            inject_control <= cfg_inj_ctl;
        end else if (request_fired || presp_fired) begin
            inject_armed <= 1'b0;
        end
    end

    wire [111:0] request_mask = ({111'd0, inject_en_a} << inject_bit_a) | ({111'd0, inject_en_b} << inject_bit_b);
    wire [39:0]  presp_mask   = ({39'd0, inject_en_a} << inject_bit_a) | ({39'd0, inject_en_b} << inject_bit_b);

    // REQUEST CHECK
    wire [103:0] request_fixed;
    wire         request_single;
    wire         request_field;
    wire         request_double;

    secded_dec #(
        .DATA_WIDTH  (104),
        .CHECK_WIDTH (8),
        .FIELD_LSB   (93),
        .FIELD_MSB   (103)
    ) u_request_dec (
        .data   (req_in_data[103:0]),
        .check  (req_in_data[111:104]),
        .fixed  (request_fixed),
        .single (request_single),
        .field  (request_field),
        .double (request_double)
    );

    // INSERT AND BYPASS
    wire                   insert_allowed;
    wire                   none_outstanding;
    wire                   insert;
    wire [7:0]             insert_tag;
    wire                   outcome_push;
    wire                   outcome_granted;
    wire [7:0]             outcome_tag;
    wire                   outcome_sent;
    wire [7:0]             outcome_sent_tag;
    wire                   control_error;
    wire                   outcome_error;
    wire                   insert_idle;

    stop_insert #(
        .N_OUT (N_OUT)
    ) u_insert (
        .clk                 (clk),
        .rst                 (rst),
        .stop_id             (stop_id),
        .next_stop           (next_stop),
        .home_slot           (home_slot),
        .req_in_valid        (req_in_valid),
        .req_in_reserve      (req_in_reserve),
        .req_in_parity       (req_in_parity),
        .req_in_data         (req_in_data),
        .req_in_outcome      (req_in_outcome),
        .req_out_valid       (req_out_valid),
        .req_out_reserve     (req_out_reserve),
        .req_out_parity      (req_out_parity),
        .req_out_data        (req_out_data),
        .req_out_outcome     (req_out_outcome),
        .agt_req_valid       (agt_req_valid),
        .agt_req_data        (agt_req_data),
        .agt_req_credit      (agt_req_credit),
        .agt_ocm_valid       (agt_ocm_valid),
        .agt_ocm_data        (agt_ocm_data),
        .insert_allowed      (insert_allowed),
        .none_outstanding    (none_outstanding),
        .insert              (insert),
        .insert_tag          (insert_tag),
        .outcome_push        (outcome_push),
        .outcome_granted     (outcome_granted),
        .outcome_tag         (outcome_tag),
        .outcome_sent        (outcome_sent),
        .outcome_sent_tag    (outcome_sent_tag),
        .inject_armed        (inject_armed && !inject_presp),
        .inject_mask         (request_mask),
        .inject_control      (inject_control),
        .inject_fired        (request_fired),
        .control_error       (control_error),
        .outcome_error       (outcome_error),
        .idle                (insert_idle)
    );

    // OWN REQUEST RECORDS
    wire [7:0]             answer_tag;
    wire [3:0]             answer_delay;
    wire [1:0]             answer_kind;
    wire [7:0]             launch_tag;
    wire [1:0]             launch_kind;
    wire                   records_idle;

    stop_records #(
        .N_OUT (N_OUT)
    ) u_records (
        .clk                 (clk),
        .rst                 (rst),
        .insert              (insert),
        .insert_tag          (insert_tag),
        .insert_allowed      (insert_allowed),
        .none_outstanding    (none_outstanding),
        .retire              (agt_cresp_valid),
        .retire_tag          (agt_cresp_data[7:0]),
        .retire_granted      (agt_cresp_data[8]),
        .outcome_sent        (outcome_sent),
        .outcome_tag         (outcome_sent_tag),
        .answer_tag          (answer_tag),
        .answer_delay        (answer_delay),
        .answer_kind         (answer_kind),
        .launch_tag          (launch_tag),
        .launch_kind         (launch_kind),
        .agt_ocm_back        (agt_ocm_back),
        .idle                (records_idle)
    );

    // SNOOP DELIVERY
    wire         alloc;
    wire         alloc_answered;
    wire [1:0]   alloc_code;
    wire         alloc_ok;
    wire [5:0]   alloc_index;
    wire [5:0]   read_index;
    wire         read_waiting;
    wire [3:0]   read_stamp;
    wire         answer_write;
    wire [1:0]   answer_code;
    wire [1:0]   answer_claim;
    wire         answer_error;
    wire         snoop_idle;

    stop_snoop u_snoop (
        .clk              (clk),
        .rst              (rst),
        .stop_id          (stop_id),
        .cfg_snoop_en     (cfg_snoop_en),
        .now              (cycle_count),
        .req_in_valid     (req_in_valid),
        .req_in_orig      (req_in_data[103:101]),
        .request_fixed    (request_fixed),
        .alloc            (alloc),
        .alloc_answered   (alloc_answered),
        .alloc_code       (alloc_code),
        .alloc_ok         (alloc_ok),
        .alloc_index      (alloc_index),
        .read_index       (read_index),
        .read_waiting     (read_waiting),
        .read_stamp       (read_stamp),
        .answer_write     (answer_write),
        .answer_code      (answer_code),
        .answer_claim     (answer_claim),
        .answer_error     (answer_error),
        .answer_tag       (answer_tag),
        .answer_delay     (answer_delay),
        .answer_kind      (answer_kind),
        .agt_snoop_valid  (agt_snoop_valid),
        .agt_snoop_data   (agt_snoop_data),
        .agt_snoop_handle (agt_snoop_handle),
        .agt_snoop_credit (agt_snoop_credit),
        .agt_lresp_valid  (agt_lresp_valid),
        .agt_lresp_handle (agt_lresp_handle),
        .agt_lresp_data   (agt_lresp_data),
        .agt_lresp_credit (agt_lresp_credit),
        .agt_lresp_claim  (agt_lresp_claim),
        .idle             (snoop_idle)
    );

    // IN-FLIGHT TABLE
    wire [2:0]           table_lookup_orig;
    wire [7:0]           table_lookup_tag;
    wire [IFT_DEPTH-1:0] lookup_hit;
    wire [IFT_DEPTH-1:0] fold_select;
    wire                 fold_free;
    wire [1:0]           fold_code;
    wire [1:0]           fold_claim;
    wire                 fold_error;
    wire                 fold_timeout;
    wire                 launch_free;
    wire [5:0]           launch_index;
    wire                 timeout;
    wire                 table_idle;

    stop_table #(
        .IFT_DEPTH (IFT_DEPTH)
    ) u_table (
        .clk            (clk),
        .rst            (rst),
        .test_enable    (test_enable),
        .now            (cycle_count),
        .alloc          (alloc),
        .alloc_tag      (request_fixed[100:93]),
        .alloc_orig     (request_fixed[103:101]),
        .alloc_answered (alloc_answered),
        .alloc_code     (alloc_code),
        .alloc_error    (request_double),
        .alloc_ok       (alloc_ok),
        .alloc_index    (alloc_index),
        .read_index     (read_index),
        .read_waiting   (read_waiting),
        .read_stamp     (read_stamp),
        .answer_write   (answer_write),
        .answer_index   (read_index),
        .answer_code    (answer_code),
        .answer_claim   (answer_claim),
        .answer_error   (answer_error),
        .timeout        (timeout),
        .lookup_orig    (table_lookup_orig),
        .lookup_tag     (table_lookup_tag),
        .lookup_hit     (lookup_hit),
        .fold_select    (fold_select),
        .fold_free      (fold_free),
        .fold_code      (fold_code),
        .fold_claim     (fold_claim),
        .fold_error     (fold_error),
        .fold_timeout   (fold_timeout),
        .launch_free    (launch_free),
        .launch_index   (launch_index),
        .idle           (table_idle)
    );

    // LAUNCH QUEUE
    wire        last_snooper = req_in_valid && (req_in_data[103:101] == next_stop);
    wire        launch_ready;
    wire [32:0] launch_payload;
    wire        launch_taken;
    wire        launch_idle;

    stop_launch #(
        .N_OUT (N_OUT)
    ) u_launch (
        .clk              (clk),
        .rst              (rst),
        .stop_id          (stop_id),
        .next_stop        (next_stop),
        .push             (last_snooper),
        .push_has_entry   (alloc_ok),
        .push_index       (alloc_index),
        .push_tag         (request_fixed[100:93]),
        .push_answered    (alloc_answered),
        .push_code        (alloc_ok ? alloc_code : CODE_RETRY),
        .push_error       (request_double),
        .answer_write     (answer_write),
        .answer_index     (read_index),
        .answer_code      (answer_code),
        .answer_claim     (answer_claim),
        .answer_error     (answer_error),
        .agt_lresp_valid  (agt_lresp_valid),
        .agt_lresp_handle (agt_lresp_handle),
        .agt_lresp_data   (agt_lresp_data),
        .launch_tag       (launch_tag),
        .launch_kind      (launch_kind),
        .launch_ready     (launch_ready),
        .launch_payload   (launch_payload),
        .launch_taken     (launch_taken),
        .launch_free      (launch_free),
        .launch_index     (launch_index),
        .idle             (launch_idle)
    );

    // RESPONSE MERGE
    wire        take;
    wire [27:11] take_summary;
    wire [7:0]   take_tag;
    wire        take_double;
    wire        presp_corrected;
    wire        presp_machine_check;
    wire        merge_idle;

    stop_merge #(
        .IFT_DEPTH (IFT_DEPTH)
    ) u_merge (
        .clk               (clk),
        .rst               (rst),
        .stop_id           (stop_id),
        .launch_home       (launch_home),
        .presp_in_valid    (presp_in_valid),
        .presp_in_reserve  (presp_in_reserve),
        .presp_in_parity   (presp_in_parity),
        .presp_in_data     (presp_in_data),
        .presp_out_valid   (presp_out_valid),
        .presp_out_reserve (presp_out_reserve),
        .presp_out_parity  (presp_out_parity),
        .presp_out_data    (presp_out_data),
        .lookup_orig       (table_lookup_orig),
        .lookup_tag        (table_lookup_tag),
        .lookup_hit        (lookup_hit),
        .fold_select       (fold_select),
        .fold_free         (fold_free),
        .fold_code         (fold_code),
        .fold_claim        (fold_claim),
        .fold_error        (fold_error),
        .fold_timeout      (fold_timeout),
        .launch_ready      (launch_ready),
        .launch_payload    (launch_payload),
        .launch_taken      (launch_taken),
        .take              (take),
        .take_summary      (take_summary),
        .take_tag          (take_tag),
        .take_double       (take_double),
        .inject_armed      (inject_armed && inject_presp),
        .inject_mask       (presp_mask),
        .inject_control    (inject_control),
        .inject_fired      (presp_fired),
        .corrected         (presp_corrected),
        .machine_check     (presp_machine_check),
        .idle              (merge_idle)
    );

    // COMBINED RESPONSE
    wire resolve_idle;

    stop_resolve #(
        .N_OUT (N_OUT)
    ) u_resolve (
        .clk              (clk),
        .rst              (rst),
        .stop_id          (stop_id),
        .take             (take),
        .take_summary     (take_summary),
        .take_tag         (take_tag),
        .take_double      (take_double),
        .outcome_push     (outcome_push),
        .outcome_granted  (outcome_granted),
        .outcome_tag      (outcome_tag),
        .agt_cresp_valid  (agt_cresp_valid),
        .agt_cresp_data   (agt_cresp_data),
        .agt_cresp_credit (agt_cresp_credit),
        .idle             (resolve_idle)
    );

    // STATUS
    wire request_corrected     = req_in_valid && request_single;
    wire request_machine_check = (req_in_valid && (request_double || (request_single && request_field)))
                                 || control_error || outcome_error;

    always @(posedge clk) begin
        if (rst) begin
            sts_ce <= 1'b0;
            sts_mce <= 1'b0;
            sts_timeout <= 1'b0;
        end else begin
            sts_ce <= request_corrected || presp_corrected;
            sts_mce <= request_machine_check || presp_machine_check;
            sts_timeout <= timeout;
        end
    end

    assign idle = insert_idle && records_idle && snoop_idle && table_idle && launch_idle
                  && merge_idle && resolve_idle;

endmodule
