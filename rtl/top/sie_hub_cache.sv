// ==========================================================================
// sie_hub_cache.sv: hub bitmap cache, four slots in sixteen banks
// ==========================================================================

module sie_hub_cache (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [3:0]   probe_valid,
    input  logic [7:0]   probe_lane,
    input  logic [63:0]  probe_index,

    input  logic         fill_valid,
    input  logic [1:0]   fill_slot,
    input  logic [7:0]   fill_word,
    input  logic [255:0] fill_data,

    output logic [3:0]   answer_valid,
    output logic [7:0]   answer_lane,
    output logic [3:0]   answer_hit
);

    // Bit select over one slot's four banks. The index's bits 7:4 pick one
    // of the slot's sixteen groups of sixteen bits (the bank and the group
    // inside its word) and bits 3:0 the bit inside the group, each held as
    // a one-hot field, so that no select net fans out to all 256 bits
    // behind the banks' outputs.
    function automatic logic select_bit(input logic [255:0] words,
                                        input logic [15:0]  high,
                                        input logic [15:0]  low);
        logic [15:0] group;
        for (int a = 0; a < 16; a++) begin
            group[a] = |(words[16 * a +: 16] & low);
        end
        return |(group & high);
    endfunction

    // Slot s lives in banks 4s to 4s+3, with its select between them.
    // Index bits 7:6 pick the bank, bits 15:8 the word and bits 5:0 the bit.
    for (genvar s = 0; s < 4; s++) begin : g_slot
        logic         address_valid;
        logic [7:0]   address_word;
        logic [1:0]   address_bank;
        logic [5:0]   address_bit;
        logic [1:0]   address_lane;

        logic         read_valid;
        logic [15:0]  read_high;
        logic [15:0]  read_low;
        logic [1:0]   read_lane;

        logic         write;
        logic [7:0]   bank_address;
        logic [255:0] read_words;
        logic         clk_address;
        logic         clk_select;

        // Bank address register
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                address_valid <= 1'b0;
            end else begin
                address_valid <= probe_valid[s];
            end
        end

        sie_clock_gate u_address_gate (
            .clk       (clk),
            .enable    (probe_valid[s]),
            .scan_en   (scan_en),
            .clk_gated (clk_address)
        );

        always_ff @(posedge clk_address) begin
            address_word <= probe_index[16 * s + 8 +: 8];
            address_bank <= probe_index[16 * s + 6 +: 2];
            address_bit  <= probe_index[16 * s +: 6];
            address_lane <= probe_lane[2 * s +: 2];
        end

        // A fill writes word k of all four banks, bank b taking beat bits
        // 64b+63 to 64b; it never meets a probe of its own slot, because it
        // waits for the slot's probe tasks to finish. A probe enables only
        // its bank.
        assign write        = fill_valid && fill_slot == 2'(s);
        assign bank_address = write ? fill_word : address_word;

        for (genvar b = 0; b < 4; b++) begin : g_bank
            sie_mem_256x64 u_bank (
                .clk        (clk),
                .scan_en    (scan_en),
                .enable     (write | (address_valid & address_bank == 2'(b))),
                .write      (write),
                .address    (bank_address),
                .write_data (fill_data[64 * b +: 64]),
                .read_data  (read_words[64 * b +: 64])
            );
        end

        // Read stage
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                read_valid <= 1'b0;
            end else begin
                read_valid <= address_valid;
            end
        end

        sie_clock_gate u_select_gate (
            .clk       (clk),
            .enable    (address_valid),
            .scan_en   (scan_en),
            .clk_gated (clk_select)
        );

        always_ff @(posedge clk_select) begin
            read_high <= 16'd1 << {address_bank, address_bit[5:4]};
            read_low  <= 16'd1 << address_bit[3:0];
            read_lane <= address_lane;
        end

        // Bit and bank select in one AND-OR tree over the four banks' words
        assign answer_valid[s]         = read_valid;
        assign answer_lane[2 * s +: 2] = read_lane;
        assign answer_hit[s]           = select_bit(read_words, read_high, read_low);
    end

endmodule
