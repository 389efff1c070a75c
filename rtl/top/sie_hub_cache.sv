// ==========================================================================
// sie_hub_cache.sv: hub bitmap cache, four slots in eight banks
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

    function automatic logic select_bit(input logic [127:0] word,
                                        input logic [7:0]   high,
                                        input logic [15:0]  low);
        logic [7:0] group;
        for (int a = 0; a < 8; a++) begin
            group[a] = |(word[16 * a +: 16] & low);
        end
        return |(group & high);
    endfunction

    // Slot s lives in banks 2s and 2s+1, with its bit select between them.
    // Index bit 7 picks the bank, bits 15:8 the word and bits 6:0 the bit.
    for (genvar s = 0; s < 4; s++) begin : g_slot
        logic         address_valid;
        logic [7:0]   address_word;
        logic         address_bank;
        logic [6:0]   address_bit;
        logic [1:0]   address_lane;

        logic         read_valid;
        logic         read_bank;
        logic [7:0]   read_high;
        logic [15:0]  read_low;
        logic [1:0]   read_lane;

        logic         write;
        logic [7:0]   bank_address;
        logic [127:0] even_data;
        logic [127:0] odd_data;
        logic         even_hit;
        logic         odd_hit;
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
            address_bank <= probe_index[16 * s + 7];
            address_bit  <= probe_index[16 * s +: 7];
            address_lane <= probe_lane[2 * s +: 2];
        end

        // A fill writes word k of both banks; it never meets a probe of its
        // own slot, because it waits for the slot's probe tasks to finish
        assign write        = fill_valid && fill_slot == 2'(s);
        assign bank_address = write ? fill_word : address_word;

        sie_mem_256x128 u_bank_even (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (write | (address_valid & !address_bank)),
            .write      (write),
            .address    (bank_address),
            .write_data (fill_data[127:0]),
            .read_data  (even_data)
        );

        sie_mem_256x128 u_bank_odd (
            .clk        (clk),
            .scan_en    (scan_en),
            .enable     (write | (address_valid & address_bank)),
            .write      (write),
            .address    (bank_address),
            .write_data (fill_data[255:128]),
            .read_data  (odd_data)
        );

        // Read stage
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                read_valid <= 1'b0;
            end else begin
                read_valid <= address_valid;
            end
        end

        // The bit index is held as two one-hot fields, so that no select net
        // fans out to all 128 bits behind the bank's output
        sie_clock_gate u_select_gate (
            .clk       (clk),
            .enable    (address_valid),
            .scan_en   (scan_en),
            .clk_gated (clk_select)
        );

        always_ff @(posedge clk_select) begin
            read_bank <= address_bank;
            read_high <= 8'd1 << address_bit[6:4];
            read_low  <= 16'd1 << address_bit[3:0];
            read_lane <= address_lane;
        end

        // Bit select in each bank, then bank select
        assign even_hit                = select_bit(even_data, read_high, read_low);
        assign odd_hit                 = select_bit(odd_data, read_high, read_low);
        assign answer_valid[s]         = read_valid;
        assign answer_lane[2 * s +: 2] = read_lane;
        assign answer_hit[s]           = read_bank ? odd_hit : even_hit;
    end

endmodule
