// ==========================================================================
// sie_probe_crossbar.sv: lane request FIFOs, slot arbitration, return path
// ==========================================================================

module sie_probe_crossbar (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [3:0]  lane_req_valid,
    input  logic [7:0]  lane_req_slot,
    input  logic [63:0] lane_req_index,
    output logic [3:0]  lane_credit,
    output logic [3:0]  lane_rsp_valid,
    output logic [3:0]  lane_rsp_hit,

    output logic [3:0]  probe_valid,
    output logic [7:0]  probe_lane,
    output logic [63:0] probe_index,

    input  logic [3:0]  answer_valid,
    input  logic [7:0]  answer_lane,
    input  logic [3:0]  answer_hit
);

    localparam int DEPTH = 8;

    logic [3:0] head_valid;
    logic [7:0] head_slot;
    logic [63:0] head_index;
    logic [3:0] granted;

    logic [3:0] hit_valid;
    logic [3:0] hit;

    // ----------------------------------------------------------------------
    // Request FIFOs
    // ----------------------------------------------------------------------

    // One per lane, eight deep to match the lane's credits. The entry is the
    // request's transport register at the hub end, and the head is always
    // entry 0, so arbitration starts from a flop.
    for (genvar l = 0; l < 4; l++) begin : g_fifo
        logic [17:0] entry [DEPTH];
        logic [3:0]  count;
        logic        push;
        logic        pop;
        logic [3:0]  write_position;

        assign push           = lane_req_valid[l];
        assign pop            = granted[l];
        assign write_position = pop ? count - 4'd1 : count;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                count <= 4'd0;
            end else begin
                count <= count + 4'(push) - 4'(pop);
            end
        end

        // A pop shifts only the entries that hold requests, and the last
        // entry takes only pushes
        for (genvar e = 0; e < DEPTH; e++) begin : g_entry
            logic        write;
            logic        shift;
            logic        clk_entry;
            logic [17:0] value;

            assign write = push && write_position == 4'(e);
            assign shift = pop && 4'(e + 1) < count;

            sie_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (write || shift),
                .scan_en   (scan_en),
                .clk_gated (clk_entry)
            );

            always_ff @(posedge clk_entry) begin
                if (write) begin
                    value <= {lane_req_slot[2 * l +: 2], lane_req_index[16 * l +: 16]};
                end else begin
                    value <= entry[(e + 1) % DEPTH];
                end
            end

            assign entry[e] = value;
        end

        assign head_valid[l]            = count != 4'd0;
        assign head_slot[2 * l +: 2]    = entry[0][17:16];
        assign head_index[16 * l +: 16] = entry[0][15:0];

        // Credit return
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                lane_credit[l] <= 1'b0;
            end else begin
                lane_credit[l] <= pop;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Slot arbitration
    // ----------------------------------------------------------------------

    // Each slot takes one head a cycle, round-robin from the lane after the
    // last one served. A lane's head names one slot, so a lane wins at most
    // one grant a cycle.
    logic [15:0] grant;

    for (genvar s = 0; s < 4; s++) begin : g_arbiter
        logic [3:0] request;
        logic [1:0] priority_lane;
        logic [1:0] winner;
        logic       found;

        always_comb begin
            logic [1:0] lane;
            for (int l = 0; l < 4; l++) begin
                request[l] = head_valid[l] && head_slot[2 * l +: 2] == 2'(s);
            end
            found  = 1'b0;
            winner = priority_lane;
            for (int i = 0; i < 4; i++) begin
                lane = priority_lane + 2'(i);
                if (!found && request[lane]) begin
                    found  = 1'b1;
                    winner = lane;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                priority_lane <= 2'd0;
            end else if (found) begin
                priority_lane <= winner + 2'd1;
            end
        end

        assign grant[4 * s +: 4]        = found ? 4'b0001 << winner : 4'd0;
        assign probe_valid[s]           = found;
        assign probe_lane[2 * s +: 2]   = winner;
        assign probe_index[16 * s +: 16] = head_index[16 * winner +: 16];
    end

    assign granted = grant[3:0] | grant[7:4] | grant[11:8] | grant[15:12];

    // ----------------------------------------------------------------------
    // Return path
    // ----------------------------------------------------------------------

    // Hit register beside the banks, then the return register at the hub
    // end of the lane corridor
    always_comb begin
        hit_valid = 4'd0;
        hit       = 4'd0;
        for (int s = 0; s < 4; s++) begin
            if (answer_valid[s]) begin
                hit_valid[answer_lane[2 * s +: 2]] = 1'b1;
                hit[answer_lane[2 * s +: 2]]       = hit[answer_lane[2 * s +: 2]] | answer_hit[s];
            end
        end
    end

    logic [3:0] hit_valid_q;
    logic [3:0] hit_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hit_valid_q    <= 4'd0;
            hit_q          <= 4'd0;
            lane_rsp_valid <= 4'd0;
            lane_rsp_hit   <= 4'd0;
        end else begin
            hit_valid_q    <= hit_valid;
            hit_q          <= hit;
            lane_rsp_valid <= hit_valid_q;
            lane_rsp_hit   <= hit_q;
        end
    end

endmodule
