// ==========================================================================
// sie_top.sv: set-intersection engine top level
// ==========================================================================

module sie_top (
    input  logic         clk_core,
    input  logic         clk_fab,
    input  logic         rst_core_n,
    input  logic         rst_fab_n,

    input  logic [255:0] fetch_tdata,
    input  logic         fetch_tvalid,
    input  logic         fetch_tlast,
    output logic         fetch_tready,

    output logic [63:0]  result_tdata,
    output logic         result_tvalid,
    output logic         result_tlast,
    output logic [1:0]   result_tuser,
    input  logic         result_tready,

    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    // Resets
    logic          core_rst_n;
    logic          fab_rst_n;
    logic          result_rst_n;

    // Fetch input to FIFO
    logic          write_valid;
    logic [255:0]  write_data;
    logic          write_last;
    logic          fifo_room;
    logic          fifo_ready;
    logic          fifo_clearing;

    // FIFO to decoder
    logic          read_valid;
    logic [255:0]  read_data;
    logic          read_last;
    logic          read_take;
    logic          fabric_abort;

    // Configuration
    logic          config_write;
    logic [7:0]    config_address;
    logic [31:0]   config_data;
    logic [3:0]    valid_clear;
    logic [3:0]    valid_set;
    logic [31:0]   read_value;
    logic          read_known;
    logic          read_only;
    logic [9:0]    degree_threshold;
    logic [31:0]   range_base;
    logic [127:0]  slot_hub;
    logic [3:0]    slot_valid;

    // Decoder to dispatcher
    logic [31:0]   task_hub;
    logic          task_probe;
    logic [9:0]    task_len_a;
    logic [9:0]    task_len_b;
    logic [6:0]    task_beats_a;
    logic          task_alloc;
    logic          task_reject;
    logic          task_start;
    logic          task_abort;
    logic          stage_beat;
    logic          lane_free;
    logic          slot_found;
    logic [3:0]    slot_idle;

    // Reducer
    logic          task_issue;
    logic          flush;
    logic          message_valid;
    logic [1:0]    message_user;
    logic          message_flag;
    logic [39:0]   message_data;
    logic          message_space;
    logic          open_tag;
    logic [7:0]    open_epoch;
    logic          flush_pending;
    logic          tasks_idle;
    logic          direct_valid;
    logic          direct_tag;
    logic [3:0]    release_valid;
    logic [3:0]    release_half;

    // Reducer queue to result slice
    logic          queue_valid;
    logic [1:0]    queue_user;
    logic [56:0]   queue_data;
    logic          queue_ready;

    // Cache fill
    logic          fill_valid;
    logic [1:0]    fill_slot;
    logic [7:0]    fill_word;

    // Lane ports, packed by lane
    logic [3:0]    stage_valid;
    logic [3:0]    stage_half;
    logic [3:0]    stage_list;
    logic [23:0]   stage_addr;
    logic [1023:0] stage_data;
    logic [3:0]    task_valid;
    logic [3:0]    task_half;
    logic [3:0]    lane_task_probe;
    logic [39:0]   lane_task_len_a;
    logic [39:0]   lane_task_len_b;
    logic [7:0]    task_slot;
    logic [127:0]  task_base;
    logic [3:0]    task_epoch;
    logic [3:0]    probe_req_valid;
    logic [7:0]    probe_req_slot;
    logic [63:0]   probe_req_index;
    logic [3:0]    probe_credit;
    logic [3:0]    probe_rsp_valid;
    logic [3:0]    probe_rsp_hit;
    logic [3:0]    count_valid;
    logic [3:0]    count_half;
    logic [39:0]   count_value;
    logic [3:0]    count_error;
    logic [3:0]    count_epoch;

    // ======================================================================
    // Resets
    // ======================================================================

    sie_reset_sync u_core_reset_sync (
        .clk         (clk_core),
        .rst_async_n (rst_core_n),
        .test_mode   (test_mode),
        .rst_sync_n  (core_rst_n)
    );

    // A second copy for the result port alone, whose valid must fall at the
    // second edge and cannot wait behind the domain's reset tree
    sie_reset_sync u_result_reset_sync (
        .clk         (clk_core),
        .rst_async_n (rst_core_n),
        .test_mode   (test_mode),
        .rst_sync_n  (result_rst_n)
    );

    sie_reset_sync u_fab_reset_sync (
        .clk         (clk_fab),
        .rst_async_n (rst_fab_n),
        .test_mode   (test_mode),
        .rst_sync_n  (fab_rst_n)
    );

    // ======================================================================
    // Stream input
    // ======================================================================

    sie_fetch_input u_fetch_input (
        .clk_fab       (clk_fab),
        .rst_n         (fab_rst_n),
        .rst_core_n    (rst_core_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .fetch_tdata   (fetch_tdata),
        .fetch_tvalid  (fetch_tvalid),
        .fetch_tlast   (fetch_tlast),
        .fetch_tready  (fetch_tready),
        .fifo_room     (fifo_room),
        .fifo_ready    (fifo_ready),
        .fifo_clearing (fifo_clearing),
        .write_valid   (write_valid),
        .write_data    (write_data),
        .write_last    (write_last)
    );

    sie_stream_fifo u_stream_fifo (
        .scan_en      (scan_en),
        .clk_fab      (clk_fab),
        .fab_rst_n    (fab_rst_n),
        .write_valid  (write_valid),
        .write_data   (write_data),
        .write_last   (write_last),
        .fab_room     (fifo_room),
        .fab_ready    (fifo_ready),
        .fab_clearing (fifo_clearing),
        .clk_core     (clk_core),
        .core_rst_n   (core_rst_n),
        .read_take    (read_take),
        .read_valid   (read_valid),
        .read_data    (read_data),
        .read_last    (read_last),
        .fabric_abort (fabric_abort)
    );

    // ======================================================================
    // Hub
    // ======================================================================

    sie_packet_decoder u_decoder (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .read_valid       (read_valid),
        .read_type        (read_data[3:0]),
        .read_hub         (read_data[4]),
        .read_word1       (read_data[63:32]),
        .read_word2       (read_data[95:64]),
        .read_len_a       (read_data[111:96]),
        .read_len_b       (read_data[143:128]),
        .read_last        (read_last),
        .read_take        (read_take),
        .fabric_abort     (fabric_abort),
        .degree_threshold (degree_threshold),
        .read_value       (read_value),
        .read_known       (read_known),
        .read_only        (read_only),
        .config_write     (config_write),
        .config_address   (config_address),
        .config_data      (config_data),
        .valid_clear      (valid_clear),
        .valid_set        (valid_set),
        .lane_free        (lane_free),
        .slot_found       (slot_found),
        .slot_idle        (slot_idle),
        .task_hub         (task_hub),
        .task_probe       (task_probe),
        .task_len_a       (task_len_a),
        .task_len_b       (task_len_b),
        .task_beats_a     (task_beats_a),
        .task_alloc       (task_alloc),
        .task_reject      (task_reject),
        .task_start       (task_start),
        .task_abort       (task_abort),
        .stage_beat       (stage_beat),
        .tasks_idle       (tasks_idle),
        .flush_pending    (flush_pending),
        .message_space    (message_space),
        .open_epoch       (open_epoch),
        .task_issue       (task_issue),
        .flush            (flush),
        .message_valid    (message_valid),
        .message_user     (message_user),
        .message_flag     (message_flag),
        .message_data     (message_data),
        .fill_valid       (fill_valid),
        .fill_slot        (fill_slot),
        .fill_word        (fill_word)
    );

    sie_config u_config (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .write_enable     (config_write),
        .address          (config_address),
        .write_data       (config_data),
        .valid_clear      (valid_clear),
        .valid_set        (valid_set),
        .epoch            (open_epoch),
        .read_value       (read_value),
        .read_known       (read_known),
        .read_only        (read_only),
        .degree_threshold (degree_threshold),
        .range_base       (range_base),
        .slot_hub         (slot_hub),
        .slot_valid       (slot_valid)
    );

    sie_dispatcher u_dispatcher (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .task_hub         (task_hub),
        .task_probe       (task_probe),
        .task_len_a       (task_len_a),
        .task_len_b       (task_len_b),
        .task_beats_a     (task_beats_a),
        .task_alloc       (task_alloc),
        .task_reject      (task_reject),
        .task_start       (task_start),
        .task_abort       (task_abort),
        .stage_beat       (stage_beat),
        .stage_data       (read_data),
        .lane_free        (lane_free),
        .slot_found       (slot_found),
        .slot_idle        (slot_idle),
        .range_base       (range_base),
        .slot_hub         (slot_hub),
        .slot_valid       (slot_valid),
        .open_tag         (open_tag),
        .release_valid    (release_valid),
        .release_half     (release_half),
        .direct_valid     (direct_valid),
        .direct_tag       (direct_tag),
        .lane_stage_valid (stage_valid),
        .lane_stage_half  (stage_half),
        .lane_stage_list  (stage_list),
        .lane_stage_addr  (stage_addr),
        .lane_stage_data  (stage_data),
        .lane_task_valid  (task_valid),
        .lane_task_half   (task_half),
        .lane_task_probe  (lane_task_probe),
        .lane_task_len_a  (lane_task_len_a),
        .lane_task_len_b  (lane_task_len_b),
        .lane_task_slot   (task_slot),
        .lane_task_base   (task_base),
        .lane_task_epoch  (task_epoch)
    );

    sie_probe_path u_probe_path (
        .clk_core       (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .lane_req_valid (probe_req_valid),
        .lane_req_slot  (probe_req_slot),
        .lane_req_index (probe_req_index),
        .lane_credit    (probe_credit),
        .lane_rsp_valid (probe_rsp_valid),
        .lane_rsp_hit   (probe_rsp_hit),
        .fill_valid     (fill_valid),
        .fill_slot      (fill_slot),
        .fill_word      (fill_word),
        .fill_data      (read_data)
    );

    sie_count_reducer u_reducer (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .count_valid   (count_valid),
        .count_half    (count_half),
        .count_value   (count_value),
        .count_error   (count_error),
        .count_epoch   (count_epoch),
        .release_valid (release_valid),
        .release_half  (release_half),
        .task_issue    (task_issue),
        .direct_valid  (direct_valid),
        .direct_tag    (direct_tag),
        .flush         (flush),
        .open_tag      (open_tag),
        .open_epoch    (open_epoch),
        .flush_pending (flush_pending),
        .tasks_idle    (tasks_idle),
        .message_valid (message_valid),
        .message_user  (message_user),
        .message_flag  (message_flag),
        .message_data  (message_data),
        .message_space (message_space),
        .queue_valid   (queue_valid),
        .queue_user    (queue_user),
        .queue_data    (queue_data),
        .queue_ready   (queue_ready)
    );

    sie_result_slice u_result_slice (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .queue_valid   (queue_valid),
        .queue_user    (queue_user),
        .queue_data    (queue_data),
        .queue_ready   (queue_ready),
        .result_rst_n  (result_rst_n),
        .result_tdata  (result_tdata),
        .result_tvalid (result_tvalid),
        .result_tlast  (result_tlast),
        .result_tuser  (result_tuser),
        .result_tready (result_tready)
    );

    // ======================================================================
    // Lanes
    // ======================================================================

    // The top's own four chains (bits 15:12) are stitched in layout, so
    // their scan inputs are unread here
    assign scan_out[15:12] = 4'd0;

    sie_lane u_lane0 (
        .clk_core        (clk_core),
        .rst_core_n      (core_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[2:0]),
        .scan_out        (scan_out[2:0]),
        .stage_valid     (stage_valid[0]),
        .stage_half      (stage_half[0]),
        .stage_list      (stage_list[0]),
        .stage_addr      (stage_addr[5:0]),
        .stage_data      (stage_data[255:0]),
        .task_valid      (task_valid[0]),
        .task_half       (task_half[0]),
        .task_probe      (lane_task_probe[0]),
        .task_len_a      (lane_task_len_a[9:0]),
        .task_len_b      (lane_task_len_b[9:0]),
        .task_slot       (task_slot[1:0]),
        .task_base       (task_base[31:0]),
        .task_epoch      (task_epoch[0]),
        .probe_req_valid (probe_req_valid[0]),
        .probe_req_slot  (probe_req_slot[1:0]),
        .probe_req_index (probe_req_index[15:0]),
        .probe_credit    (probe_credit[0]),
        .probe_rsp_valid (probe_rsp_valid[0]),
        .probe_rsp_hit   (probe_rsp_hit[0]),
        .count_valid     (count_valid[0]),
        .count_half      (count_half[0]),
        .count_value     (count_value[9:0]),
        .count_error     (count_error[0]),
        .count_epoch     (count_epoch[0])
    );

    sie_lane u_lane1 (
        .clk_core        (clk_core),
        .rst_core_n      (core_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[5:3]),
        .scan_out        (scan_out[5:3]),
        .stage_valid     (stage_valid[1]),
        .stage_half      (stage_half[1]),
        .stage_list      (stage_list[1]),
        .stage_addr      (stage_addr[11:6]),
        .stage_data      (stage_data[511:256]),
        .task_valid      (task_valid[1]),
        .task_half       (task_half[1]),
        .task_probe      (lane_task_probe[1]),
        .task_len_a      (lane_task_len_a[19:10]),
        .task_len_b      (lane_task_len_b[19:10]),
        .task_slot       (task_slot[3:2]),
        .task_base       (task_base[63:32]),
        .task_epoch      (task_epoch[1]),
        .probe_req_valid (probe_req_valid[1]),
        .probe_req_slot  (probe_req_slot[3:2]),
        .probe_req_index (probe_req_index[31:16]),
        .probe_credit    (probe_credit[1]),
        .probe_rsp_valid (probe_rsp_valid[1]),
        .probe_rsp_hit   (probe_rsp_hit[1]),
        .count_valid     (count_valid[1]),
        .count_half      (count_half[1]),
        .count_value     (count_value[19:10]),
        .count_error     (count_error[1]),
        .count_epoch     (count_epoch[1])
    );

    sie_lane u_lane2 (
        .clk_core        (clk_core),
        .rst_core_n      (core_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[8:6]),
        .scan_out        (scan_out[8:6]),
        .stage_valid     (stage_valid[2]),
        .stage_half      (stage_half[2]),
        .stage_list      (stage_list[2]),
        .stage_addr      (stage_addr[17:12]),
        .stage_data      (stage_data[767:512]),
        .task_valid      (task_valid[2]),
        .task_half       (task_half[2]),
        .task_probe      (lane_task_probe[2]),
        .task_len_a      (lane_task_len_a[29:20]),
        .task_len_b      (lane_task_len_b[29:20]),
        .task_slot       (task_slot[5:4]),
        .task_base       (task_base[95:64]),
        .task_epoch      (task_epoch[2]),
        .probe_req_valid (probe_req_valid[2]),
        .probe_req_slot  (probe_req_slot[5:4]),
        .probe_req_index (probe_req_index[47:32]),
        .probe_credit    (probe_credit[2]),
        .probe_rsp_valid (probe_rsp_valid[2]),
        .probe_rsp_hit   (probe_rsp_hit[2]),
        .count_valid     (count_valid[2]),
        .count_half      (count_half[2]),
        .count_value     (count_value[29:20]),
        .count_error     (count_error[2]),
        .count_epoch     (count_epoch[2])
    );

    sie_lane u_lane3 (
        .clk_core        (clk_core),
        .rst_core_n      (core_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:9]),
        .scan_out        (scan_out[11:9]),
        .stage_valid     (stage_valid[3]),
        .stage_half      (stage_half[3]),
        .stage_list      (stage_list[3]),
        .stage_addr      (stage_addr[23:18]),
        .stage_data      (stage_data[1023:768]),
        .task_valid      (task_valid[3]),
        .task_half       (task_half[3]),
        .task_probe      (lane_task_probe[3]),
        .task_len_a      (lane_task_len_a[39:30]),
        .task_len_b      (lane_task_len_b[39:30]),
        .task_slot       (task_slot[7:6]),
        .task_base       (task_base[127:96]),
        .task_epoch      (task_epoch[3]),
        .probe_req_valid (probe_req_valid[3]),
        .probe_req_slot  (probe_req_slot[7:6]),
        .probe_req_index (probe_req_index[63:48]),
        .probe_credit    (probe_credit[3]),
        .probe_rsp_valid (probe_rsp_valid[3]),
        .probe_rsp_hit   (probe_rsp_hit[3]),
        .count_valid     (count_valid[3]),
        .count_half      (count_half[3]),
        .count_value     (count_value[39:30]),
        .count_error     (count_error[3]),
        .count_epoch     (count_epoch[3])
    );

endmodule
