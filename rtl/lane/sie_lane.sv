// ==========================================================================
// sie_lane.sv: lane partition, list staging, merge and probe
// ==========================================================================

module sie_lane #(
    parameter int WINDOW_IDS = 8
) (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [2:0]   scan_in,
    output logic [2:0]   scan_out,

    input  logic         stage_valid,
    input  logic         stage_half,
    input  logic         stage_list,
    input  logic [5:0]   stage_addr,
    input  logic [255:0] stage_data,

    input  logic         task_valid,
    input  logic         task_half,
    input  logic         task_probe,
    input  logic [9:0]   task_len_a,
    input  logic [9:0]   task_len_b,
    input  logic [1:0]   task_slot,
    input  logic [31:0]  task_base,
    input  logic         task_epoch,

    output logic         probe_req_valid,
    output logic [1:0]   probe_req_slot,
    output logic [15:0]  probe_req_index,
    input  logic         probe_credit,
    input  logic         probe_rsp_valid,
    input  logic         probe_rsp_hit,

    output logic         count_valid,
    output logic         count_half,
    output logic [9:0]   count_value,
    output logic         count_error,
    output logic         count_epoch
);

    if (WINDOW_IDS != 4 && WINDOW_IDS != 8) begin : g_window_check
        $fatal(1, "WINDOW_IDS must be 4 or 8");
    end

    // Chains are stitched in layout, so the RTL leaves them open.
    assign scan_out = 3'b000;

    // ----------------------------------------------------------------------
    // Reset
    // ----------------------------------------------------------------------

    // The pin is registered once like every other input. In test mode the
    // pin drives the reset directly so that scan controls it.
    logic rst_pin_q;
    logic rst_n;

    always_ff @(posedge clk_core) begin
        rst_pin_q <= rst_core_n;
    end

    assign rst_n = test_mode ? rst_core_n : rst_pin_q;

    // ----------------------------------------------------------------------
    // Input registers
    // ----------------------------------------------------------------------

    logic         stage_valid_q;
    logic         stage_half_q;
    logic         stage_list_q;
    logic [5:0]   stage_addr_q;
    logic [255:0] stage_data_q;

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            stage_valid_q <= 1'b0;
            stage_half_q  <= 1'b0;
            stage_list_q  <= 1'b0;
        end else begin
            stage_valid_q <= stage_valid;
            stage_half_q  <= stage_half;
            stage_list_q  <= stage_list;
        end
    end

    always_ff @(posedge clk_core) begin
        stage_addr_q <= stage_addr;
        stage_data_q <= stage_data;
    end

    logic        task_valid_q;
    logic        task_half_q;
    logic        task_probe_q;
    logic [9:0]  task_len_a_q;
    logic [9:0]  task_len_b_q;
    logic [1:0]  task_slot_q;
    logic [31:0] task_base_q;
    logic        task_epoch_q;

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            task_valid_q <= 1'b0;
            task_half_q  <= 1'b0;
            task_probe_q <= 1'b0;
            task_len_a_q <= 10'd0;
            task_len_b_q <= 10'd0;
            task_slot_q  <= 2'd0;
            task_epoch_q <= 1'b0;
        end else begin
            task_valid_q <= task_valid;
            task_half_q  <= task_half;
            task_probe_q <= task_probe;
            task_len_a_q <= task_len_a;
            task_len_b_q <= task_len_b;
            task_slot_q  <= task_slot;
            task_epoch_q <= task_epoch;
        end
    end

    always_ff @(posedge clk_core) begin
        task_base_q <= task_base;
    end

    logic probe_credit_q;
    logic probe_rsp_valid_q;
    logic probe_rsp_hit_q;

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            probe_credit_q    <= 1'b0;
            probe_rsp_valid_q <= 1'b0;
            probe_rsp_hit_q   <= 1'b0;
        end else begin
            probe_credit_q    <= probe_credit;
            probe_rsp_valid_q <= probe_rsp_valid;
            probe_rsp_hit_q   <= probe_rsp_hit;
        end
    end

    // ----------------------------------------------------------------------
    // Task control
    // ----------------------------------------------------------------------

    logic        merge_ready;
    logic        merge_drained;
    logic        probe_ready;
    logic        merge_start;
    logic        probe_start;
    logic        start_half;
    logic        start_epoch;
    logic        start_error;
    logic        start_empty;
    logic [9:0]  start_len_a;
    logic [9:0]  start_len_b;
    logic [1:0]  start_slot;
    logic [31:0] start_base;

    logic        merge_result_valid;
    logic        merge_result_half;
    logic        merge_result_epoch;
    logic        merge_result_error;
    logic [9:0]  merge_result_count;
    logic        probe_result_valid;
    logic        probe_result_half;
    logic        probe_result_epoch;
    logic [9:0]  probe_result_count;

    logic        count_valid_d;
    logic        count_half_d;
    logic [9:0]  count_value_d;
    logic        count_error_d;
    logic        count_epoch_d;

    sie_lane_control u_control (
        .clk                (clk_core),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .task_valid         (task_valid_q),
        .task_half          (task_half_q),
        .task_probe         (task_probe_q),
        .task_len_a         (task_len_a_q),
        .task_len_b         (task_len_b_q),
        .task_slot          (task_slot_q),
        .task_base          (task_base_q),
        .task_epoch         (task_epoch_q),
        .merge_ready        (merge_ready),
        .merge_drained      (merge_drained),
        .probe_ready        (probe_ready),
        .merge_start        (merge_start),
        .probe_start        (probe_start),
        .start_half         (start_half),
        .start_epoch        (start_epoch),
        .start_error        (start_error),
        .start_empty        (start_empty),
        .start_len_a        (start_len_a),
        .start_len_b        (start_len_b),
        .start_slot         (start_slot),
        .start_base         (start_base),
        .merge_result_valid (merge_result_valid),
        .merge_result_half  (merge_result_half),
        .merge_result_epoch (merge_result_epoch),
        .merge_result_error (merge_result_error),
        .merge_result_count (merge_result_count),
        .probe_result_valid (probe_result_valid),
        .probe_result_half  (probe_result_half),
        .probe_result_epoch (probe_result_epoch),
        .probe_result_count (probe_result_count),
        .count_valid        (count_valid_d),
        .count_half         (count_half_d),
        .count_value        (count_value_d),
        .count_error        (count_error_d),
        .count_epoch        (count_epoch_d)
    );

    // ----------------------------------------------------------------------
    // List staging
    // ----------------------------------------------------------------------

    logic         read_a_enable;
    logic         read_a_half;
    logic [5:0]   read_a_address;
    logic [255:0] read_a_data;
    logic         read_b_enable;
    logic         read_b_half;
    logic [5:0]   read_b_address;
    logic [255:0] read_b_data;
    logic         probe_read_enable;
    logic         probe_read_half;
    logic [5:0]   probe_read_address;
    logic [255:0] probe_read_data;

    sie_lane_staging u_staging (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .stage_valid    (stage_valid_q),
        .stage_half     (stage_half_q),
        .stage_list     (stage_list_q),
        .stage_addr     (stage_addr_q),
        .stage_data     (stage_data_q),
        .read_a_enable  (read_a_enable),
        .read_a_half    (read_a_half),
        .read_a_address (read_a_address),
        .read_a_data    (read_a_data),
        .read_b_enable  (read_b_enable),
        .read_b_half    (read_b_half),
        .read_b_address (read_b_address),
        .read_b_data    (read_b_data),
        .probe_enable   (probe_read_enable),
        .probe_half     (probe_read_half),
        .probe_address  (probe_read_address),
        .probe_data     (probe_read_data)
    );

    // ----------------------------------------------------------------------
    // Window merge
    // ----------------------------------------------------------------------

    sie_lane_merge #(
        .WINDOW_IDS (WINDOW_IDS)
    ) u_merge (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .start          (merge_start),
        .start_half     (start_half),
        .start_epoch    (start_epoch),
        .start_error    (start_error),
        .start_empty    (start_empty),
        .start_length_a (start_len_a),
        .start_length_b (start_len_b),
        .ready          (merge_ready),
        .drained        (merge_drained),
        .read_a_enable  (read_a_enable),
        .read_a_half    (read_a_half),
        .read_a_address (read_a_address),
        .read_a_data    (read_a_data),
        .read_b_enable  (read_b_enable),
        .read_b_half    (read_b_half),
        .read_b_address (read_b_address),
        .read_b_data    (read_b_data),
        .result_valid   (merge_result_valid),
        .result_half    (merge_result_half),
        .result_epoch   (merge_result_epoch),
        .result_error   (merge_result_error),
        .result_count   (merge_result_count)
    );

    // ----------------------------------------------------------------------
    // Probe unit
    // ----------------------------------------------------------------------

    logic        request_valid;
    logic [1:0]  request_slot;
    logic [15:0] request_index;

    sie_lane_probe u_probe (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .start          (probe_start),
        .start_half     (start_half),
        .start_epoch    (start_epoch),
        .start_slot     (start_slot),
        .start_base     (start_base),
        .start_length   (start_len_b),
        .ready          (probe_ready),
        .read_enable    (probe_read_enable),
        .read_half      (probe_read_half),
        .read_address   (probe_read_address),
        .read_data      (probe_read_data),
        .credit_return  (probe_credit_q),
        .response_valid (probe_rsp_valid_q),
        .response_hit   (probe_rsp_hit_q),
        .request_valid  (request_valid),
        .request_slot   (request_slot),
        .request_index  (request_index),
        .result_valid   (probe_result_valid),
        .result_half    (probe_result_half),
        .result_epoch   (probe_result_epoch),
        .result_count   (probe_result_count)
    );

    // ----------------------------------------------------------------------
    // Output registers
    // ----------------------------------------------------------------------

    logic clk_request;
    logic clk_count;

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            probe_req_valid <= 1'b0;
        end else begin
            probe_req_valid <= request_valid;
        end
    end

    sie_clock_gate u_request_gate (
        .clk       (clk_core),
        .enable    (request_valid || !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_request)
    );

    always_ff @(posedge clk_request) begin
        if (!rst_n) begin
            probe_req_slot  <= 2'd0;
            probe_req_index <= 16'd0;
        end else begin
            probe_req_slot  <= request_slot;
            probe_req_index <= request_index;
        end
    end

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            count_valid <= 1'b0;
        end else begin
            count_valid <= count_valid_d;
        end
    end

    sie_clock_gate u_count_gate (
        .clk       (clk_core),
        .enable    (count_valid_d || !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_count)
    );

    always_ff @(posedge clk_count) begin
        if (!rst_n) begin
            count_half  <= 1'b0;
            count_value <= 10'd0;
            count_error <= 1'b0;
            count_epoch <= 1'b0;
        end else begin
            count_half  <= count_half_d;
            count_value <= count_value_d;
            count_error <= count_error_d;
            count_epoch <= count_epoch_d;
        end
    end

endmodule
