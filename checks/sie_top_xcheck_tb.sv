// ==========================================================================
// sie_top_xcheck_tb.sv: no unknown top control output after reset
// ==========================================================================

`timescale 1ns / 1ps

module sie_top_xcheck_tb;

    localparam real RESET_NS = 20.0;
    localparam int  TIMEOUT  = 600;

    logic         clk_core = 1'b0;
    logic         clk_fab  = 1'b0;
    logic         rst_core_n;
    logic         rst_fab_n;
    logic [255:0] fetch_tdata;
    logic         fetch_tvalid;
    logic         fetch_tlast;
    logic         fetch_tready;
    logic [63:0]  result_tdata;
    logic         result_tvalid;
    logic         result_tlast;
    logic [1:0]   result_tuser;

    // Functional clocks, asynchronous to each other
    always #0.5    clk_core = ~clk_core;
    always #0.6665 clk_fab  = ~clk_fab;

    sie_top dut (
        .clk_core      (clk_core),
        .clk_fab       (clk_fab),
        .rst_core_n    (rst_core_n),
        .rst_fab_n     (rst_fab_n),
        .fetch_tdata   (fetch_tdata),
        .fetch_tvalid  (fetch_tvalid),
        .fetch_tlast   (fetch_tlast),
        .fetch_tready  (fetch_tready),
        .result_tdata  (result_tdata),
        .result_tvalid (result_tvalid),
        .result_tlast  (result_tlast),
        .result_tuser  (result_tuser),
        .result_tready (1'b1),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (16'd0),
        .scan_out      ()
    );

    // ----------------------------------------------------------------------
    // Output checks, on the falling edge of each port's clock after reset
    // ----------------------------------------------------------------------
    logic checking = 1'b0;
    int   unknowns = 0;
    int   messages = 0;
    int   checked  = 0;
    string view;

    initial begin
        if (!$value$plusargs("view=%s", view)) view = "design";
    end

    task automatic report_unknown(string name, string value);
        unknowns++;
        if (unknowns <= 10) begin
            $display("FAIL  four-state sie_top %s: %s is %s at %0.3f ns", view, name, value, $realtime);
        end
    endtask

    always @(negedge clk_fab) begin
        if (checking && $isunknown(fetch_tready)) begin
            report_unknown("fetch_tready", $sformatf("%b", fetch_tready));
        end
    end

    always @(negedge clk_core) begin
        if (checking) begin
            checked++;
            if ($isunknown({result_tvalid, result_tlast, result_tuser})) begin
                report_unknown("result_tvalid, result_tlast, result_tuser",
                               $sformatf("%b %b %b", result_tvalid, result_tlast, result_tuser));
            end
            if (result_tvalid === 1'b1) begin
                messages++;
                $display("      result: tuser %0d, tdata %h", result_tuser, result_tdata);
            end
        end
    end

    // ----------------------------------------------------------------------
    // Stimulus: beats change on the falling edge of clk_fab
    // ----------------------------------------------------------------------
    // A beat moves at the rising edge after a falling edge that shows
    // tready, because tready only changes on rising edges.
    task automatic send_beat(logic [255:0] data, logic last);
        @(negedge clk_fab);
        fetch_tdata  = data;
        fetch_tlast  = last;
        fetch_tvalid = 1'b1;
        for (int cycle = 0; cycle < TIMEOUT && fetch_tready !== 1'b1; cycle++) @(negedge clk_fab);
    endtask

    task automatic idle();
        @(negedge clk_fab);
        fetch_tvalid = 1'b0;
        fetch_tlast  = 1'b0;
    endtask

    function automatic logic [255:0] header(int kind, int word1, int word2, int word3, int word4);
        return {128'd0, 32'(word4), 32'(word3), 32'(word2), 32'(word1), 32'(kind)};
    endfunction

    function automatic logic [255:0] list_beat(int first, int step);
        logic [255:0] beat;
        for (int k = 0; k < 8; k++) beat[32*k +: 32] = 32'(first + step * k);
        return beat;
    endfunction

    initial begin
        rst_core_n   = 1'b0;
        rst_fab_n    = 1'b0;
        fetch_tdata  = '0;
        fetch_tvalid = 1'b0;
        fetch_tlast  = 1'b0;

        #(RESET_NS);
        rst_core_n = 1'b1;
        rst_fab_n  = 1'b1;
        checking   = 1'b1;

        // Merge task of 8 and 8 IDs, a read of DEGREE_THRESHOLD, a flush
        send_beat(header(1, 10, 20, 8, 8), 1'b0);
        send_beat(list_beat(1, 2), 1'b0);
        send_beat(list_beat(3, 3), 1'b1);
        send_beat(header(4, 0, 0, 0, 0), 1'b1);
        send_beat(header(5, 0, 0, 0, 0), 1'b1);
        idle();

        for (int cycle = 0; cycle < TIMEOUT && messages < 2; cycle++) @(negedge clk_core);
        repeat (20) @(negedge clk_core);

        if (unknowns > 0) begin
            $display("FAIL  four-state sie_top %s: %0d unknown control outputs after reset", view, unknowns);
            $error("four-state simulation failed");
        end else if (messages < 2) begin
            $display("FAIL  four-state sie_top %s: traffic incomplete, %0d result messages", view, messages);
            $error("four-state simulation failed");
        end else begin
            $display("PASS  four-state sie_top %s: controls known for %0d clk_core cycles after reset, %0d result messages",
                     view, checked, messages);
        end
        $finish;
    end

endmodule
