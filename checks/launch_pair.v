// Launch queue and response merge of one rail, joined as in stop_rail, with every other input free.
module launch_pair #(
    parameter IFT_DEPTH = 48
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire [2:0]           stop_id,

    // LAUNCH QUEUE
    input  wire                 push,
    input  wire                 push_has_entry,
    input  wire [5:0]           push_index,
    input  wire [7:0]           push_tag,
    input  wire                 push_answered,
    input  wire [1:0]           push_code,
    input  wire                 push_error,
    input  wire                 answer_write,
    input  wire [5:0]           answer_index,
    input  wire [1:0]           answer_code,
    input  wire [1:0]           answer_claim,
    input  wire                 answer_error,
    input  wire                 agt_lresp_valid,
    input  wire [5:0]           agt_lresp_handle,
    input  wire [11:0]          agt_lresp_data,
    output wire [7:0]           launch_tag,
    input  wire [1:0]           launch_kind,
    output wire                 launch_free,
    output wire [5:0]           launch_index,
    output wire                 launch_idle,

    // RESPONSE MERGE
    input  wire                 launch_home,
    input  wire                 presp_in_valid,
    input  wire                 presp_in_reserve,
    input  wire                 presp_in_parity,
    input  wire [39:0]          presp_in_data,
    output wire                 presp_out_valid,
    output wire                 presp_out_reserve,
    output wire                 presp_out_parity,
    output wire [39:0]          presp_out_data,
    output wire [2:0]           lookup_orig,
    output wire [7:0]           lookup_tag,
    input  wire [IFT_DEPTH-1:0] lookup_hit,
    output wire [IFT_DEPTH-1:0] fold_select,
    output wire                 fold_free,
    input  wire [1:0]           fold_code,
    input  wire [1:0]           fold_claim,
    input  wire                 fold_error,
    input  wire                 fold_timeout,
    output wire                 take,
    output wire [27:11]         take_summary,
    output wire [7:0]           take_tag,
    output wire                 take_double,
    input  wire                 inject_armed,
    input  wire [39:0]          inject_mask,
    input  wire                 inject_control,
    output wire                 inject_fired,
    output wire                 corrected,
    output wire                 machine_check,
    output wire                 merge_idle
);

    localparam N_OUT = IFT_DEPTH / 8;

    wire [2:0]  next_stop = stop_id + 3'd1;
    wire        launch_ready;
    wire [32:0] launch_payload;
    wire        launch_taken;

    stop_launch #(
        .N_OUT (N_OUT)
    ) u_launch (
        .clk              (clk),
        .rst              (rst),
        .stop_id          (stop_id),
        .next_stop        (next_stop),
        .push             (push),
        .push_has_entry   (push_has_entry),
        .push_index       (push_index),
        .push_tag         (push_tag),
        .push_answered    (push_answered),
        .push_code        (push_code),
        .push_error       (push_error),
        .answer_write     (answer_write),
        .answer_index     (answer_index),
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
        .lookup_orig       (lookup_orig),
        .lookup_tag        (lookup_tag),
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
        .inject_armed      (inject_armed),
        .inject_mask       (inject_mask),
        .inject_control    (inject_control),
        .inject_fired      (inject_fired),
        .corrected         (corrected),
        .machine_check     (machine_check),
        .idle              (merge_idle)
    );

endmodule
