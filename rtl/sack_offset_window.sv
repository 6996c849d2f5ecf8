// ============================================================================
// sack_offset_window.sv : merge-stage window decisions under a bank offset
// ============================================================================

module sack_offset_window #(
    parameter int BANKS = 12
) (
    input  logic             initialise,
    input  logic             take_ahead,
    input  logic [BANKS-1:0] ahead_full,
    input  logic [25:0]      ahead_base,
    input  logic [3:0]       ahead_offset,
    input  logic [25:0]      ahead_ack_word,
    input  logic [21:0]      ahead_ack_group_next,
    input  logic [3:0]       ahead_ack_offset,
    input  logic             forwarded,
    input  logic [31:0]      forward_ack,
    input  logic [25:0]      forward_base,
    input  logic [3:0]       forward_offset,
    input  logic [31:0]      stored_ack,
    input  logic [25:0]      stored_base,
    input  logic [3:0]       stored_offset,
    input  logic [25:0]      word_low,
    input  logic [21:0]      word_low_group_below,
    input  logic [21:0]      word_low_group_two_below,
    input  logic [25:0]      word_high,
    input  logic [21:0]      word_high_group_below,
    input  logic [21:0]      word_high_group_two_below,
    input  logic             finish_high,
    output logic [BANKS-1:0] ahead_passed,
    output logic [BANKS-1:0] clear_word,
    output logic [BANKS-1:0] set_low,
    output logic [BANKS-1:0] set_high,
    output logic [BANKS-1:0] low_bank,
    output logic [BANKS-1:0] high_bank,
    output logic [BANKS-1:0] start_bank,
    output logic [BANKS-1:0] end_bank,
    output logic [25:0]      new_base,
    output logic [21:0]      new_base_group_next,
    output logic [3:0]       new_offset
);

    // Bank of a word at a distance from a retire point
    // The distance is below 32 for every word that the decisions use, so five
    // bits of each word index give it.
    function automatic logic [3:0] bank_at(input logic [3:0] offset, input logic [4:0] distance);
        logic [5:0] sum;
        sum = {2'd0, offset} + {1'b0, distance};
        for (int step = 0; step < 3; step++) begin
            if (sum >= 6'(BANKS)) begin
                sum = sum - 6'(BANKS);
            end
        end
        bank_at = sum[3:0];
    endfunction

    function automatic logic [BANKS-1:0] one_hot(input logic [3:0] bank);
        one_hot = '0;
        for (int index = 0; index < BANKS; index++) begin
            one_hot[index] = bank == 4'(index);
        end
    endfunction

    function automatic logic [3:0] distance_of(input int bank, input logic [3:0] offset);
        distance_of = (4'(bank) >= offset) ? 4'(bank) - offset : 4'(bank) + 4'(BANKS) - offset;
    endfunction

    // Words passed by the slot directly ahead
    // A bank is passed when every bank from the ahead slot's offset up to it,
    // going round the banks, is full. The span test depends only on the
    // registered offset, so the full flags meet just one OR and one AND.
    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            ahead_passed[bank] = 1'b1;
            for (int other = 0; other < BANKS; other++) begin
                if (distance_of(other, ahead_offset) <= distance_of(bank, ahead_offset)) begin
                    ahead_passed[bank] = ahead_passed[bank] & ahead_full[other];
                end
            end
        end
    end

    // Mask words against the ahead slot's window
    // The group tests tell whether a word lies 0 to 15 or 16 to 31 words above
    // the ahead base, and the low four bits of the distance split those at 12.
    logic       ahead_offset_low;
    logic       ahead_offset_high;
    logic       low_within;
    logic       low_beyond;
    logic       high_within;
    logic       high_beyond;
    logic [3:0] ahead_low_distance;
    logic [3:0] ahead_high_distance;
    logic       low_current;
    logic       low_next;
    logic       high_current;
    logic       high_next;

    assign ahead_offset_low = word_low[3:0] >= ahead_base[3:0];
    assign ahead_offset_high = word_high[3:0] >= ahead_base[3:0];
    assign low_within = ahead_offset_low ? word_low[25:4] == ahead_base[25:4] : word_low_group_below == ahead_base[25:4];
    assign low_beyond = ahead_offset_low ? word_low_group_below == ahead_base[25:4] : word_low_group_two_below == ahead_base[25:4];
    assign high_within = ahead_offset_high ? word_high[25:4] == ahead_base[25:4] : word_high_group_below == ahead_base[25:4];
    assign high_beyond = ahead_offset_high ? word_high_group_below == ahead_base[25:4] : word_high_group_two_below == ahead_base[25:4];
    assign ahead_low_distance = word_low[3:0] - ahead_base[3:0];
    assign ahead_high_distance = word_high[3:0] - ahead_base[3:0];
    assign low_current = low_within & (ahead_low_distance < 4'(BANKS));
    assign low_next = (low_within & (ahead_low_distance >= 4'(BANKS))) | (low_beyond & (ahead_low_distance < 4'(2 * BANKS - 16)));
    assign high_current = high_within & (ahead_high_distance < 4'(BANKS));
    assign high_next = (high_within & (ahead_high_distance >= 4'(BANKS))) | (high_beyond & (ahead_high_distance < 4'(2 * BANKS - 16)));

    // Banks of the mask words under the ahead slot's map
    logic [BANKS-1:0] ahead_low_bank;
    logic [BANKS-1:0] ahead_high_bank;

    assign ahead_low_bank = one_hot(bank_at(ahead_offset, word_low[4:0] - ahead_base[4:0]));
    assign ahead_high_bank = one_hot(bank_at(ahead_offset, word_high[4:0] - ahead_base[4:0]));

    // Tests against the stored window
    // The window comes from a slot two to four ahead (a register) or from the
    // context 0 read, which arrives late. Each source is tested on its own and
    // only the results are selected, so the read meets no select ahead of its
    // tests.
    logic [1:0][25:0]      source_window;
    logic [1:0][25:0]      source_base;
    logic [1:0][3:0]       source_offset;
    logic [1:0][BANKS-1:0] source_passed;
    logic [1:0]            source_low_valid;
    logic [1:0]            source_high_valid;
    logic [1:0][BANKS-1:0] source_low_bank;
    logic [1:0][BANKS-1:0] source_high_bank;
    logic [1:0][3:0]       source_new_offset;
    logic [1:0][21:0]      source_group_next;

    assign source_window[0] = forward_ack[31:6];
    assign source_base[0] = forward_base;
    assign source_offset[0] = forward_offset;
    assign source_window[1] = stored_ack[31:6];
    assign source_base[1] = stored_base;
    assign source_offset[1] = stored_offset;

    for (genvar source = 0; source < 2; source++) begin : stored_window
        logic [25:0] window;
        logic [4:0]  delta;
        logic [3:0]  low_distance;
        logic [3:0]  high_distance;
        logic        low_same;
        logic        low_after;
        logic        high_same;
        logic        high_after;

        // Words passed since the stored row was merged
        // The window base lies 0 to 12 words above the retire point.
        assign window = source_window[source];
        assign delta = window[4:0] - source_base[source][4:0];

        always_comb begin
            for (int bank = 0; bank < BANKS; bank++) begin
                source_passed[source][bank] = {1'b0, distance_of(bank, source_offset[source])} < delta;
            end
        end

        assign source_new_offset[source] = bank_at(source_offset[source], delta);

        // Mask words against the stored window
        // A word lies 0 to 15 words above the window base when it is in the
        // window's group at or above its bank, or in the next group below it.
        assign low_same = word_low[25:4] == window[25:4];
        assign low_after = word_low_group_below == window[25:4];
        assign high_same = word_high[25:4] == window[25:4];
        assign high_after = word_high_group_below == window[25:4];
        assign low_distance = word_low[3:0] - window[3:0];
        assign high_distance = word_high[3:0] - window[3:0];
        assign source_low_valid[source] = ((low_same & (word_low[3:0] >= window[3:0])) | (low_after & (word_low[3:0] < window[3:0]))) & (low_distance < 4'(BANKS));
        assign source_high_valid[source] = ((high_same & (word_high[3:0] >= window[3:0])) | (high_after & (word_high[3:0] < window[3:0]))) & (high_distance < 4'(BANKS));

        // Banks of the mask words under the source's map
        assign source_low_bank[source] = one_hot(bank_at(source_offset[source], word_low[4:0] - source_base[source][4:0]));
        assign source_high_bank[source] = one_hot(bank_at(source_offset[source], word_high[4:0] - source_base[source][4:0]));

        // Group above the window, as a log-depth AND prefix
        always_comb begin
            logic [21:0] prefix;
            prefix = window[25:4];
            for (int span = 1; span < 22; span = span * 2) begin
                for (int index = 21; index >= span; index--) begin
                    prefix[index] = prefix[index] & prefix[index - span];
                end
            end
            source_group_next[source] = window[25:4] ^ {prefix[20:0], 1'b1};
        end
    end

    logic [25:0]      memory_window;
    logic [BANKS-1:0] memory_passed;
    logic             memory_low_valid;
    logic             memory_high_valid;
    logic [BANKS-1:0] memory_low_bank;
    logic [BANKS-1:0] memory_high_bank;
    logic [3:0]       memory_new_offset;

    assign memory_window = forwarded ? source_window[0] : source_window[1];
    assign memory_passed = forwarded ? source_passed[0] : source_passed[1];
    assign memory_low_valid = forwarded ? source_low_valid[0] : source_low_valid[1];
    assign memory_high_valid = forwarded ? source_high_valid[0] : source_high_valid[1];
    assign memory_low_bank = forwarded ? source_low_bank[0] : source_low_bank[1];
    assign memory_high_bank = forwarded ? source_high_bank[0] : source_high_bank[1];
    assign memory_new_offset = forwarded ? source_new_offset[0] : source_new_offset[1];

    // Mask word banks
    // An INITIALISE starts a new map with its base word in bank 0.
    always_comb begin
        if (initialise) begin
            low_bank = one_hot(4'd0);
            high_bank = '0;
        end else if (take_ahead) begin
            low_bank = ahead_low_bank;
            high_bank = ahead_high_bank;
        end else begin
            low_bank = memory_low_bank;
            high_bank = memory_high_bank;
        end
    end

    // The range end lies in the low word or in the word above it
    assign start_bank = low_bank;
    assign end_bank = finish_high ? high_bank : low_bank;

    // Per-bank decisions
    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            if (initialise) begin
                clear_word[bank] = 1'b1;
                set_low[bank] = low_bank[bank];
                set_high[bank] = 1'b0;
            end else if (take_ahead) begin
                clear_word[bank] = ahead_passed[bank];
                set_low[bank] = low_bank[bank] & ((low_current & ~ahead_passed[bank]) | (low_next & ahead_passed[bank]));
                set_high[bank] = high_bank[bank] & ((high_current & ~ahead_passed[bank]) | (high_next & ahead_passed[bank]));
            end else begin
                clear_word[bank] = memory_passed[bank];
                set_low[bank] = low_bank[bank] & memory_low_valid;
                set_high[bank] = high_bank[bank] & memory_high_valid;
            end
        end
    end

    // Window base and offset after the ranges ahead
    always_comb begin
        if (initialise) begin
            new_base = word_low;
            new_offset = 4'd0;
        end else if (take_ahead) begin
            new_base = ahead_ack_word;
            new_offset = ahead_ack_offset;
        end else begin
            new_base = memory_window;
            new_offset = memory_new_offset;
        end
    end

    // Group above the new window base
    logic [21:0] word_low_group_next;

    assign word_low_group_next = word_low[25:4] + 22'd1;

    always_comb begin
        if (initialise) begin
            new_base_group_next = word_low_group_next;
        end else if (take_ahead) begin
            new_base_group_next = ahead_ack_group_next;
        end else begin
            new_base_group_next = forwarded ? source_group_next[0] : source_group_next[1];
        end
    end

endmodule
