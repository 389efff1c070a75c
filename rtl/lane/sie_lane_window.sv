// ==========================================================================
// sie_lane_window.sv: one list's window, prefetch and read pointer
// ==========================================================================

module sie_lane_window #(
    parameter int WINDOW_IDS = 8
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,

    input  logic                         start,
    input  logic [9:0]                   length,
    input  logic                         step,
    input  logic                         finish,

    output logic                         read_enable,
    output logic [5:0]                   read_address,
    input  logic [255:0]                 read_data,

    output logic [WINDOW_IDS*32-1:0]     window_ids,
    output logic [WINDOW_IDS-1:0]        window_mask,
    output logic [31:0]                  window_tail,
    output logic                         window_last
);

    localparam int WINDOW_BITS   = WINDOW_IDS * 32;
    localparam int WORD_SHIFT    = (WINDOW_IDS == 4) ? 1 : 0;
    localparam int POINTER_BITS  = $clog2(512 / WINDOW_IDS + 4);
    localparam int POSITION_BITS = $clog2(WINDOW_IDS);

    // ----------------------------------------------------------------------
    // Task shape
    // ----------------------------------------------------------------------

    logic [9:0]               length_minus_one;
    logic [POINTER_BITS-1:0]  last_window;
    logic [POSITION_BITS-1:0] last_position;
    logic                     clk_shape;

    assign length_minus_one = length - 10'd1;

    sie_clock_gate u_shape_gate (
        .clk       (clk),
        .enable    (start || !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_shape)
    );

    always_ff @(posedge clk_shape) begin
        if (!rst_n) begin
            last_window   <= '0;
            last_position <= '0;
        end else begin
            last_window   <= POINTER_BITS'(length_minus_one >> POSITION_BITS);
            last_position <= length_minus_one[POSITION_BITS-1:0];
        end
    end

    // ----------------------------------------------------------------------
    // Read pointer
    // ----------------------------------------------------------------------

    // Window w sits in the loop, w+1 in the prefetch and w+2 in the memory
    // output. The memory address is the advanced or held pointer chosen by
    // step, so the read of w+3 is latched at the advance edge itself.
    logic [POINTER_BITS-1:0] hold_pointer;
    logic [POINTER_BITS-1:0] step_pointer;
    logic [POINTER_BITS-1:0] read_window;
    logic                    clk_pointer;

    // Copies of hold_pointer[0] for the window register's select: one for
    // each quarter of the IDs and one for mask, tail and last. They load as
    // the original does, and split its fan-out of 297 selects five ways.
    logic [3:0]              parity_ids;
    logic                    parity_fields;

    assign read_window  = step ? step_pointer : hold_pointer;
    assign read_enable  = start | step;
    assign read_address = read_window[WORD_SHIFT +: 6];

    // The loop's advance decision drives this enable and the window
    // register's, so the gates' setup, at their earlier clock pins, joins
    // the loop's timing.
    sie_clock_gate u_pointer_gate (
        .clk       (clk),
        .enable    (step || finish || !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_pointer)
    );

    always_ff @(posedge clk_pointer) begin
        if (!rst_n || finish) begin
            hold_pointer  <= '0;
            step_pointer  <= POINTER_BITS'(1);
            parity_ids    <= 4'b0000;
            parity_fields <= 1'b0;
        end else begin
            hold_pointer  <= step_pointer;
            step_pointer  <= step_pointer + POINTER_BITS'(1);
            parity_ids    <= {4{step_pointer[0]}};
            parity_fields <= step_pointer[0];
        end
    end

    // ----------------------------------------------------------------------
    // Landing word format
    // ----------------------------------------------------------------------

    logic                    land_valid;
    logic [POINTER_BITS-1:0] land_window;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            land_valid  <= 1'b0;
            land_window <= '0;
        end else begin
            land_valid <= read_enable;
            if (read_enable) begin
                land_window <= read_window;
            end
        end
    end

    logic [WINDOW_BITS-1:0] land_ids;
    logic                   land_last;
    logic [WINDOW_IDS-1:0]  land_mask;
    logic [31:0]            land_tail;

    if (WORD_SHIFT == 1) begin : g_half_word
        assign land_ids = land_window[0] ? read_data[255:128] : read_data[127:0];
    end else begin : g_full_word
        assign land_ids = read_data;
    end

    assign land_last = (land_window == last_window);

    always_comb begin
        for (int i = 0; i < WINDOW_IDS; i++) begin
            land_mask[i] = !land_last || (POSITION_BITS'(i) <= last_position);
        end
    end

    assign land_tail = land_last ? land_ids[last_position*32 +: 32] : land_ids[WINDOW_BITS-32 +: 32];

    // ----------------------------------------------------------------------
    // Two-entry prefetch
    // ----------------------------------------------------------------------

    // Entry k holds the windows of parity k, so a landing never meets the
    // entry that the window loads from on the same edge.
    logic [WINDOW_BITS-1:0] entry_ids  [2];
    logic [WINDOW_IDS-1:0]  entry_mask [2];
    logic [31:0]            entry_tail [2];
    logic                   entry_last [2];

    for (genvar k = 0; k < 2; k++) begin : g_entry
        logic                   clk_entry;
        logic [WINDOW_BITS-1:0] ids;
        logic [WINDOW_IDS-1:0]  mask;
        logic [31:0]            tail;
        logic                   last;

        sie_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (land_valid && (land_window[0] == 1'(k))),
            .scan_en   (scan_en),
            .clk_gated (clk_entry)
        );

        always_ff @(posedge clk_entry) begin
            ids  <= land_ids;
            mask <= land_mask;
            tail <= land_tail;
            last <= land_last;
        end

        assign entry_ids[k]  = ids;
        assign entry_mask[k] = mask;
        assign entry_tail[k] = tail;
        assign entry_last[k] = last;
    end

    // ----------------------------------------------------------------------
    // Window register
    // ----------------------------------------------------------------------

    // The window loads the entry that the held pointer does not name.
    localparam int QUARTER_BITS = WINDOW_BITS / 4;

    logic [3:0] next_entry_ids;
    logic       next_entry_fields;
    logic       clk_window;

    assign next_entry_ids    = ~parity_ids;
    assign next_entry_fields = !parity_fields;

    sie_clock_gate u_window_gate (
        .clk       (clk),
        .enable    (step),
        .scan_en   (scan_en),
        .clk_gated (clk_window)
    );

    always_ff @(posedge clk_window) begin
        for (int q = 0; q < 4; q++) begin
            window_ids[q*QUARTER_BITS +: QUARTER_BITS] <= entry_ids[next_entry_ids[q]][q*QUARTER_BITS +: QUARTER_BITS];
        end
        window_mask <= entry_mask[next_entry_fields];
        window_tail <= entry_tail[next_entry_fields];
        window_last <= entry_last[next_entry_fields];
    end

endmodule
