// ==========================================================================
// sie_probe_path.sv: probe crossbar and hub bitmap cache
// ==========================================================================

module sie_probe_path (
    input  logic         clk_core,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [3:0]   lane_req_valid,
    input  logic [7:0]   lane_req_slot,
    input  logic [63:0]  lane_req_index,
    output logic [3:0]   lane_credit,
    output logic [3:0]   lane_rsp_valid,
    output logic [3:0]   lane_rsp_hit,

    input  logic         fill_valid,
    input  logic [1:0]   fill_slot,
    input  logic [7:0]   fill_word,
    input  logic [255:0] fill_data
);

    logic [3:0]  probe_valid;
    logic [7:0]  probe_lane;
    logic [63:0] probe_index;
    logic [3:0]  answer_valid;
    logic [7:0]  answer_lane;
    logic [3:0]  answer_hit;

    sie_probe_crossbar u_crossbar (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .lane_req_valid (lane_req_valid),
        .lane_req_slot  (lane_req_slot),
        .lane_req_index (lane_req_index),
        .lane_credit    (lane_credit),
        .lane_rsp_valid (lane_rsp_valid),
        .lane_rsp_hit   (lane_rsp_hit),
        .probe_valid    (probe_valid),
        .probe_lane     (probe_lane),
        .probe_index    (probe_index),
        .answer_valid   (answer_valid),
        .answer_lane    (answer_lane),
        .answer_hit     (answer_hit)
    );

    sie_hub_cache u_cache (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .probe_valid  (probe_valid),
        .probe_lane   (probe_lane),
        .probe_index  (probe_index),
        .fill_valid   (fill_valid),
        .fill_slot    (fill_slot),
        .fill_word    (fill_word),
        .fill_data    (fill_data),
        .answer_valid (answer_valid),
        .answer_lane  (answer_lane),
        .answer_hit   (answer_hit)
    );

endmodule
