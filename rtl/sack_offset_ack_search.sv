// ============================================================================
// sack_offset_ack_search.sv : acknowledgment search under a bank offset
// ============================================================================

module sack_offset_ack_search #(
    parameter int BANKS = 12
) (
    input  logic [25:0]            base,
    input  logic [21:0]            base_group_next,
    input  logic [3:0]             offset,
    input  logic [BANKS-1:0]       full,
    input  logic [BANKS-1:0]       passed,
    input  logic [BANKS-1:0][5:0]  first_zero,
    output logic [25:0]            ack_word,
    output logic [21:0]            ack_word_group_next,
    output logic [3:0]             ack_offset,
    output logic [31:0]            ack
);

    logic [BANKS-1:0]      first_open;
    logic                  all_full;
    logic [BANKS-1:0][4:0] word_sum;
    logic [4:0]            found_sum;
    logic [4:0]            sum;
    logic [3:0]            bank;
    logic [5:0]            position;
    logic [21:0]           base_group_after_next;

    // First open word from the offset bank
    always_comb begin
        for (int word = 0; word < BANKS; word++) begin
            if (4'(word) == offset) begin
                first_open[word] = ~full[word];
            end else begin
                first_open[word] = ~full[word] & passed[(word + BANKS - 1) % BANKS];
            end
        end
    end

    assign all_full = &full;

    // Low word bits of each bank's word
    // Each bank's distance from the offset is added to the base's low four
    // bits from the registers, ahead of the search that selects one of them.
    always_comb begin
        for (int word = 0; word < BANKS; word++) begin
            logic [3:0] distance;
            distance = (4'(word) >= offset) ? 4'(word) - offset : 4'(word) + 4'(BANKS) - offset;
            word_sum[word] = {1'b0, base[3:0]} + {1'b0, distance};
        end
    end

    always_comb begin
        found_sum = 5'd0;
        bank = 4'd0;
        position = 6'd0;
        for (int word = 0; word < BANKS; word++) begin
            found_sum = found_sum | ({5{first_open[word]}} & word_sum[word]);
            bank = bank | ({4{first_open[word]}} & 4'(word));
            position = position | ({6{first_open[word]}} & first_zero[word]);
        end
    end

    // Acknowledgment word and bit
    // A row with no open word moves the base by exactly one window. The carry
    // out of the low four bits selects the base group or the registered group
    // above it.
    assign sum = all_full ? {1'b0, base[3:0]} + 5'(BANKS) : found_sum;
    assign ack_word = {sum[4] ? base_group_next : base[25:4], sum[3:0]};
    assign ack_offset = all_full ? offset : bank;

    // Group above the acknowledgment word
    always_comb begin
        logic [21:0] prefix;
        prefix = base_group_next;
        for (int span = 1; span < 22; span = span * 2) begin
            for (int index = 21; index >= span; index--) begin
                prefix[index] = prefix[index] & prefix[index - span];
            end
        end
        base_group_after_next = base_group_next ^ {prefix[20:0], 1'b1};
    end

    assign ack_word_group_next = sum[4] ? base_group_after_next : base_group_next;

    assign ack = {ack_word, all_full ? 6'd0 : position};

endmodule
