// ==========================================================================
// sie_lane_merge.sv: window merge loop of a merge task
// ==========================================================================

module sie_lane_merge #(
    parameter int WINDOW_IDS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         start,
    input  logic         start_half,
    input  logic         start_epoch,
    input  logic         start_error,
    input  logic         start_empty,
    input  logic [9:0]   start_length_a,
    input  logic [9:0]   start_length_b,
    output logic         ready,
    output logic         drained,

    output logic         read_a_enable,
    output logic         read_a_half,
    output logic [5:0]   read_a_address,
    input  logic [255:0] read_a_data,
    output logic         read_b_enable,
    output logic         read_b_half,
    output logic [5:0]   read_b_address,
    input  logic [255:0] read_b_data,

    output logic         result_valid,
    output logic         result_half,
    output logic         result_epoch,
    output logic         result_error,
    output logic [9:0]   result_count
);

    if (WINDOW_IDS != 4 && WINDOW_IDS != 8) begin : g_window_check
        $fatal(1, "WINDOW_IDS must be 4 or 8");
    end

    // ----------------------------------------------------------------------
    // Task state
    // ----------------------------------------------------------------------

    logic       start_read;
    logic       start_token;
    logic [1:0] fill_count;
    logic       fill_step;
    logic       running;
    logic       task_half;
    logic       task_epoch;
    logic       done;

    assign start_read  = start && !start_error && !start_empty;
    assign start_token = start && (start_error || start_empty);
    assign fill_step   = (fill_count != 2'd0);
    assign ready       = !running && !fill_step;

    // Two forced steps after the first read fill the prefetch and the window.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_count <= 2'd0;
            running    <= 1'b0;
        end else begin
            if (start_read) begin
                fill_count <= 2'd2;
            end else if (fill_step) begin
                fill_count <= fill_count - 2'd1;
            end

            if (fill_count == 2'd1) begin
                running <= 1'b1;
            end else if (done) begin
                running <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            task_half  <= 1'b0;
            task_epoch <= 1'b0;
        end else if (start_read) begin
            task_half  <= start_half;
            task_epoch <= start_epoch;
        end
    end

    // ----------------------------------------------------------------------
    // Lists
    // ----------------------------------------------------------------------

    logic                    step_a;
    logic                    step_b;
    logic [WINDOW_IDS*32-1:0] window_a_ids;
    logic [WINDOW_IDS-1:0]   window_a_mask;
    logic [31:0]             window_a_tail;
    logic                    window_a_last;
    logic [WINDOW_IDS*32-1:0] window_b_ids;
    logic [WINDOW_IDS-1:0]   window_b_mask;
    logic [31:0]             window_b_tail;
    logic                    window_b_last;

    sie_lane_window #(
        .WINDOW_IDS (WINDOW_IDS)
    ) u_window_a (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (start_read),
        .length       (start_length_a),
        .step         (step_a),
        .finish       (done),
        .read_enable  (read_a_enable),
        .read_address (read_a_address),
        .read_data    (read_a_data),
        .window_ids   (window_a_ids),
        .window_mask  (window_a_mask),
        .window_tail  (window_a_tail),
        .window_last  (window_a_last)
    );

    sie_lane_window #(
        .WINDOW_IDS (WINDOW_IDS)
    ) u_window_b (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .start        (start_read),
        .length       (start_length_b),
        .step         (step_b),
        .finish       (done),
        .read_enable  (read_b_enable),
        .read_address (read_b_address),
        .read_data    (read_b_data),
        .window_ids   (window_b_ids),
        .window_mask  (window_b_mask),
        .window_tail  (window_b_tail),
        .window_last  (window_b_last)
    );

    // The staging read data select follows the task's half, which is
    // stable from the first read to the last landing.
    assign read_a_half = start_read ? start_half : task_half;
    assign read_b_half = start_read ? start_half : task_half;

    // ----------------------------------------------------------------------
    // Window loop
    // ----------------------------------------------------------------------

    // Single-cycle loop: tail compare, advance select, then the window and
    // pointer registers and the staging address. Nothing else may join it.
    logic tail_less;
    logic tail_equal;
    logic advance_a;
    logic advance_b;

    assign tail_less  = (window_a_tail < window_b_tail);
    assign tail_equal = (window_a_tail == window_b_tail);
    assign advance_a  = running && (tail_less || tail_equal);
    assign advance_b  = running && !tail_less;
    assign done       = (advance_a && window_a_last) || (advance_b && window_b_last);
    assign step_a     = fill_step || advance_a;
    assign step_b     = fill_step || advance_b;

    // ----------------------------------------------------------------------
    // Compare pipeline
    // ----------------------------------------------------------------------

    logic pair_final;
    logic pair_half;
    logic pair_epoch;
    logic compare_idle;

    assign pair_final = done || start_token;
    assign pair_half  = start_token ? start_half : task_half;
    assign pair_epoch = start_token ? start_epoch : task_epoch;

    sie_lane_compare #(
        .WINDOW_IDS (WINDOW_IDS)
    ) u_compare (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .pair_valid    (running),
        .pair_final    (pair_final),
        .pair_half     (pair_half),
        .pair_epoch    (pair_epoch),
        .pair_error    (start_token && start_error),
        .window_a_ids  (window_a_ids),
        .window_a_mask (window_a_mask),
        .window_b_ids  (window_b_ids),
        .window_b_mask (window_b_mask),
        .idle          (compare_idle),
        .result_valid  (result_valid),
        .result_half   (result_half),
        .result_epoch  (result_epoch),
        .result_error  (result_error),
        .result_count  (result_count)
    );

    assign drained = ready && compare_idle;

endmodule
