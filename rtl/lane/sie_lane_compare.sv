// ==========================================================================
// sie_lane_compare.sv: all-pairs window compare, match count, accumulate
// ==========================================================================

module sie_lane_compare #(
    parameter int WINDOW_IDS = 8
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    input  logic                     pair_valid,
    input  logic                     pair_final,
    input  logic                     pair_half,
    input  logic                     pair_epoch,
    input  logic                     pair_error,
    input  logic [WINDOW_IDS*32-1:0] window_a_ids,
    input  logic [WINDOW_IDS-1:0]    window_a_mask,
    input  logic [WINDOW_IDS*32-1:0] window_b_ids,
    input  logic [WINDOW_IDS-1:0]    window_b_mask,

    output logic                     idle,
    output logic                     result_valid,
    output logic                     result_half,
    output logic                     result_epoch,
    output logic                     result_error,
    output logic [9:0]               result_count
);

    localparam int WINDOW_BITS = WINDOW_IDS * 32;

    // ----------------------------------------------------------------------
    // Window copy
    // ----------------------------------------------------------------------

    // The copy takes the 512-bit fan-out to the comparators off the loop's
    // window registers. Its clock runs only while a merge presents pairs.
    logic clk_copy;

    sie_clock_gate u_copy_gate (
        .clk       (clk),
        .enable    (pair_valid),
        .scan_en   (scan_en),
        .clk_gated (clk_copy)
    );

    logic [WINDOW_BITS-1:0] copy_a_ids;
    logic [WINDOW_IDS-1:0]  copy_a_mask;
    logic [WINDOW_BITS-1:0] copy_b_ids;
    logic [WINDOW_IDS-1:0]  copy_b_mask;

    always_ff @(posedge clk_copy) begin
        copy_a_ids  <= window_a_ids;
        copy_a_mask <= window_a_mask;
        copy_b_ids  <= window_b_ids;
        copy_b_mask <= window_b_mask;
    end

    logic copy_valid;
    logic copy_final;
    logic copy_half;
    logic copy_epoch;
    logic copy_error;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            copy_valid <= 1'b0;
            copy_final <= 1'b0;
            copy_half  <= 1'b0;
            copy_epoch <= 1'b0;
            copy_error <= 1'b0;
        end else begin
            copy_valid <= pair_valid;
            copy_final <= pair_final;
            copy_half  <= pair_half;
            copy_epoch <= pair_epoch;
            copy_error <= pair_error;
        end
    end

    // ----------------------------------------------------------------------
    // Stage 1: all-pairs equality
    // ----------------------------------------------------------------------

    // Lists are strictly increasing, so each ID of list a matches at most
    // one ID of list b and a row reduces to one bit.
    logic [WINDOW_IDS-1:0] row_match;

    always_comb begin
        for (int i = 0; i < WINDOW_IDS; i++) begin
            row_match[i] = 1'b0;
            for (int j = 0; j < WINDOW_IDS; j++) begin
                row_match[i] = row_match[i]
                             | ((copy_a_ids[i*32 +: 32] == copy_b_ids[j*32 +: 32]) & copy_b_mask[j]);
            end
            row_match[i] = row_match[i] & copy_a_mask[i] & copy_valid;
        end
    end

    logic [WINDOW_IDS-1:0] match_rows;
    logic                  match_final;
    logic                  match_half;
    logic                  match_epoch;
    logic                  match_error;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            match_rows  <= '0;
            match_final <= 1'b0;
            match_half  <= 1'b0;
            match_epoch <= 1'b0;
            match_error <= 1'b0;
        end else begin
            match_rows  <= row_match;
            match_final <= copy_final;
            match_half  <= copy_half;
            match_epoch <= copy_epoch;
            match_error <= copy_error;
        end
    end

    // ----------------------------------------------------------------------
    // Stage 2: match count
    // ----------------------------------------------------------------------

    logic [3:0] row_count;

    always_comb begin
        row_count = 4'd0;
        for (int i = 0; i < WINDOW_IDS; i++) begin
            row_count = row_count + 4'(match_rows[i]);
        end
    end

    logic [3:0] pair_count;
    logic       count_final;
    logic       count_half;
    logic       count_epoch;
    logic       count_error;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_count  <= 4'd0;
            count_final <= 1'b0;
            count_half  <= 1'b0;
            count_epoch <= 1'b0;
            count_error <= 1'b0;
        end else begin
            pair_count  <= row_count;
            count_final <= match_final;
            count_half  <= match_half;
            count_epoch <= match_epoch;
            count_error <= match_error;
        end
    end

    // ----------------------------------------------------------------------
    // Stage 3: accumulate
    // ----------------------------------------------------------------------

    logic [9:0] total;
    logic [9:0] sum;
    logic       clk_result;

    assign sum = total + 10'(pair_count);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            total        <= 10'd0;
            result_valid <= 1'b0;
        end else begin
            result_valid <= count_final;
            if (count_final) begin
                total <= 10'd0;
            end else begin
                total <= sum;
            end
        end
    end

    sie_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (count_final || !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_result)
    );

    always_ff @(posedge clk_result) begin
        if (!rst_n) begin
            result_half  <= 1'b0;
            result_epoch <= 1'b0;
            result_error <= 1'b0;
            result_count <= 10'd0;
        end else begin
            result_half  <= count_half;
            result_epoch <= count_epoch;
            result_error <= count_error;
            result_count <= sum;
        end
    end

    assign idle = !copy_final && !match_final && !count_final;

endmodule
