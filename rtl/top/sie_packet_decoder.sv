// ==========================================================================
// sie_packet_decoder.sv: packet decode, length check and messages
// ==========================================================================

module sie_packet_decoder (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         read_valid,
    input  logic [3:0]   read_type,
    input  logic         read_hub,
    input  logic [31:0]  read_word1,
    input  logic [31:0]  read_word2,
    input  logic [15:0]  read_len_a,
    input  logic [15:0]  read_len_b,
    input  logic         read_last,
    output logic         read_take,
    input  logic         fabric_abort,

    input  logic [9:0]   degree_threshold,
    input  logic [31:0]  read_value,
    input  logic         read_known,
    input  logic         read_only,
    output logic         config_write,
    output logic [7:0]   config_address,
    output logic [31:0]  config_data,
    output logic [3:0]   valid_clear,
    output logic [3:0]   valid_set,

    input  logic         lane_free,
    input  logic         slot_found,
    input  logic [3:0]   slot_idle,
    output logic [31:0]  task_hub,
    output logic         task_probe,
    output logic [9:0]   task_len_a,
    output logic [9:0]   task_len_b,
    output logic [6:0]   task_beats_a,
    output logic         task_alloc,
    output logic         task_reject,
    output logic         task_start,
    output logic         task_abort,
    output logic         stage_beat,

    input  logic         tasks_idle,
    input  logic         flush_pending,
    input  logic         message_space,
    input  logic [7:0]   open_epoch,
    output logic         task_issue,
    output logic         flush,
    output logic         message_valid,
    output logic [1:0]   message_user,
    output logic         message_flag,
    output logic [39:0]  message_data,

    output logic         fill_valid,
    output logic [1:0]   fill_slot,
    output logic [7:0]   fill_word
);

    localparam logic [3:0] TYPE_TASK  = 4'd1;
    localparam logic [3:0] TYPE_FILL  = 4'd2;
    localparam logic [3:0] TYPE_WRITE = 4'd3;
    localparam logic [3:0] TYPE_READ  = 4'd4;
    localparam logic [3:0] TYPE_FLUSH = 4'd5;

    localparam logic [3:0] CODE_UNKNOWN_TYPE    = 4'd1;
    localparam logic [3:0] CODE_ENDS_EARLY      = 4'd2;
    localparam logic [3:0] CODE_RUNS_LONG       = 4'd3;
    localparam logic [3:0] CODE_UNKNOWN_ADDRESS = 4'd4;
    localparam logic [3:0] CODE_READ_ONLY       = 4'd5;

    localparam logic [1:0] USER_READ_BACK = 2'd1;
    localparam logic [1:0] USER_ERROR     = 2'd2;

    typedef enum logic [2:0] {
        S_HEAD,
        S_DECODE,
        S_ACT,
        S_DATA,
        S_MESSAGE,
        S_DROP
    } state_t;

    state_t state;
    state_t state_next;

    // Header fields
    logic        clk_header;
    logic        header_load;
    logic [3:0]  header_type;
    logic        header_hub;
    logic [31:0] header_word1;
    logic [31:0] header_word2;
    logic [15:0] header_len_a;
    logic [15:0] header_len_b;
    logic        header_last;

    // Decoded header
    logic        clk_decode;
    logic [13:0] beats_a;
    logic [13:0] beats_b;
    logic        decoded_task;
    logic        decoded_fill;
    logic        decoded_write;
    logic        decoded_read;
    logic        decoded_flush;
    logic        decoded_len_error;
    logic        decoded_no_data;
    logic [14:0] decoded_beats;
    logic [6:0]  decoded_beats_a;

    // Packet progress
    logic        clk_progress;
    logic        clk_message;
    logic [14:0] remaining;
    logic [7:0]  data_index;
    logic        destination_stage;
    logic        destination_fill;
    logic        aborted;
    logic        drop_owed;
    logic        long_owed;
    logic [1:0]  pending_user;
    logic        pending_flag;
    logic [39:0] pending_data;

    // Decisions of this cycle
    logic        cut_at_header;
    logic        write_waits;
    logic        last_expected;
    logic        load_message;
    logic [1:0]  load_user;
    logic [40:0] load_data;
    logic        enter_data;
    logic        set_drop_owed;
    logic        set_long_owed;
    logic        message_sent;
    logic [7:0]  report_epoch;

    // Messages carry bit 63 and bits 39:0 of result_tdata; the rest is 0
    function automatic logic [40:0] error_report(input logic [3:0] code,
                                                 input logic [3:0] packet_type);
        return {33'd0, packet_type, code};
    endfunction

    // ----------------------------------------------------------------------
    // Header register
    // ----------------------------------------------------------------------

    assign header_load = state == S_HEAD && read_valid;

    sie_clock_gate u_header_gate (
        .clk       (clk),
        .enable    (header_load),
        .scan_en   (scan_en),
        .clk_gated (clk_header)
    );

    always_ff @(posedge clk_header) begin
        header_type  <= read_type;
        header_hub   <= read_hub;
        header_word1 <= read_word1;
        header_word2 <= read_word2;
        header_len_a <= read_len_a;
        header_len_b <= read_len_b;
        header_last  <= read_last;
    end

    // ----------------------------------------------------------------------
    // Decode
    // ----------------------------------------------------------------------

    assign beats_a = 14'((17'(header_len_a) + 17'd7) >> 3);
    assign beats_b = 14'((17'(header_len_b) + 17'd7) >> 3);

    sie_clock_gate u_decode_gate (
        .clk       (clk),
        .enable    (state == S_DECODE || !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_decode)
    );

    always_ff @(posedge clk_decode) begin
        if (!rst_n) begin
            decoded_task  <= 1'b0;
            decoded_fill  <= 1'b0;
            decoded_write <= 1'b0;
            decoded_read  <= 1'b0;
            decoded_flush <= 1'b0;
        end else begin
            decoded_task  <= header_type == TYPE_TASK;
            decoded_fill  <= header_type == TYPE_FILL;
            decoded_write <= header_type == TYPE_WRITE;
            decoded_read  <= header_type == TYPE_READ;
            decoded_flush <= header_type == TYPE_FLUSH;
        end
    end

    // A probe task's list a length is not part of the packet
    always_ff @(posedge clk_decode) begin
        decoded_len_error <= (!header_hub && header_len_a > 16'(degree_threshold))
                           || header_len_b > 16'(degree_threshold);
        decoded_beats_a   <= beats_a[6:0];
        if (header_type == TYPE_FILL) begin
            decoded_beats   <= 15'd256;
            decoded_no_data <= 1'b0;
        end else if (header_type == TYPE_TASK && header_hub) begin
            decoded_beats   <= 15'(beats_b);
            decoded_no_data <= header_len_b == 16'd0;
        end else if (header_type == TYPE_TASK) begin
            decoded_beats   <= 15'(beats_a) + 15'(beats_b);
            decoded_no_data <= header_len_a == 16'd0 && header_len_b == 16'd0;
        end else begin
            decoded_beats   <= 15'd0;
            decoded_no_data <= 1'b1;
        end
    end

    assign cut_at_header = header_last && !decoded_no_data;
    assign last_expected = remaining == 15'd1;

    assign write_waits = (config_address == 8'h01 && !tasks_idle)
                      || (config_address[7:2] == 6'b000001 && !slot_idle[config_address[1:0]]);

    // ----------------------------------------------------------------------
    // Packet control
    // ----------------------------------------------------------------------

    always_comb begin
        state_next    = state;
        read_take     = 1'b0;
        config_write  = 1'b0;
        valid_clear   = 4'd0;
        valid_set     = 4'd0;
        task_issue    = 1'b0;
        task_alloc    = 1'b0;
        task_reject   = 1'b0;
        task_start    = 1'b0;
        task_abort    = 1'b0;
        stage_beat    = 1'b0;
        flush         = 1'b0;
        fill_valid    = 1'b0;
        message_valid = 1'b0;
        message_sent  = 1'b0;
        load_message  = 1'b0;
        load_user     = USER_ERROR;
        load_data     = error_report(CODE_RUNS_LONG, header_type);
        enter_data    = 1'b0;
        set_drop_owed = 1'b0;
        set_long_owed = 1'b0;

        case (state)
            S_HEAD: begin
                read_take = read_valid;
                if (read_valid) begin
                    state_next = S_DECODE;
                end
            end

            S_DECODE: begin
                state_next = S_ACT;
            end

            // Task, fill or register action, once its wait condition holds
            S_ACT: begin
                state_next = S_HEAD;
                if (decoded_task) begin
                    if (decoded_len_error || (header_hub && !slot_found) || cut_at_header) begin
                        task_issue  = 1'b1;
                        task_reject = 1'b1;
                        if (cut_at_header) begin
                            load_message = 1'b1;
                            load_data    = error_report(CODE_ENDS_EARLY, header_type);
                        end else if (decoded_no_data) begin
                            load_message  = !header_last;
                            set_drop_owed = !header_last;
                        end else begin
                            enter_data = 1'b1;
                        end
                    end else if (lane_free) begin
                        task_issue = 1'b1;
                        task_alloc = 1'b1;
                        if (decoded_no_data) begin
                            task_start    = 1'b1;
                            load_message  = !header_last;
                            set_drop_owed = !header_last;
                        end else begin
                            enter_data = 1'b1;
                        end
                    end else begin
                        state_next = S_ACT;
                    end
                end else if (decoded_fill) begin
                    if (slot_idle[fill_slot]) begin
                        valid_clear[fill_slot] = 1'b1;
                        if (header_last) begin
                            load_message = 1'b1;
                            load_data    = error_report(CODE_ENDS_EARLY, header_type);
                        end else begin
                            enter_data = 1'b1;
                        end
                    end else begin
                        state_next = S_ACT;
                    end
                end else if (decoded_write) begin
                    if (!write_waits) begin
                        config_write = 1'b1;
                        if (!read_known || read_only) begin
                            load_message  = 1'b1;
                            load_data     = error_report(read_only ? CODE_READ_ONLY : CODE_UNKNOWN_ADDRESS,
                                                        header_type);
                            set_long_owed = !header_last;
                            set_drop_owed = !header_last;
                        end else begin
                            load_message  = !header_last;
                            set_drop_owed = !header_last;
                        end
                    end else begin
                        state_next = S_ACT;
                    end
                end else if (decoded_read) begin
                    load_message  = 1'b1;
                    load_user     = USER_READ_BACK;
                    load_data     = {!read_known, config_address, read_value};
                    set_long_owed = !header_last;
                    set_drop_owed = !header_last;
                end else if (decoded_flush) begin
                    if (!flush_pending) begin
                        flush         = 1'b1;
                        load_message  = !header_last;
                        set_drop_owed = !header_last;
                    end else begin
                        state_next = S_ACT;
                    end
                end else begin
                    load_message  = 1'b1;
                    load_data     = error_report(CODE_UNKNOWN_TYPE, header_type);
                    set_drop_owed = !header_last;
                end
            end

            // List, fill or dropped task beats, counted against the header
            S_DATA: begin
                if (aborted || fabric_abort) begin
                    task_abort = destination_stage;
                    state_next = S_HEAD;
                end else begin
                    read_take = read_valid;
                    if (read_valid) begin
                        stage_beat = destination_stage;
                        fill_valid = destination_fill;
                        if (last_expected) begin
                            task_start           = destination_stage;
                            valid_set[fill_slot] = destination_fill;
                            load_message         = !read_last;
                            set_drop_owed        = !read_last;
                            state_next           = S_HEAD;
                        end else if (read_last) begin
                            task_abort   = destination_stage;
                            load_message = 1'b1;
                            load_data    = error_report(CODE_ENDS_EARLY, header_type);
                        end
                    end
                end
            end

            // Messages wait while a flush total is outstanding; a read-back,
            // unknown-address or read-only report of an overlong packet is
            // followed by code 3
            S_MESSAGE: begin
                message_valid = !flush_pending && message_space;
                message_sent  = message_valid;
                if (message_valid) begin
                    if (long_owed) begin
                        load_message = 1'b1;
                    end else if (drop_owed && !aborted) begin
                        state_next = S_DROP;
                    end else begin
                        state_next = S_HEAD;
                    end
                end
            end

            S_DROP: begin
                if (aborted || fabric_abort) begin
                    state_next = S_HEAD;
                end else begin
                    read_take = read_valid;
                    if (read_valid && read_last) begin
                        state_next = S_HEAD;
                    end
                end
            end

            default: begin
                state_next = S_HEAD;
            end
        endcase

        if (load_message) begin
            state_next = S_MESSAGE;
        end else if (enter_data) begin
            state_next = S_DATA;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= S_HEAD;
        end else begin
            state <= state_next;
        end
    end

    // A fabric-started clear ends the packet in progress: its remaining
    // beats will never arrive
    always_ff @(posedge clk) begin
        if (!rst_n || state == S_HEAD) begin
            aborted   <= 1'b0;
            drop_owed <= 1'b0;
        end else begin
            if (fabric_abort) begin
                aborted <= 1'b1;
            end
            if (set_drop_owed) begin
                drop_owed <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            long_owed <= 1'b0;
        end else if (state == S_MESSAGE) begin
            if (message_sent) begin
                long_owed <= 1'b0;
            end
        end else if (load_message) begin
            long_owed <= set_long_owed;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            destination_stage <= 1'b0;
            destination_fill  <= 1'b0;
        end else if (enter_data) begin
            destination_stage <= task_alloc;
            destination_fill  <= decoded_fill;
        end
    end

    sie_clock_gate u_progress_gate (
        .clk       (clk),
        .enable    (enter_data || (state == S_DATA && read_take)),
        .scan_en   (scan_en),
        .clk_gated (clk_progress)
    );

    always_ff @(posedge clk_progress) begin
        if (enter_data) begin
            remaining  <= decoded_beats;
            data_index <= 8'd0;
        end else begin
            remaining  <= remaining - 15'd1;
            data_index <= data_index + 8'd1;
        end
    end

    sie_clock_gate u_message_gate (
        .clk       (clk),
        .enable    (load_message),
        .scan_en   (scan_en),
        .clk_gated (clk_message)
    );

    // An error report takes the open epoch into bits 15:8, which its load
    // data leaves at 0. Each report is loaded before a later flush can move
    // the epoch, and a flush that runs long loads its report in the cycle
    // that closes its epoch.
    assign report_epoch = {8{load_user == USER_ERROR}} & open_epoch;

    always_ff @(posedge clk_message) begin
        pending_user <= load_user;
        pending_flag <= load_data[40];
        pending_data <= load_data[39:0] | {24'd0, report_epoch, 8'd0};
    end

    // ----------------------------------------------------------------------
    // Outputs
    // ----------------------------------------------------------------------

    assign message_user   = pending_user;
    assign message_flag   = pending_flag;
    assign message_data   = pending_data;

    assign config_address = header_word1[7:0];
    assign config_data    = header_word2;

    assign task_hub       = header_word1;
    assign task_probe     = header_hub;
    assign task_len_a     = header_hub ? 10'd0 : header_len_a[9:0];
    assign task_len_b     = header_len_b[9:0];
    assign task_beats_a   = decoded_beats_a;

    assign fill_slot      = header_word1[1:0];
    assign fill_word      = data_index;

endmodule
