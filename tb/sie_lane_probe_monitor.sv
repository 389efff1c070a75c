// ==========================================================================
// sie_lane_probe_monitor.sv: probe round trip at a lane's pins
// ==========================================================================

module sie_lane_probe_monitor (
    input logic       clk_core,
    input logic       rst_core_n,
    input logic       probe_req_valid,
    input logic [1:0] probe_req_slot,
    input logic       probe_rsp_valid
);

    import sie_lane_monitor_pkg::*;

    typedef struct {
        longint unsigned launch_edge;
        int              slot;
    } request_t;

    int              lane;
    longint unsigned edge_number = 0;
    request_t        open [$];
    request_t        request;

    initial begin
        lane = bind_lane($sformatf("%m"));
    end

    // Both pins are registered in the lane, so a request first seen at edge
    // n was launched at edge n - 1, and an answer seen at edge m is captured
    // at edge m. The round trip counts edges from launch to capture.
    always @(posedge clk_core) begin
        edge_number++;

        if (rst_core_n !== 1'b1) begin
            open.delete();
        end else begin

            // answer to the oldest open request
            if (probe_rsp_valid === 1'b1) begin
                if (open.size() == 0) begin
                    if (armed) begin
                        reports++;
                        $error("%m: probe answer with no request open");
                    end
                end else begin
                    request = open.pop_front();
                    record_round_trip(lane, request.slot, int'(edge_number - request.launch_edge));
                end
            end

            // request
            if (probe_req_valid === 1'b1) begin
                request.launch_edge = edge_number - 1;
                request.slot        = int'(probe_req_slot);
                open.push_back(request);
            end
        end
    end

endmodule
