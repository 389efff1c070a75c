// ==========================================================================
// probe_unit_tb.sv: probe unit alone, range edges and deep counts
// ==========================================================================

`timescale 1ns/1ps

module probe_unit_tb;

    // ======================================================================
    // Probe unit
    // ======================================================================

    logic         clk            = 1'b0;
    logic         rst_n          = 1'b0;
    logic         start          = 1'b0;
    logic         start_half     = 1'b0;
    logic         start_epoch    = 1'b0;
    logic [1:0]   start_slot     = 2'd0;
    logic [31:0]  start_base     = 32'd0;
    logic [9:0]   start_length   = 10'd0;
    logic         credit_return  = 1'b0;
    logic         response_valid = 1'b0;
    logic         response_hit   = 1'b0;
    logic [255:0] read_data      = '0;
    logic         ready;
    logic         read_enable;
    logic         read_half;
    logic [5:0]   read_address;
    logic         request_valid;
    logic [1:0]   request_slot;
    logic [15:0]  request_index;
    logic         result_valid;
    logic         result_half;
    logic         result_epoch;
    logic [9:0]   result_count;

    sie_lane_probe dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .start          (start),
        .start_half     (start_half),
        .start_epoch    (start_epoch),
        .start_slot     (start_slot),
        .start_base     (start_base),
        .start_length   (start_length),
        .ready          (ready),
        .read_enable    (read_enable),
        .read_half      (read_half),
        .read_address   (read_address),
        .read_data      (read_data),
        .credit_return  (credit_return),
        .response_valid (response_valid),
        .response_hit   (response_hit),
        .request_valid  (request_valid),
        .request_slot   (request_slot),
        .request_index  (request_index),
        .result_valid   (result_valid),
        .result_half    (result_half),
        .result_epoch   (result_epoch),
        .result_count   (result_count)
    );

    always #0.5 clk = ~clk;

    // ======================================================================
    // Bench state
    // ======================================================================

    // The list of the running task, one memory word per eight IDs
    logic [31:0] ids [512];

    // Expected requests of the running task, and the answers to give
    int          expected_index [$];
    longint      answer_edge    [$];
    bit          answer_hit     [$];
    longint      credit_edge    [$];

    longint      edge_number   = 0;
    longint      last_answer   = 0;
    int          answer_delay  = 1;
    int          credit_delay  = 1;
    int          open_requests = 0;
    int          most_open     = 0;
    int          hits          = 0;
    int          requests      = 0;
    int          tasks         = 0;
    int          in_range      = 0;
    int          errors        = 0;
    bit          result_seen   = 1'b0;
    logic [9:0]  result_value;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR edge %0d: %s", edge_number, message);
        end
    endfunction

    // ======================================================================
    // Memory, credits and answers
    // ======================================================================

    // The staging memory gives its word one edge after the read
    always @(posedge clk) begin
        if (read_enable) begin
            for (int word = 0; word < 8; word++) begin
                read_data[word * 32 +: 32] <= ids[read_address * 8 + word];
            end
        end
    end

    // Inputs change at the falling edge and are sampled at the next rising one
    always @(negedge clk) begin
        edge_number++;
        if (edge_number > 400000) begin
            fail("watchdog: the run passed 400000 edges");
            $display("BENCH FAIL");
            $finish;
        end

        if (request_valid === 1'b1) begin
            requests++;
            if (expected_index.size() == 0) begin
                fail($sformatf("request of index %h with none expected", request_index));
            end else begin
                if (request_index !== 16'(expected_index[0]) || request_slot !== start_slot) begin
                    fail($sformatf("request of slot %0d index %h, expected slot %0d index %h",
                                   request_slot, request_index, start_slot, 16'(expected_index[0])));
                end
                void'(expected_index.pop_front());
            end
            answer_edge.push_back(edge_number + answer_delay);
            answer_hit.push_back(1'($urandom_range(0, 1)));
            credit_edge.push_back(edge_number + credit_delay);
            open_requests++;
            if (open_requests > most_open) begin
                most_open = open_requests;
            end
        end

        credit_return = 1'b0;
        if (credit_edge.size() != 0 && credit_edge[0] <= edge_number) begin
            void'(credit_edge.pop_front());
            credit_return = 1'b1;
        end

        response_valid = 1'b0;
        response_hit   = 1'b0;
        if (answer_edge.size() != 0 && answer_edge[0] <= edge_number) begin
            void'(answer_edge.pop_front());
            response_valid = 1'b1;
            response_hit   = answer_hit.pop_front();
            hits          += int'(response_hit);
            open_requests--;
            last_answer    = edge_number;
        end

        if (result_valid === 1'b1) begin
            result_seen  = 1'b1;
            result_value = result_count;
            if (open_requests != 0 || response_valid) begin
                fail($sformatf("result with %0d answers still to come", open_requests + int'(response_valid)));
            end
        end
    end

    // ======================================================================
    // Tasks
    // ======================================================================

    // One task: the IDs in ids[0 +: length] against base, answers after
    // answer_delay edges and credits back after credit_delay edges.
    task automatic run_task(int length, logic [31:0] base, string name);
        longint started;
        logic [31:0] offset;

        expected_index.delete();
        hits = 0;
        for (int index = 0; index < length; index++) begin
            offset = ids[index] - base;
            if (offset < 32'd65536) begin
                expected_index.push_back(int'(offset[15:0]));
                in_range++;
            end
        end

        @(negedge clk);
        while (!ready && edge_number - last_answer < 20000) begin
            @(negedge clk);
        end
        if (!ready) begin
            fail($sformatf("%s: the unit never became ready", name));
        end
        start        = 1'b1;
        start_half   = ~start_half;
        start_epoch  = 1'($urandom_range(0, 1));
        start_slot   = 2'($urandom_range(0, 3));
        start_base   = base;
        start_length = 10'(length);
        result_seen  = 1'b0;
        started      = edge_number;
        @(negedge clk);
        start = 1'b0;

        while (!result_seen && edge_number - started < 20000) begin
            @(negedge clk);
        end
        tasks++;
        if (!result_seen) begin
            fail($sformatf("%s: no result", name));
        end else begin
            if (expected_index.size() != 0) begin
                fail($sformatf("%s: result with %0d requests missing", name, expected_index.size()));
            end
            if (result_value !== 10'(hits)) begin
                fail($sformatf("%s: count %0d, expected %0d", name, result_value, hits));
            end
            if (result_half !== start_half || result_epoch !== start_epoch) begin
                fail($sformatf("%s: half %b epoch %b, expected %b %b", name, result_half, result_epoch,
                               start_half, start_epoch));
            end
            if (last_answer > started && edge_number - last_answer > 5) begin
                fail($sformatf("%s: result %0d edges after the last answer", name, edge_number - last_answer));
            end
        end
    endtask

    // IDs at the range's edges: each high bit of the base flipped with the
    // low half below and above the base's, the ends of the range, one past
    // them, and random IDs near the base.
    task automatic range_task(logic [31:0] base, string name);
        int length;
        logic [31:0] low_below;
        logic [31:0] low_above;

        length = 0;
        low_below = {base[31:16], 16'h0000} | 32'(base[15:0] == 16'd0 ? 16'd0 : base[15:0] - 16'd1);
        low_above = {base[31:16], 16'h0000} | 32'(base[15:0] == 16'hFFFF ? 16'hFFFF : base[15:0] + 16'd1);
        for (int bit_index = 16; bit_index < 32; bit_index++) begin
            ids[length] = low_below ^ (32'd1 << bit_index);
            length++;
            ids[length] = low_above ^ (32'd1 << bit_index);
            length++;
            ids[length] = base ^ (32'd1 << bit_index);
            length++;
            ids[length] = base + (32'd1 << 16) + (32'd1 << bit_index);
            length++;
        end
        ids[length]     = base;
        ids[length + 1] = base - 32'd1;
        ids[length + 2] = base + 32'd65535;
        ids[length + 3] = base + 32'd65536;
        ids[length + 4] = low_below;
        ids[length + 5] = low_above;
        length += 6;
        while (length < 128) begin
            ids[length] = base + 32'($urandom_range(0, 131071)) - 32'd32768;
            length++;
        end
        run_task(length, base, name);
    endtask

    // ======================================================================
    // Run
    // ======================================================================

    logic [31:0] bases [$] = '{32'h0000_0000, 32'hFFFF_F000, 32'hFFFF_0000, 32'h7FFF_8000,
                               32'h8000_0000, 32'h0001_FFFF, 32'hFFFE_FFFF, 32'h1234_5678};

    initial begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // Range edges with quick answers
        foreach (bases[index]) begin
            range_task(bases[index], $sformatf("range base %h", bases[index]));
        end
        for (int round = 0; round < 24; round++) begin
            range_task($urandom(), $sformatf("range random %0d", round));
        end

        // Deep counts: every ID in range, credits back at once and answers
        // late, so that the open count passes 32, 64 and 128
        foreach (ids[index]) begin
            ids[index] = 32'h0100_0000 + 32'(index);
        end
        credit_delay = 1;
        for (int round = 0; round < 5; round++) begin
            answer_delay = (round == 0) ? 5 : 30 * round + 10 * (round * round);
            run_task(512, 32'h0100_0000, $sformatf("deep answers after %0d edges", answer_delay));
        end

        // A last ID in range with nothing else open, after a run of misses
        answer_delay = 6;
        for (int index = 0; index < 16; index++) begin
            ids[index] = 32'h0300_0000;
        end
        ids[15] = 32'h0100_0010;
        run_task(16, 32'h0100_0000, "one request last");

        repeat (4) @(negedge clk);
        $display("tasks %0d in range %0d requests %0d most open %0d errors %0d",
                 tasks, in_range, requests, most_open, errors);
        if (errors == 0 && most_open >= 128) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
